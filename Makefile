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

.PHONY: all synth floorplan place cts route final gds views ir-estimate early equiv check-floorplan bench sim model ci picture picture-eco1 occ-sim scan-sim reset-sim occ-netlist scan-structure netlist-checks power-sources check-layout check-clocks check-clocks-signoff signoff clean FORCE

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

# ECO 1
# Release 1.0 above stays as it is, and make still builds its database. The ECO's RTL and bench
# changes are patches in eco/, applied to a copy of the sources, and its stages start from a copy
# of the release's final database.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/ref/*.sv tb/models/*.sv tests/*/*.sv tests/*/*.sh tests/*/*.py) design.json
ECO_CONFIG := signoff/$(DESIGN_NAME)_eco1.toml
# Instances of the modules whose own logic the patch changes; the new counters come on top.
ECO_CHANGED := u_reg. u_mc.u_batch.

.PHONY: eco1 eco1-src eco1-synth eco1-gds eco1-views check-views-eco1

eco1-src: $(ECO_DIR)/design.json
eco1-synth: $(ECO_SYNTH_NETLIST)
eco1: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v
eco1-gds: $(ECO_LAYOUT)/final.gds

$(ECO_DIR)/src.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# The patched logic as a list of edits for the release's database: new registers, the fan-in
# cones of every register input whose function changed, and those inputs' new nets.
$(ECO_DIR)/edits.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_patch.py
	python3 scripts/eco_patch.py $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_LIBS)) --old $(SYNTH_NETLIST) \
	  --new $(ECO_SYNTH_NETLIST) $(addprefix --changed ,$(ECO_CHANGED)) --out $@ > $(ECO_DIR)/edits.log \
	  || { tail -20 $(ECO_DIR)/edits.log; exit 1; }
	@head -2 $(ECO_DIR)/edits.log

$(ECO_LAYOUT)/release.odb: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

ECO_FLOW := flow/eco1_settings.tcl $(FLOW_COMMON) $(CONSTRAINTS)

$(ECO_LAYOUT)/eco1_netlist.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_LAYOUT)/release.odb $(ECO_DIR)/edits.tcl $(ECO_FLOW) flow/eco1_netlist.tcl)

$(ECO_LAYOUT)/eco1_place.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_LAYOUT)/eco1_netlist.odb $(ECO_FLOW) flow/eco1_place.tcl)

$(ECO_LAYOUT)/eco1_route.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_LAYOUT)/eco1_place.def $(ECO_FLOW) flow/eco1_route.tcl scripts/held_wires.py)

$(ECO_LAYOUT)/eco1_repair.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_LAYOUT)/eco1_route.def $(ECO_FLOW) flow/eco1_repair.tcl flow/extract.tcl)

$(ECO_LAYOUT)/eco1_reroute.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_LAYOUT)/eco1_repair.def $(ECO_FLOW) flow/eco1_route.tcl scripts/held_wires.py)

$(ECO_LAYOUT)/eco1_trim.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_LAYOUT)/eco1_reroute.def $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(ECO_FLOW) \
	  flow/eco1_trim.tcl flow/extract.tcl scripts/clock_arrivals.tcl)

$(ECO_LAYOUT)/eco1_final.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_LAYOUT)/eco1_trim.def $(ECO_FLOW) flow/eco1_final.tcl flow/extract.tcl)

$(ECO_LAYOUT)/gds.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_LAYOUT)/final.def scripts/gds_merge.py)

