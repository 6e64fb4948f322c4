# Chip flow settings of the ECO
# The released settings, with the patched RTL in place of the released RTL.

include $(FLOW_ROOT)/flow/jarrah_chip/config.mk

export VERILOG_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SOURCE)/rtl/chip/*.sv))
