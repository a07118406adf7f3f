DESIGN    := dumbleyung_dr
BUILD_DIR ?= build/$(DESIGN)
PYTHON    ?= python3
OPENROAD  := openroad -no_init -threads 4 -exit
FLOW      := flow/$(DESIGN)
LIB       := flow/lib/flow.tcl flow/lib/scan.tcl flow/grade/asap7_eol.tcl

export BUILD_DIR

# RTL sources, from design.json once it exists
SYNTH_SOURCES ?= $(shell if [ -f design.json ]; then \
	$(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
	else ls rtl/*.sv; fi)
export SYNTH_SOURCES

.PHONY: all grade synth floorplan gpl place check_floorplan cts route gds clean FORCE \
	ci ci-model ci-function ci-flow four-state
all: place

# A stage reruns when the hash of its inputs changes. Each .hash file is rewritten only when its content differs,
# so make's dates follow the content and not a checkout's time stamps.
define hash_inputs
	@mkdir -p $(BUILD_DIR)
	@{ echo "$(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(BUILD_DIR)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_SOURCES),$(SYNTH_SOURCES) $(FLOW)/synth.tcl flow/grade/asap7_eol.tcl)
$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call hash_inputs,floorplan,$(BUILD_DIR)/synth.v $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(LIB))
$(BUILD_DIR)/gpl.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call hash_inputs,gpl,$(BUILD_DIR)/floorplan.odb $(FLOW)/setup.tcl $(FLOW)/gpl.tcl $(FLOW)/scan.tcl $(FLOW)/$(DESIGN).sdc $(LIB))
$(BUILD_DIR)/place.hash: $(BUILD_DIR)/gpl.odb FORCE
	$(call hash_inputs,place,$(BUILD_DIR)/gpl.odb $(FLOW)/setup.tcl $(FLOW)/place.tcl $(FLOW)/$(DESIGN).sdc $(LIB))

# GRADE
grade:
	$(PYTHON) flow/grade/grade.py

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	@test -n "$(SYNTH_SOURCES)" || { echo "no RTL sources"; exit 1; }
	yosys -q -l $(BUILD_DIR)/synth.log -c $(FLOW)/synth.tcl > /dev/null || { grep -i -A3 error $(BUILD_DIR)/synth.log | head -20; exit 1; }
	@cat $(BUILD_DIR)/reports/synth_units.txt

# FLOORPLAN, GRID AND SCAN FLOPS
floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log $(FLOW)/floorplan.tcl > /dev/null || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }
	@cat $(BUILD_DIR)/reports/floorplan.txt

# GLOBAL PLACEMENT AND SCAN CHAINS
gpl: $(BUILD_DIR)/gpl.odb
$(BUILD_DIR)/gpl.odb: $(BUILD_DIR)/gpl.hash
	$(OPENROAD) -log $(BUILD_DIR)/gpl.log $(FLOW)/gpl.tcl > /dev/null || { tail -20 $(BUILD_DIR)/gpl.log; exit 1; }
	@head -2 $(BUILD_DIR)/reports/gpl_timing.txt

# REPAIR AND DETAILED PLACEMENT
place: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.hash
	$(OPENROAD) -log $(BUILD_DIR)/place.log $(FLOW)/place.tcl > /dev/null || { tail -20 $(BUILD_DIR)/place.log; exit 1; }
	@head -6 $(BUILD_DIR)/reports/place_timing.txt

check_floorplan: $(BUILD_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --odb $(BUILD_DIR)/place.odb

cts route gds:
	@echo "make $@: this stage of the flow is not written yet"; exit 1

# CI
# The testbench, mutants and the flow through global placement run side by side.
ci:
	$(MAKE) ci-model
	$(MAKE) -j 2 ci-function ci-flow

ci-model:
	$(PYTHON) model/test_model.py

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_function

ci-flow: $(BUILD_DIR)/gpl.odb four-state
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/gpl.odb -j 4 --out build/signoff/ci_early
	$(PYTHON) scripts/check_floorplan.py --odb $(BUILD_DIR)/gpl.odb

four-state:
	scripts/four_state.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:
