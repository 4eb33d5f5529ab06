DESIGN_NAME := hoki_nda
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
NUM_CORES ?= 8
SIGNOFF_JOBS ?= 8
# Jobs of the bench's mutants and coverage, which CI runs beside the layout
BENCH_JOBS ?= $(NUM_CORES)
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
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

.PHONY: all synth floorplan place cts route final gds views ir-estimate early equiv check-floorplan bench sim model ci picture occ-sim scan-sim reset-sim occ-netlist scan-structure netlist-checks power-sources check-layout check-clocks check-clocks-signoff signoff clean FORCE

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
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) flow/platform.tcl tools/synth.tcl)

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

$(LAYOUT_DIR)/route_global.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/cts.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/route_global.tcl)

$(LAYOUT_DIR)/route_detail.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/route_global.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/route_detail.tcl)

$(LAYOUT_DIR)/route_repair.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/route_detail.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/route_repair.tcl)

$(LAYOUT_DIR)/route_shift.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/route_repair.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/route_shift.tcl)

$(LAYOUT_DIR)/clock_trim.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/route_shift.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/clock_trim.tcl flow/extract.tcl)

$(LAYOUT_DIR)/final.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/clock_trim.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/final.tcl flow/extract.tcl)

$(LAYOUT_DIR)/gds.sha256: FORCE | $(BUILD)
	$(call stamp,$(LAYOUT_DIR)/final.def scripts/gds_merge.py)

# Each stage's checkpoint hangs on its stamp, and the stamp on the checkpoint before it.
$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_NETLIST)
$(LAYOUT_DIR)/pdn.sha256: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/scan_swap.sha256: $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/place_global.sha256: $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/scan_stitch.sha256: $(LAYOUT_DIR)/place_global.odb
$(LAYOUT_DIR)/place_detail.sha256: $(LAYOUT_DIR)/scan_stitch.odb
$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/place_detail.odb
$(LAYOUT_DIR)/route_global.sha256: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/route_detail.sha256: $(LAYOUT_DIR)/route_global.odb
$(LAYOUT_DIR)/route_repair.sha256: $(LAYOUT_DIR)/route_detail.odb
$(LAYOUT_DIR)/route_shift.sha256: $(LAYOUT_DIR)/route_repair.odb
$(LAYOUT_DIR)/clock_trim.sha256: $(LAYOUT_DIR)/route_shift.odb
$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/clock_trim.odb
$(LAYOUT_DIR)/gds.sha256: $(LAYOUT_DIR)/final.def

# STAGES
synth: $(SYNTH_NETLIST)
floorplan: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/place_detail.odb $(LAYOUT_DIR)/place_detail.def

cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route_shift.odb
final: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v
gds: $(LAYOUT_DIR)/final.gds

# GDS
# The routed DEF with the kit's cell layouts; the memory macros are abstracts without a layout.
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x28.lef fakeram7_128x64.lef \
  fakeregfile_64x64.lef fakeregfile_128x64.lef)
CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
  asap7sc7p5t_28_R_220121a.gds)
PYTHON_EXE ?= python3

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.sha256
	$(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' \
	  --top $(DESIGN_NAME) $(LAYOUT_DIR)/final.def $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

include tools/flow.mk

# HAND-OFF
# GDS, abstract, timing models, netlist, parasitics and the constraints of every mode, in one folder.
# The constraints are the timer's own of each mode, with the port budgets as numbers.
views: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_PINS) $(VIEW_DIR)/$(DESIGN_NAME).lef $(LAYOUT_DIR)/final.gds
	cp $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/$(DESIGN_NAME).gds
	cp $(LAYOUT_DIR)/final.v $(VIEW_DIR)/$(DESIGN_NAME).v
	cp $(LAYOUT_DIR)/final.spef $(VIEW_DIR)/$(DESIGN_NAME).spef

# The timing models against the flat block at a sample of ports, and the constraints read back,
# on the views that make views left.
CHECK_VIEWS_DIR ?= $(BUILD)/checks/views
CHECK_VIEWS_FLAGS ?=
.PHONY: check-views
check-views:
	@mkdir -p $(CHECK_VIEWS_DIR)
	python3 scripts/check_views.py --views $(VIEW_DIR) --layout $(LAYOUT_DIR) --out $(CHECK_VIEWS_DIR) \
	  $(CHECK_VIEWS_FLAGS) > $(CHECK_VIEWS_DIR).log 2>&1; status=$$?; cat $(CHECK_VIEWS_DIR).log; exit $$status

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
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench

model:
	$(MAKE) -C model

# Clock controller simulation on the RTL; tests/occ/run.sh --netlist takes a netlist instead.
occ-sim:
	sh tests/occ/run.sh --seed 1

# The top-level bench's runs with 6 and 7 lanes. The sign-off's benches may not set a parameter,
# and its coverage and mutants leave out the code that 8 lanes switch off.
.PHONY: lanes-sim
lanes-sim: | $(BUILD)
	sh tests/lanes/run.sh --jobs $(BENCH_JOBS)