$(ECO_LAYOUT)/eco1_netlist.sha256: $(ECO_LAYOUT)/release.odb $(ECO_DIR)/edits.tcl
$(ECO_LAYOUT)/eco1_place.sha256: $(ECO_LAYOUT)/eco1_netlist.odb
$(ECO_LAYOUT)/eco1_route.sha256: $(ECO_LAYOUT)/eco1_place.def
$(ECO_LAYOUT)/eco1_repair.sha256: $(ECO_LAYOUT)/eco1_route.def
$(ECO_LAYOUT)/eco1_reroute.sha256: $(ECO_LAYOUT)/eco1_repair.def
$(ECO_LAYOUT)/eco1_trim.sha256: $(ECO_LAYOUT)/eco1_reroute.def $(LAYOUT_DIR)/final.def
$(ECO_LAYOUT)/eco1_final.sha256: $(ECO_LAYOUT)/eco1_trim.def
$(ECO_LAYOUT)/gds.sha256: $(ECO_LAYOUT)/final.def

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.sha256
	$(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' \
	  --top $(DESIGN_NAME) $(ECO_LAYOUT)/final.def $@ > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

# ECO 2
# Release 1.1's layout stays as it is. The second change is a metal-only ECO on release 1.1's
# final database: its RTL and bench changes are a second pair of patches in eco/, applied after
# ECO 1's to a copy of the sources, and its logic goes onto ECO 1's spare cells.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN_NAME).v
ECO2_PATCHES := $(ECO_PATCHES) $(wildcard eco/eco2_rtl.patch eco/eco2_bench.patch)
ECO2_CONFIG := signoff/$(DESIGN_NAME)_eco2.toml

.PHONY: eco2-src eco2-synth

eco2-src: $(ECO2_DIR)/design.json
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_DIR)/src.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_SOURCES) $(ECO2_PATCHES))

$(ECO2_DIR)/design.json: $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb tests design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@

# The patch as edits of spare cells: the changed cones of the doubly patched netlist against
# release 1.1's, cut at nets that release 1.1's layout already has and mapped onto spare types.
ECO2_CHANGED := u_reg. u_mc.u_traffic.
IO_BAND_HEIGHT := $(shell sed -n 's/^set io_band_height *\([0-9.]*\).*/\1/p' flow/settings.tcl)

.PHONY: eco2 eco2-gds eco2-views check-views-eco2

eco2: $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v $(ECO2_DIR)/spare_flops.txt
eco2-gds: $(ECO2_LAYOUT)/final.gds

$(ECO2_DIR)/edits.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.def \
	  scripts/eco2_patch.py scripts/eco_patch.py flow/settings.tcl)

$(ECO2_DIR)/edits.sha256: $(ECO_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.def

$(ECO2_DIR)/edits.tcl: $(ECO2_DIR)/edits.sha256
	PYTHONHASHSEED=0 python3 scripts/eco2_patch.py $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_LIBS)) --old $(ECO_SYNTH_NETLIST) \
	  --new $(ECO2_SYNTH_NETLIST) --database $(ECO_LAYOUT)/final.v --def $(ECO_LAYOUT)/final.def \
	  $(addprefix --changed ,$(ECO2_CHANGED)) --band $(IO_BAND_HEIGHT) --out $@ --report $(ECO2_DIR)/patch.txt \
	  > $(ECO2_DIR)/patch.log 2>&1 || { tail -20 $(ECO2_DIR)/patch.log; exit 1; }
	@grep -E '^(changed|new registers|cut points|mapped gates|islands)' $(ECO2_DIR)/patch.txt

$(ECO2_LAYOUT)/release.odb: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $< $@

ECO2_FLOW := $(FLOW_COMMON) $(CONSTRAINTS)

$(ECO2_LAYOUT)/eco2_netlist.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO2_LAYOUT)/release.odb $(ECO2_DIR)/edits.tcl $(ECO2_FLOW) flow/eco2_netlist.tcl)

$(ECO2_LAYOUT)/eco2_route.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO2_LAYOUT)/eco2_netlist.def $(ECO2_FLOW) flow/eco2_route.tcl scripts/held_wires.py scripts/mask_wires.py)

$(ECO2_LAYOUT)/eco2_final.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO2_LAYOUT)/eco2_route.def $(ECO2_FLOW) flow/eco2_final.tcl flow/extract.tcl)

$(ECO2_LAYOUT)/gds.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO2_LAYOUT)/final.def scripts/gds_merge.py)

