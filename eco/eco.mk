# Release 1.1 as an ECO on the routed chip of release 1.0

ECO := jarrah_chip_eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_PATCH := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_COMMON) $(sort $(wildcard rtl/chip/*.sv rtl/fde_stream/*.sv tb/*.sv)) design.json

# Apply the patch to a copy of the released sources
# The released files stay as they are, so that make still rebuilds release 1.0.
$(ECO_BUILD)/src.sum: FORCE
	$(call write_sum,$(ECO),$(ECO_PATCH) $(ECO_SOURCES) eco/design_json.py,true)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.sum
	@echo "== patched sources of $(ECO)"
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb design.json $(ECO_BUILD)/src/
	for patch in $(ECO_PATCH); do patch -p1 -s -d $(ECO_BUILD)/src < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_BUILD)/src/design.json build/$(ECO)/src > $@.new
	mv $@.new $@

.PHONY: eco-source
eco-source: $(ECO_BUILD)/design.json