# The whole sign-off: the layout to GDS and the hand-off views, the sign-off command, then the
# project's own checks, which run whatever the command found.
signoff: gds final views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff \
	  > $(BUILD)/signoff.log 2>&1; status=$$?; cat $(BUILD)/signoff.log; \
	  echo "sign-off exit status: $$status"; \
	  $(MAKE) -k occ-sim lanes-sim netlist-checks saturation check-layout check-clocks check-clocks-signoff check-views; own=$$?; \
	  test $$status -eq 0 -a $$own -eq 0

# Saturation and COUNT_OVERFLOW of the traffic counters at full length on the counter alone, and
# at the top level from a counter preloaded near 0xFFFFF. No bench run of the sign-off reaches
# them: 2^20 lines take about 4 ms, and its benches cannot preload, since its design check refuses
# hierarchical references and its mutants run on a flattened netlist.
.PHONY: saturation
saturation: | $(BUILD)
	sh tests/traffic/run.sh
	sh tests/overflow/run.sh

# LAYOUT TARGETS
# The floorplan, scan and Vt targets, and the insertion window and skew of every clock, on the
# final layout with its extracted parasitics.
check-layout: $(LAYOUT_DIR)/final.def
	CHECK_DEF=$(LAYOUT_DIR)/final.def LAYOUT_DIR=$(LAYOUT_DIR) openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check_layout.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(LAYOUT_DIR)/check_layout.log || tail -20 $(LAYOUT_DIR)/check_layout.log; exit $$status

check-clocks: $(LAYOUT_DIR)/final.def
	CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_SPEF=$(LAYOUT_DIR)/final.spef openroad -exit -no_init scripts/clock_insertion.tcl \
	  > $(LAYOUT_DIR)/check_clocks.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(LAYOUT_DIR)/check_clocks.log || tail -20 $(LAYOUT_DIR)/check_clocks.log; exit $$status

# The same targets on the slow-corner parasitics that the sign-off command extracted from the
# same layout, after a whole sign-off run.
SIGNOFF_SPEF := $(BUILD)/signoff/parasitics/SS.spef

check-clocks-signoff: $(LAYOUT_DIR)/final.def
	@test -f $(SIGNOFF_SPEF) || { echo "$(SIGNOFF_SPEF) is missing: run the sign-off first"; exit 1; }
	CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_SPEF=$(SIGNOFF_SPEF) openroad -exit -no_init scripts/clock_insertion.tcl \
	  > $(LAYOUT_DIR)/check_clocks_signoff.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(LAYOUT_DIR)/check_clocks_signoff.log || tail -20 $(LAYOUT_DIR)/check_clocks_signoff.log; exit $$status

# SUPPLY SOURCES
# The bumps' feed points on the M9 straps, for the drop analysis of sign-off; the file is
# committed, and made again whenever the grid changes.
power-sources: $(LAYOUT_DIR)/final.def
	SOURCES_DEF=$(LAYOUT_DIR)/final.def SOURCES_FILE=signoff/power_sources.toml \
	  openroad -exit -no_init scripts/power_sources.tcl

# GATE-LEVEL CHECKS
# Scan shift, reset from unknown, the clock controllers and the chain structure, on the netlist
# and DEF of a stage (the final layout unless CHECK_STAGE says otherwise).
CHECK_STAGE ?= final
CHECK_NETLIST ?= $(LAYOUT_DIR)/$(CHECK_STAGE).v
CHECK_DEF_FILE ?= $(LAYOUT_DIR)/$(CHECK_STAGE).def
CHECK_DIR := $(BUILD)/checks

# Spare flops that a layout keeps off its chains, by name.
SPARE_FLOPS ?=
SPARE_OPTION = $(if $(SPARE_FLOPS),--spares $(SPARE_FLOPS))

scan-sim: $(CHECK_NETLIST)
	sh tests/scan/run.sh --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/scan $(SPARE_OPTION)

reset-sim: $(CHECK_NETLIST)
	sh tests/reset/run.sh --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/reset

occ-netlist: $(CHECK_NETLIST)
	sh tests/occ/run.sh --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/occ

scan-structure: $(CHECK_NETLIST) $(CHECK_DEF_FILE)
	python3 tests/scan/check_chains.py $(CHECK_NETLIST) $(SPARE_OPTION)
	python3 tests/scan/check_chains.py $(CHECK_DEF_FILE) $(SPARE_OPTION)

netlist-checks: scan-structure scan-sim reset-sim occ-netlist

ci: bench place equiv early check-floorplan saturation occ-sim lanes-sim

# PICTURE
# Cells of the final layout coloured by owner, for the README.
picture: $(LAYOUT_DIR)/final.def
	python3 scripts/layout_picture.py $(LAYOUT_DIR)/final.def doc/img/layout.png

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-bench