$(ECO2_LAYOUT)/eco2_netlist.sha256: $(ECO2_LAYOUT)/release.odb $(ECO2_DIR)/edits.tcl
$(ECO2_LAYOUT)/eco2_route.sha256: $(ECO2_LAYOUT)/eco2_netlist.def
$(ECO2_LAYOUT)/eco2_final.sha256: $(ECO2_LAYOUT)/eco2_route.def
$(ECO2_LAYOUT)/gds.sha256: $(ECO2_LAYOUT)/final.def

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/gds.sha256
	$(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' \
	  --top $(DESIGN_NAME) $(ECO2_LAYOUT)/final.def $@ > $(ECO2_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/logs/gds.log; exit 1; }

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

eco1-views: $(ECO_VIEW_LIBS) $(ECO_LAYOUT)/final.gds
	cp $(ECO_LAYOUT)/final.gds $(ECO_VIEW_DIR)/$(DESIGN_NAME).gds
	cp $(ECO_LAYOUT)/final.v $(ECO_VIEW_DIR)/$(DESIGN_NAME).v
	cp $(ECO_LAYOUT)/final.spef $(ECO_VIEW_DIR)/$(DESIGN_NAME).spef

eco2-views: $(ECO2_VIEW_LIBS) $(ECO2_LAYOUT)/final.gds
	cp $(ECO2_LAYOUT)/final.gds $(ECO2_VIEW_DIR)/$(DESIGN_NAME).gds
	cp $(ECO2_LAYOUT)/final.v $(ECO2_VIEW_DIR)/$(DESIGN_NAME).v
	cp $(ECO2_LAYOUT)/final.spef $(ECO2_VIEW_DIR)/$(DESIGN_NAME).spef

# The timing models against the flat block at a sample of ports, and the constraints read back,
# on the views that make views left.
CHECK_VIEWS_DIR ?= $(BUILD)/checks/views
CHECK_VIEWS_FLAGS ?=
.PHONY: check-views
check-views:
	@mkdir -p $(CHECK_VIEWS_DIR)
	python3 scripts/check_views.py --views $(VIEW_DIR) --layout $(LAYOUT_DIR) --out $(CHECK_VIEWS_DIR) \
	  $(CHECK_VIEWS_FLAGS) > $(CHECK_VIEWS_DIR).log 2>&1; status=$$?; cat $(CHECK_VIEWS_DIR).log; exit $$status

check-views-eco1:
	@mkdir -p $(ECO_CHECK_DIR)/views
	python3 scripts/check_views.py --views $(ECO_VIEW_DIR) --layout $(ECO_LAYOUT) --out $(ECO_CHECK_DIR)/views \
	  $(CHECK_VIEWS_FLAGS) > $(ECO_CHECK_DIR)/views.log 2>&1; status=$$?; cat $(ECO_CHECK_DIR)/views.log; exit $$status

check-views-eco2:
	@mkdir -p $(ECO2_CHECK_DIR)/views
	python3 scripts/check_views.py --views $(ECO2_VIEW_DIR) --layout $(ECO2_LAYOUT) --out $(ECO2_CHECK_DIR)/views \
	  $(CHECK_VIEWS_FLAGS) > $(ECO2_CHECK_DIR)/views.log 2>&1; status=$$?; cat $(ECO2_CHECK_DIR)/views.log; exit $$status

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

# The whole sign-off of the three layouts, release 1.0 and its two ECOs: the layouts to GDS and the
# hand-off views, the sign-off command on each configuration one after the other, then the project's
# own checks on all three, which run whatever the command found. The three run in turn, each with
# SIGNOFF_JOBS cores: side by side at 4 cores each they needed more than a machine of 48 GB holds,
# and the kernel ended one of them (r28).
signoff: gds final views eco1 eco1-gds eco1-views eco2 eco2-gds eco2-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff \
	  > $(BUILD)/signoff.log 2>&1; status=$$?; \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) \
	  > $(BUILD)/signoff-eco1.log 2>&1; eco_status=$$?; \
	  signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_DIR) \
	  > $(BUILD)/signoff-eco2.log 2>&1; eco2_status=$$?; \
	  cat $(BUILD)/signoff.log $(BUILD)/signoff-eco1.log $(BUILD)/signoff-eco2.log; \
	  echo "sign-off exit status: release 1.0 $$status, release 1.1 $$eco_status, release 1.2 $$eco2_status"; \
	  $(MAKE) -k netlist-checks check-layout check-clocks check-clocks-signoff check-views \
	    eco1-netlist-checks eco1-saturation check-layout-eco1 check-clocks-eco1 check-clocks-signoff-eco1 \
	    check-views-eco1 eco2-netlist-checks eco2-saturation check-spares-eco2 check-gds-eco2 check-layout-eco2 \
	    check-clocks-eco2 check-clocks-signoff-eco2 check-views-eco2; own=$$?; \
	  $(MAKE) check-arrivals-eco1 RELEASE_SPEF=$(BUILD)/signoff/parasitics/SS.spef \
	    ECO_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef; arrivals=$$?; \
	  $(MAKE) check-arrivals-eco2 compare-paths-eco2 ECO1_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
	    ECO2_SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef; arrivals2=$$?; \
	  test $$status -eq 0 -a $$eco_status -eq 0 -a $$eco2_status -eq 0 -a $$own -eq 0 -a $$arrivals -eq 0 \
	    -a $$arrivals2 -eq 0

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

