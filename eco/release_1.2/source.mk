# Release 1.2 sources, patched after release 1.1

ECO12 := jarrah_chip_metal_eco
ECO12_BUILD := $(BUILD)/$(ECO12)
ECO12_PATCH := $(sort $(wildcard eco/release_1.2/*.patch))
ECO12_SOURCES := $(ECO_SOURCES) $(sort $(wildcard model/*.py model/*.rst tests/cases/*))

# Apply release 1.1's patch and then release 1.2's to a copy of the released sources
# Release 1.1's rules read only eco/*.patch, so this folder's patch never reaches release 1.1's copy. The
# copy holds the vectors too, so that the patched model's self-test can regenerate and compare them.
$(ECO12_BUILD)/src.sum: FORCE
	$(call write_sum,$(ECO12),$(ECO_PATCH) $(ECO12_PATCH) $(ECO12_SOURCES) eco/design_json.py eco/release_1.2/source.mk,true)

$(ECO12_BUILD)/design.json: $(ECO12_BUILD)/src.sum
	@echo "== patched sources of $(ECO12)"
	rm -rf $(ECO12_BUILD)/src
	mkdir -p $(ECO12_BUILD)/src
	cp -r rtl tb model tests design.json $(ECO12_BUILD)/src/
	for patch in $(ECO_PATCH) $(ECO12_PATCH); do patch -p1 -s -d $(ECO12_BUILD)/src < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO12_BUILD)/src/design.json build/$(ECO12)/src > $@.new
	sed -i 's|"model": "model/|"model": "build/$(ECO12)/src/model/|' $@.new
	mv $@.new $@

# Self-test of the patched model, run in the copy
.PHONY: eco12-model
eco12-model: $(ECO12_BUILD)/design.json
	cd $(ECO12_BUILD)/src && python3 -m model.selftest

.PHONY: eco12-source
eco12-source: $(ECO12_BUILD)/design.json

# The survivor proofs read release 1.2's patched chip segment
check-survivor-proof: $(ECO12_BUILD)/design.json
