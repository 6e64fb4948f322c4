# Equivalence proofs of surviving mutants
# tools/survivors/prove.py decides a miter of an RTL module and a changed copy (tools/survivors/mutate.py)
# with ABC's dprove; every input is free in every cycle after a first cycle with rst_n low.
#
# Mutant 99 of the chip's control draw (errors_ready_q of the frame sequencer ignores sync_reset): all
# outputs of frame_sequencer equal (m99).
#
# Mutant 94 (multiply_start_q of the frame sequencer ignores sync_reset), in two parts that compose:
#   m94-sequencer   all outputs of frame_sequencer equal, but that multiply_start may differ in a cycle
#                   with sync_reset high, given that sync_reset stays high for at least 2 cycles (srst
#                   lasts at least 6 core cycles)
#   m94-multiplier  two copies of bin_multiplier whose starts may differ only in a cycle with sync_reset
#                   high give equal outputs, each copy behind its own clock gate
# multiply_start drives only the multiplier, so the partition sees the same values at every other net.
#
# Mutant 90 (core_toggle_q of the chip's ring segment is never reset): all outputs of chip_config equal,
# with CORE_CLK, RING_CLK, RST_N and every input free at every step, TEST_MODE fixed from the first step,
# and the chip's reset synchronizers and test-mode ring clock selection in front, on the segment with
# tx_pattern_on in and tx_pattern out (m90-pattern).
#
# Mutant 91 (stream 0's sample_q_q loads when smp_valid is low): the partition with the change and the RTL,
# each with its SRAM macros cut out and fed the same read data, drive the same values into their macros and
# at their ports, behind the chip's clock_ctrl and lane A's lane_reader, with both clocks and every other
# input free at every step (m91, about 6 minutes).
#
# Each proof has a counterpart that must find a difference, or the check fails: a planted change that the
# ports show (planted99, planted94, planted90), mutant 94 with sync_reset pulses of one cycle allowed
# (m94-short-reset), which shows that the reset length is what makes 94 equivalent, and mutant 90 with the
# ring clock from its pad in test mode (m90-ring-pad-clock), which shows that the test-mode clock
# selection is what makes 90 equivalent, and mutant 91 with stream 0's samples from free inputs in place of
# the lane reader (m91-free-samples), which shows that the lane reader's holding of smp_q is what makes 91
# equivalent. The three partition proofs run side by side.

SURVIVORS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SURVIVORS_OUT ?= $(SURVIVORS_ROOT)/build/checks/survivors
SURVIVORS_LOG ?= $(SURVIVORS_ROOT)/build/checks/survivor-proof.log
SURVIVORS_TIMEOUT ?= 600
SURVIVORS_PARTITION_TIMEOUT ?= 1800
SURVIVORS_TOOLS := $(SURVIVORS_ROOT)/tools/survivors
SURVIVORS_SEQUENCER := $(SURVIVORS_ROOT)/rtl/fde_stream/frame_sequencer.sv
SURVIVORS_MULTIPLIER := $(SURVIVORS_ROOT)/rtl/fde_stream/bin_multiplier.sv
SURVIVORS_COMMON := $(SURVIVORS_ROOT)/rtl/common
SURVIVORS_CONFIG := $(SURVIVORS_ROOT)/rtl/chip/chip_config.sv
SURVIVORS_PARTITION := $(SURVIVORS_ROOT)/rtl/fde_stream
survivors_empty :=
survivors_space := $(survivors_empty) $(survivors_empty)
survivors_comma := ,
# Every partition module but the top and the two wrappers, which open_partition.py writes as open copies
SURVIVORS_PARTITION_FILES = $(subst $(survivors_space),$(survivors_comma),$(strip \
	$(filter-out $(addprefix $(SURVIVORS_PARTITION)/,fde_stream.sv bank_ram.sv tap_ram.sv),$(sort $(wildcard $(SURVIVORS_PARTITION)/*.sv))) \
	$(addprefix $(SURVIVORS_COMMON)/,clock_gate.sv reset_sync.sv ring_node.sv sync_2ff.sv) $(SURVIVORS_TOOLS)/cells.sv))
SURVIVORS_WIDTH = $(shell sed -n 's/.*parameter int FFT_WIDTH = \([0-9][0-9]*\).*/\1/p' $(SURVIVORS_ROOT)/rtl/fde_stream/fde_stream.sv)

# name:wanted verdict:sequencer change:RESET_ONLY:MIN_RESET (RESET_ONLY 65536 is bit 16 of the sequencer miter, multiply_start)
SURVIVORS_SEQUENCER_JOBS := m99:EQUIVALENT:m99:0:1 planted99:DIFFERENT:planted99:0:1 \
	m94-sequencer:EQUIVALENT:m94:65536:2 m94-short-reset:DIFFERENT:m94:65536:1
# name:wanted verdict:multiplier change of the second copy
SURVIVORS_MULTIPLIER_JOBS := m94-multiplier:EQUIVALENT:gated planted94:DIFFERENT:planted94
# name:wanted verdict:ring node change:TEST_CLOCK_MUX:PATTERN (PATTERN 1 takes the segment with the pattern bits)
SURVIVORS_CONFIG_JOBS := m90-pattern:EQUIVALENT:m90:1:1 m90-pattern-ring-pad-clock:DIFFERENT:m90:0:1 \
	planted90-pattern:DIFFERENT:planted90:1:1
# name:wanted verdict:partition change:LANE_READER
SURVIVORS_PARTITION_JOBS := m91:EQUIVALENT:m91:1 m91-free-samples:DIFFERENT:m91:0 planted91:DIFFERENT:planted91:1

OWN_CHECKS += check-survivor-proof
.PHONY: check-survivor-proof

check-survivor-proof:
	@rm -rf $(SURVIVORS_OUT) $(SURVIVORS_LOG) && mkdir -p $(SURVIVORS_OUT) $(dir $(SURVIVORS_LOG))
	@status=0; width='$(SURVIVORS_WIDTH)'; \
	if [ -z "$$width" ]; then echo "FFT_WIDTH not found in fde_stream.sv" | tee -a $(SURVIVORS_LOG); status=1; fi; \
	for job in $(SURVIVORS_SEQUENCER_JOBS); do \
		IFS=: read -r name wanted change reset_only min_reset <<< "$$job"; work=$(SURVIVORS_OUT)/$$name; \
		mkdir -p $$work; \
		python3 $(SURVIVORS_TOOLS)/mutate.py --rtl $(SURVIVORS_SEQUENCER) --change $$change \
			--out $$work/changed.sv || { echo "$$name: no changed copy" | tee -a $(SURVIVORS_LOG); status=1; continue; }; \
		verdict=$$(python3 $(SURVIVORS_TOOLS)/prove.py --out $$work --top survivor_miter \
			--miter $(SURVIVORS_TOOLS)/miter.sv --rtl frame_sequencer=$(SURVIVORS_SEQUENCER) \
			--rtl frame_sequencer_changed=$$work/changed.sv --miter-param "RESET_ONLY=$$reset_only" \
			--miter-param MIN_RESET=$$min_reset --timeout $(SURVIVORS_TIMEOUT) | sed -n 's/^verdict: //p'); \
		echo "$$name: $${verdict:-no verdict} (wanted $$wanted), logs in $$work" | tee -a $(SURVIVORS_LOG); \
		case "$$verdict" in "$$wanted"*) ;; *) status=1 ;; esac; \
	done; \
	for job in $(SURVIVORS_MULTIPLIER_JOBS); do \
		IFS=: read -r name wanted change <<< "$$job"; work=$(SURVIVORS_OUT)/$$name; mkdir -p $$work; \
		python3 $(SURVIVORS_TOOLS)/mutate.py --rtl $(SURVIVORS_MULTIPLIER) --change gated \
			--name bin_multiplier_gated --out $$work/original.sv \
		&& python3 $(SURVIVORS_TOOLS)/mutate.py --rtl $(SURVIVORS_MULTIPLIER) --change $$change \
			--name bin_multiplier_changed --out $$work/changed.sv \
		|| { echo "$$name: no changed copy" | tee -a $(SURVIVORS_LOG); status=1; continue; }; \
		verdict=$$(python3 $(SURVIVORS_TOOLS)/prove.py --out $$work --top survivor_multiplier_miter \
			--miter $(SURVIVORS_TOOLS)/miter_multiplier.sv --rtl bin_multiplier_gated=$$work/original.sv \
			--rtl bin_multiplier_changed=$$work/changed.sv --param WIDTH=$$width \
			--timeout $(SURVIVORS_TIMEOUT) | sed -n 's/^verdict: //p'); \
		echo "$$name: $${verdict:-no verdict} (wanted $$wanted), logs in $$work" | tee -a $(SURVIVORS_LOG); \
		case "$$verdict" in "$$wanted"*) ;; *) status=1 ;; esac; \
	done; \
	for job in $(SURVIVORS_CONFIG_JOBS); do \
		IFS=: read -r name wanted change clock_mux pattern <<< "$$job"; work=$(SURVIVORS_OUT)/$$name; mkdir -p $$work; \
		config=$(SURVIVORS_CONFIG); \
		python3 $(SURVIVORS_TOOLS)/mutate.py --rtl $(SURVIVORS_COMMON)/ring_node.sv --change $$change \
			--out $$work/ring_node_changed.sv \
		&& python3 $(SURVIVORS_TOOLS)/mutate.py --rtl $$config --change config \
			--out $$work/chip_config_changed.sv \
		|| { echo "$$name: no changed copy" | tee -a $(SURVIVORS_LOG); status=1; continue; }; \
		verdict=$$(python3 $(SURVIVORS_TOOLS)/prove.py --multiclock --out $$work --top survivor_config_miter \
			--miter $(SURVIVORS_TOOLS)/miter_config.sv --rtl reset_sync=$(SURVIVORS_COMMON)/reset_sync.sv \
			--rtl chip_config=$$config,$(SURVIVORS_COMMON)/ring_node.sv,$(SURVIVORS_COMMON)/sync_2ff.sv \
			--rtl chip_config_changed=$$work/chip_config_changed.sv,$$work/ring_node_changed.sv,$(SURVIVORS_COMMON)/sync_2ff.sv \
			--miter-param TEST_CLOCK_MUX=$$clock_mux --miter-param PATTERN=$$pattern \
			--timeout $(SURVIVORS_TIMEOUT) | sed -n 's/^verdict: //p'); \
		echo "$$name: $${verdict:-no verdict} (wanted $$wanted), logs in $$work" | tee -a $(SURVIVORS_LOG); \
		case "$$verdict" in "$$wanted"*) ;; *) status=1 ;; esac; \
	done; \
	for job in $(SURVIVORS_PARTITION_JOBS); do \
		IFS=: read -r name wanted change lane_reader <<< "$$job"; work=$(SURVIVORS_OUT)/$$name; mkdir -p $$work; \
		( python3 $(SURVIVORS_TOOLS)/open_partition.py --rtl $(SURVIVORS_PARTITION) --change $$change --out $$work \
			|| { echo "no changed copy" > $$work/verdict; exit 0; }; \
		  python3 $(SURVIVORS_TOOLS)/prove.py --multiclock --drop-rtl-assertions --out $$work \
			--top survivor_partition_miter --miter $(SURVIVORS_TOOLS)/miter_partition.sv --param FFT_WIDTH=$$width \
			--rtl fde_stream_open=$$work/fde_stream_open.sv,$$work/bank_ram_open.sv,$$work/tap_ram_open.sv,$(SURVIVORS_PARTITION_FILES) \
			--rtl fde_stream_open_changed=$$work/fde_stream_open_changed.sv,$$work/bank_ram_open.sv,$$work/tap_ram_open.sv,$(SURVIVORS_PARTITION_FILES) \
			--rtl clock_ctrl=$(SURVIVORS_ROOT)/rtl/chip/clock_ctrl.sv,$(SURVIVORS_COMMON)/clock_mux.sv,$(SURVIVORS_COMMON)/reset_sync.sv,$(SURVIVORS_TOOLS)/cells.sv \
			--rtl lane_reader=$(SURVIVORS_ROOT)/rtl/chip/lane_reader.sv \
			--miter-param LANE_READER=$$lane_reader --timeout $(SURVIVORS_PARTITION_TIMEOUT) \
			| sed -n 's/^verdict: //p' > $$work/verdict ) & \
	done; wait; \
	for job in $(SURVIVORS_PARTITION_JOBS); do \
		IFS=: read -r name wanted change lane_reader <<< "$$job"; work=$(SURVIVORS_OUT)/$$name; \
		verdict=$$(cat $$work/verdict 2>/dev/null); \
		echo "$$name: $${verdict:-no verdict} (wanted $$wanted), logs in $$work" | tee -a $(SURVIVORS_LOG); \
		case "$$verdict" in "$$wanted"*) ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "survivor-proof: PASS (mutants 99, 94, 90 and 91 equivalent; each counterpart found)"; \
	else echo "survivor-proof: FAIL"; fi | tee -a $(SURVIVORS_LOG); \
	exit $$status