ci: bench place equiv early check-floorplan eco1-bench eco1-early eco1-saturation eco2-bench eco2-early \
  eco2-saturation

# The ECO's bench, mutants and coverage on the patched sources, and its early check on its
# synthesized netlist.
.PHONY: eco1-bench eco1-early
eco1-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-eco1-bench

eco1-early: $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --early $(ECO_SYNTH_NETLIST) --out $(BUILD)/signoff-eco1-early

# ECO 1 CHECKS
# The same checks on the ECO's layout, with its spare flops listed and the release's floorplan
# figure, since the ECO keeps the outline. The PHY-facing registers' arrivals are compared with
# release 1.0's one by one, on the flow's parasitics or, after both sign-offs, on theirs.
ECO_CHECK_DIR := $(BUILD)/checks-eco1
ECO_SIGNOFF_DIR := $(BUILD)/signoff-eco1
ECO_SPARES := eco/spare_flops.txt
ECO_SPEF ?= $(ECO_LAYOUT)/final.spef
RELEASE_SPEF ?= $(LAYOUT_DIR)/final.spef

# Saturation of the traffic counters, which no bench run reaches (2^20 lines take about 4 ms), on
# the counter alone in the patched copy.
.PHONY: eco1-saturation
eco1-saturation: $(ECO_DIR)/design.json
	SIMULATE=$(CURDIR)/tools/simulate.sh sh $(ECO_SRC)/tests/eco1/run.sh

.PHONY: eco1-netlist-checks check-layout-eco1 check-clocks-eco1 check-clocks-signoff-eco1 check-arrivals-eco1

eco1-netlist-checks: $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.def
	$(MAKE) -k netlist-checks CHECK_NETLIST=$(ECO_LAYOUT)/final.v CHECK_DEF_FILE=$(ECO_LAYOUT)/final.def \
	  CHECK_DIR=$(ECO_CHECK_DIR) SPARE_FLOPS=$(ECO_SPARES)

check-layout-eco1: $(ECO_LAYOUT)/final.def
	CHECK_DEF=$(ECO_LAYOUT)/final.def LAYOUT_DIR=$(ECO_LAYOUT) FLOORPLAN_REPORT=$(LAYOUT_DIR)/reports/floorplan.txt \
	  SPARE_FLOPS=$(ECO_SPARES) openroad -exit -no_init scripts/check_floorplan.tcl > $(ECO_LAYOUT)/check_layout.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(ECO_LAYOUT)/check_layout.log || tail -20 $(ECO_LAYOUT)/check_layout.log; exit $$status

check-clocks-eco1: $(ECO_LAYOUT)/final.def
	CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_LAYOUT)/final.spef openroad -exit -no_init scripts/clock_insertion.tcl \
	  > $(ECO_LAYOUT)/check_clocks.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(ECO_LAYOUT)/check_clocks.log || tail -20 $(ECO_LAYOUT)/check_clocks.log; exit $$status

check-clocks-signoff-eco1: $(ECO_LAYOUT)/final.def
	@test -f $(ECO_SIGNOFF_DIR)/parasitics/SS.spef || { echo "$(ECO_SIGNOFF_DIR)/parasitics/SS.spef is missing: run the sign-off first"; exit 1; }
	CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef openroad -exit -no_init \
	  scripts/clock_insertion.tcl > $(ECO_LAYOUT)/check_clocks_signoff.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(ECO_LAYOUT)/check_clocks_signoff.log || tail -20 $(ECO_LAYOUT)/check_clocks_signoff.log; exit $$status

check-arrivals-eco1: $(ECO_LAYOUT)/final.def
	@mkdir -p $(ECO_CHECK_DIR)
	CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_SPEF=$(RELEASE_SPEF) ARRIVALS_OUT=$(ECO_CHECK_DIR)/arrivals_release.txt \
	  openroad -exit -no_init scripts/clock_arrivals.tcl > $(ECO_CHECK_DIR)/arrivals_release.log 2>&1 \
	  || { tail -20 $(ECO_CHECK_DIR)/arrivals_release.log; exit 1; }
	CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_SPEF) ARRIVALS_OUT=$(ECO_CHECK_DIR)/arrivals_eco1.txt \
	  openroad -exit -no_init scripts/clock_arrivals.tcl > $(ECO_CHECK_DIR)/arrivals_eco1.log 2>&1 \
	  || { tail -20 $(ECO_CHECK_DIR)/arrivals_eco1.log; exit 1; }
	python3 scripts/compare_arrivals.py $(ECO_CHECK_DIR)/arrivals_release.txt $(ECO_CHECK_DIR)/arrivals_eco1.txt \
	  > $(ECO_CHECK_DIR)/arrivals.txt 2>&1; status=$$?; cat $(ECO_CHECK_DIR)/arrivals.txt; exit $$status

# ECO 2 CHECKS
# The same checks on the metal-only ECO's layout, whose spare list leaves out the three flops that
# it uses, the spare mapping itself, and the PHY-facing arrivals against release 1.1's.
ECO2_CHECK_DIR := $(BUILD)/checks-eco2
ECO2_SIGNOFF_DIR := $(BUILD)/signoff-eco2
ECO2_SPARES := $(ECO2_DIR)/spare_flops.txt
ECO2_SPEF ?= $(ECO2_LAYOUT)/final.spef
ECO1_SPEF ?= $(ECO_LAYOUT)/final.spef

.PHONY: eco2-bench eco2-early eco2-saturation eco2-netlist-checks check-layout-eco2 check-clocks-eco2 \
  check-clocks-signoff-eco2 check-arrivals-eco2 check-spares-eco2 check-gds-eco2

# The spare flops that stay off the chains, made with the layout (make eco2); the checks only read it.
$(ECO2_SPARES): $(ECO_SPARES) $(ECO2_DIR)/edits.tcl
	awk '$$1 == "eco2_flop" { print $$2 }' $(ECO2_DIR)/edits.tcl | grep -v -x -F -f - $(ECO_SPARES) > $@

eco2-bench: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-eco2-bench

eco2-early: $(ECO2_SYNTH_NETLIST)
	signoff run $(ECO2_CONFIG) -j $(NUM_CORES) --early $(ECO2_SYNTH_NETLIST) --out $(BUILD)/signoff-eco2-early

