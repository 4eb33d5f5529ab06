DESIGN_NAME := hoki_nda
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
NUM_CORES ?= 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(BUILD)/equiv

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FUNC_SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/platform.tcl flow/settings.tcl flow/load.tcl tools/hooks.tcl

# The checks take the netlist and DEF of this stage, and CI runs the flow this far.
PLACED_STAGE ?= place_detail
PLACED_DEF := $(LAYOUT_DIR)/$(PLACED_STAGE).def

export DESIGN_NAME NUM_CORES PLATFORM_DIR

.PHONY: all synth floorplan place cts ir-estimate early equiv check-floorplan bench sim model ci picture occ-sim signoff clean FORCE

all: place

# BUILD FOLDER
# A fresh clone has no build link, so a plain folder stands in.
$(BUILD):
	mkdir -p $@

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so that a
# stage runs again for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE | $(BUILD)
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) $(FLOW_COMMON) tools/synth.tcl)

$(LAYOUT_DIR)/floorplan.sha256: FORCE | $(BUILD)
	$(call stamp,$(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl)

$(LAYOUT_DIR)/pdn.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl)

$(LAYOUT_DIR)/scan_swap.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl)

$(LAYOUT_DIR)/place_global.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/scan_swap.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place_global.tcl)

$(LAYOUT_DIR)/scan_stitch.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/place_global.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/scan_stitch.tcl)

$(LAYOUT_DIR)/place_detail.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/scan_stitch.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place_detail.tcl)

$(LAYOUT_DIR)/cts.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/place_detail.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl)

# Each stage's checkpoint hangs on its stamp, and the stamp on the checkpoint before it.
$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_NETLIST)
$(LAYOUT_DIR)/pdn.sha256: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/scan_swap.sha256: $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/place_global.sha256: $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/scan_stitch.sha256: $(LAYOUT_DIR)/place_global.odb
$(LAYOUT_DIR)/place_detail.sha256: $(LAYOUT_DIR)/scan_stitch.odb
$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/place_detail.odb

# STAGES
synth: $(SYNTH_NETLIST)
floorplan: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/place_detail.odb $(LAYOUT_DIR)/place_detail.def

# Trial clock tree and supply drop on the placed design, for the insertion and drop budgets.
cts: $(LAYOUT_DIR)/cts.odb

include tools/flow.mk

# CHECKS
# Sign-off's early checks of constraints and taps on the placed DEF.
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Floorplan and scan targets on the placed DEF.
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) LAYOUT_DIR=$(LAYOUT_DIR) openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(LAYOUT_DIR)/check_floorplan.log || tail -20 $(LAYOUT_DIR)/check_floorplan.log; exit $$status

bench: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff-bench

model:
	$(MAKE) -C model

# Clock controller simulation on the RTL; tests/occ/run.sh --netlist takes a netlist instead.
occ-sim:
	sh tests/occ/run.sh --seed 1

# The whole sign-off on whatever has been built.
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

ci: bench place equiv early check-floorplan

# PICTURE
# Placed cells coloured by owner, for the README.
picture: $(PLACED_DEF)
	python3 scripts/layout_picture.py $(PLACED_DEF) doc/img/layout.png

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-bench
