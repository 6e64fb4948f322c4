# Scan shift simulation

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(SCAN_ROOT)/build
SCAN_THREADS ?= $(or $(NUM_CORES),4)
SCAN_PYTHON ?= python3
SCAN_FAULT ?= none
SCAN_SHIFT := $(SCAN_PYTHON) $(SCAN_ROOT)/tools/scan_shift/scan_shift.py --threads $(SCAN_THREADS)

# Databases and the netlists written from them
# Pass a routed database, or a netlist of your own, on the command line.
SCAN_PARTITION_DB ?= $(SCAN_BUILD)/fde_stream/placed.odb
SCAN_CHIP_DB ?= $(SCAN_BUILD)/jarrah_chip/placed.odb
SCAN_PARTITION_NETLIST ?= $(SCAN_BUILD)/scan_shift/fde_stream.v
SCAN_CHIP_NETLIST ?= $(SCAN_BUILD)/scan_shift/jarrah_chip.v

define scan_netlist
	@mkdir -p $(@D)
	@echo "== netlist $(notdir $@) from $<"
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -exit -no_init -threads $(SCAN_THREADS) \
		$(SCAN_ROOT)/tools/scan_shift/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }
	@test -s $@
endef

$(SCAN_BUILD)/scan_shift/fde_stream.v: $(SCAN_PARTITION_DB)
	$(scan_netlist)

$(SCAN_BUILD)/scan_shift/jarrah_chip.v: $(SCAN_CHIP_DB)
	$(scan_netlist)

.PHONY: scan-shift scan-shift-fde_stream scan-shift-jarrah_chip scan-shift-fault scan-shift-spare-fault
scan-shift: scan-shift-fde_stream scan-shift-jarrah_chip

# Chain lengths of the balanced chains
# The partition's are exact, in scan input order. A chip chain may lose or gain one flop where a segment cut
# would fall on a synchronizer's first stage, so the chip's are a range.
SCAN_PARTITION_LENGTHS := 1870 1870
SCAN_CHIP_LENGTHS ?= 2225 2227

# Flush both partition chains, core_clk and ring_clk driven by the shift clock
scan-shift-fde_stream: $(SCAN_PARTITION_NETLIST)
	$(SCAN_SHIFT) --block fde_stream --netlist $< --clocks core_clk ring_clk \
		--lengths $(SCAN_PARTITION_LENGTHS) --work $(SCAN_BUILD)/scan_shift/fde_stream --fault $(SCAN_FAULT)

# Flush the eight chip chains through the four partitions
scan-shift-jarrah_chip: $(SCAN_CHIP_NETLIST) $(SCAN_PARTITION_NETLIST)
	$(SCAN_SHIFT) --block jarrah_chip --netlist $(SCAN_CHIP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
		--clocks CORE_CLK --length-range $(SCAN_CHIP_LENGTHS) --max-spread 1 \
		--work $(SCAN_BUILD)/scan_shift/jarrah_chip --fault $(SCAN_FAULT)

# Run the partition once more with one SCD tied low, which must fail
scan-shift-fault: $(SCAN_PARTITION_NETLIST)
	@mkdir -p $(SCAN_BUILD)/scan_shift
	@if $(SCAN_SHIFT) --block fde_stream --netlist $< --clocks core_clk ring_clk \
		--work $(SCAN_BUILD)/scan_shift/fde_stream_fault --fault scd > $(SCAN_BUILD)/scan_shift/fault.log 2>&1; then \
		echo "FAIL: the scan shift simulation passed a netlist with a broken SCD connection"; exit 1; \
	fi
	@grep -E '^(fault:|scan-shift)' $(SCAN_BUILD)/scan_shift/fault.log
	@grep -q 'FAIL (chain' $(SCAN_BUILD)/scan_shift/fault.log || \
		{ echo "FAIL: the planted fault stopped the run before the simulation"; exit 1; }
	@echo "scan-shift-fault: the broken SCD connection was found, as intended"

# Run the chip once more with one spare scan flop's D on a functional net, which must fail
# Tied spare flops are left out of the chains, and an untied one must stop the run before the simulation.
scan-shift-spare-fault: $(SCAN_CHIP_NETLIST) $(SCAN_PARTITION_NETLIST)
	@mkdir -p $(SCAN_BUILD)/scan_shift
	@if $(SCAN_SHIFT) --block jarrah_chip --netlist $(SCAN_CHIP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
		--clocks CORE_CLK --work $(SCAN_BUILD)/scan_shift/jarrah_chip_spare_fault --fault spare \
		> $(SCAN_BUILD)/scan_shift/spare_fault.log 2>&1; then \
		echo "FAIL: the scan shift simulation passed a netlist with an untied spare scan flop"; exit 1; \
	fi
	@grep -E '^(fault:|error:|scan-shift)' $(SCAN_BUILD)/scan_shift/spare_fault.log
	@grep -q '^error: .*spare_[^ ]* (D not tied)' $(SCAN_BUILD)/scan_shift/spare_fault.log || \
		{ echo "FAIL: the run stopped before it judged the untied spare flop"; exit 1; }
	@echo "scan-shift-spare-fault: the untied spare scan flop was found, as intended"