# Saturation and COUNT_OVERFLOW at full length on the counter alone, and at the top level from a
# counter preloaded near 0xFFFFF; the sign-off benches cannot preload, since their design check
# refuses hierarchical references and their mutants run on a flattened netlist.
eco2-saturation: $(ECO2_DIR)/design.json
	SIMULATE=$(CURDIR)/tools/simulate.sh sh $(ECO2_SRC)/tests/eco1/run.sh
	SIMULATE=$(CURDIR)/tools/simulate.sh sh $(ECO2_SRC)/tests/eco2/run.sh

eco2-netlist-checks: $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/final.def
	$(MAKE) -k netlist-checks CHECK_NETLIST=$(ECO2_LAYOUT)/final.v CHECK_DEF_FILE=$(ECO2_LAYOUT)/final.def \
	  CHECK_DIR=$(ECO2_CHECK_DIR) SPARE_FLOPS=$(ECO2_SPARES)

check-spares-eco2: $(ECO2_LAYOUT)/final.v
	python3 scripts/check_spares.py $(ECO2_LAYOUT)/final.v --edits $(ECO2_DIR)/edits.tcl

# The GDS against release 1.1's: the same cells in the same places, and changes on metal and via
# layers only.
check-gds-eco2: $(ECO2_LAYOUT)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_LAYOUT)/final.gds $(ECO2_LAYOUT)/final.gds

check-layout-eco2: $(ECO2_LAYOUT)/final.def
	CHECK_DEF=$(ECO2_LAYOUT)/final.def LAYOUT_DIR=$(ECO2_LAYOUT) FLOORPLAN_REPORT=$(LAYOUT_DIR)/reports/floorplan.txt \
	  SPARE_FLOPS=$(ECO2_SPARES) openroad -exit -no_init scripts/check_floorplan.tcl > $(ECO2_LAYOUT)/check_layout.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(ECO2_LAYOUT)/check_layout.log || tail -20 $(ECO2_LAYOUT)/check_layout.log; exit $$status

check-clocks-eco2: $(ECO2_LAYOUT)/final.def
	CHECK_DEF=$(ECO2_LAYOUT)/final.def CHECK_SPEF=$(ECO2_LAYOUT)/final.spef openroad -exit -no_init scripts/clock_insertion.tcl \
	  > $(ECO2_LAYOUT)/check_clocks.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(ECO2_LAYOUT)/check_clocks.log || tail -20 $(ECO2_LAYOUT)/check_clocks.log; exit $$status

check-clocks-signoff-eco2: $(ECO2_LAYOUT)/final.def
	@test -f $(ECO2_SIGNOFF_DIR)/parasitics/SS.spef || { echo "$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef is missing: run the sign-off first"; exit 1; }
	CHECK_DEF=$(ECO2_LAYOUT)/final.def CHECK_SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef openroad -exit -no_init \
	  scripts/clock_insertion.tcl > $(ECO2_LAYOUT)/check_clocks_signoff.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(ECO2_LAYOUT)/check_clocks_signoff.log || tail -20 $(ECO2_LAYOUT)/check_clocks_signoff.log; exit $$status

check-arrivals-eco2: $(ECO2_LAYOUT)/final.def
	@mkdir -p $(ECO2_CHECK_DIR)
	CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO1_SPEF) ARRIVALS_OUT=$(ECO2_CHECK_DIR)/arrivals_eco1.txt \
	  openroad -exit -no_init scripts/clock_arrivals.tcl > $(ECO2_CHECK_DIR)/arrivals_eco1.log 2>&1 \
	  || { tail -20 $(ECO2_CHECK_DIR)/arrivals_eco1.log; exit 1; }
	CHECK_DEF=$(ECO2_LAYOUT)/final.def CHECK_SPEF=$(ECO2_SPEF) ARRIVALS_OUT=$(ECO2_CHECK_DIR)/arrivals_eco2.txt \
	  openroad -exit -no_init scripts/clock_arrivals.tcl > $(ECO2_CHECK_DIR)/arrivals_eco2.log 2>&1 \
	  || { tail -20 $(ECO2_CHECK_DIR)/arrivals_eco2.log; exit 1; }
	python3 scripts/compare_arrivals.py $(ECO2_CHECK_DIR)/arrivals_eco1.txt $(ECO2_CHECK_DIR)/arrivals_eco2.txt \
	  > $(ECO2_CHECK_DIR)/arrivals.txt 2>&1; status=$$?; cat $(ECO2_CHECK_DIR)/arrivals.txt; exit $$status

