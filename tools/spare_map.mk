# Map of the spare cell clusters

SPARE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SPARE_DB ?= $(SPARE_ROOT)/build/jarrah_chip/final.odb
SPARE_MAP ?= $(SPARE_ROOT)/doc/spare_map.rst
SPARE_LOG ?= $(SPARE_ROOT)/build/spare_map/spare_map.log
SPARE_THREADS ?= 4

# Write the table, and with SPARE_PICTURE=FILE.png a picture of the clusters
.PHONY: spare-map
spare-map:
	@mkdir -p $(dir $(SPARE_LOG))
	@echo "== spare map of $(SPARE_DB)"
	SPARE_DB=$(SPARE_DB) SPARE_MAP=$(SPARE_MAP).new SPARE_PICTURE=$(SPARE_PICTURE) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(SPARE_THREADS) $(if $(SPARE_PICTURE),-gui) $(SPARE_ROOT)/tools/spare_map.tcl \
		> $(SPARE_LOG) 2>&1 || { tail -20 $(SPARE_LOG); rm -f $(SPARE_MAP).new; exit 1; }
	@grep '^spare_map:' $(SPARE_LOG)
	mv $(SPARE_MAP).new $(SPARE_MAP)