# Frozen paths: the 20 worst setup paths of release 1.1 (each clock in func mode, and shift mode's
# from rst_mc_n) found again among release 1.2's 100 worst and compared stage by stage, on the
# flow's parasitics or, after both sign-offs, on theirs.
PATHS_SETS := func:clk_mc func:clk_mac func:clk_reg shift:rst_mc_n
.PHONY: compare-paths-eco2
compare-paths-eco2: $(ECO2_LAYOUT)/final.def
	@mkdir -p $(ECO2_CHECK_DIR)/paths
	@status=0; for set in $(PATHS_SETS); do mode=$${set%%:*}; name=$${set#*:}; \
	  case $$name in clk_*) select="PATHS_GROUPS=$$name";; *) select="PATHS_FROM=$$name";; esac; \
	  for layout in eco1 eco2; do \
	    if [ $$layout = eco1 ]; then def=$(ECO_LAYOUT)/final.def; spef=$(ECO1_SPEF); else def=$(ECO2_LAYOUT)/final.def; spef=$(ECO2_SPEF); fi; \
	    count=20; [ $$layout = eco2 ] && count=100; \
	    env $$select PATHS_COUNT=$$count PATHS_MODE=$$mode PATHS_DEF=$$def PATHS_SPEF=$$spef \
	      PATHS_OUT=$(ECO2_CHECK_DIR)/paths/$${layout}_$${mode}_$$name.tsv \
	      openroad -exit -no_init scripts/compare_paths.tcl > $(ECO2_CHECK_DIR)/paths/$${layout}_$${mode}_$$name.log 2>&1 \
	      || { tail -5 $(ECO2_CHECK_DIR)/paths/$${layout}_$${mode}_$$name.log; exit 1; }; \
	  done; \
	  echo "== $$mode $$name"; \
	  python3 scripts/compare_paths.py $(ECO2_CHECK_DIR)/paths/eco1_$${mode}_$$name.tsv $(ECO2_CHECK_DIR)/paths/eco2_$${mode}_$$name.tsv \
	    --subset --slack-threshold 0.5 > $(ECO2_CHECK_DIR)/paths/$${mode}_$$name.txt || status=1; \
	  grep -v '^same' $(ECO2_CHECK_DIR)/paths/$${mode}_$$name.txt; \
	done; exit $$status

# PICTURE
# Cells of the final layout coloured by owner, for the README.
picture: $(LAYOUT_DIR)/final.def
	python3 scripts/layout_picture.py $(LAYOUT_DIR)/final.def doc/img/layout.png

# The ECO's layout with the cells that release 1.0 lacks in magenta and the spare islands in cyan.
picture-eco1: $(ECO_LAYOUT)/final.def $(LAYOUT_DIR)/final.def
	python3 scripts/layout_picture.py $(ECO_LAYOUT)/final.def doc/img/layout_eco1.png $(LAYOUT_DIR)/final.def

# The metal-only ECO's layout with the spares that it uses in magenta over release 1.1.
picture-eco2: $(ECO2_LAYOUT)/final.def $(ECO_LAYOUT)/final.def
	python3 scripts/layout_picture.py $(ECO2_LAYOUT)/final.def doc/img/layout_eco2.png $(ECO_LAYOUT)/final.def \
	  --used $(ECO2_DIR)/edits.tcl

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-bench
