# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Liberty of the slow corner and the memory macros, as flow/platform.tcl reads them.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT RVT, \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach name,fakeram7_64x28 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64, \
  $(LIB_DIR)/$(name).lib)

# Warnings of the timer for a constraint that names nothing, which the stages treat as errors.
UNMATCHED := '\[WARNING STA-[0-9]+\] .*(not found|does nothing)'

define fail_on_unmatched
	@if grep -E $(UNMATCHED) $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# SYNTHESIS
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	RESULTS_DIR=$(SYNTH_DIR) REPORTS_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL_FILES)" \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E 'SDC-00[23]' $(SYNTH_DIR)/synth.log; then echo "synthesis could not apply the constraints"; exit 1; fi
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# LAYOUT
LAYOUT_ENV = RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports SDC_FILE=$(FUNC_SDC) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_HOOKS=tools/hooks.tcl

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha256
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/$*.tcl > $(LAYOUT_DIR)/logs/$*.log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/logs/$*.log; exit 1; }
	$(call fail_on_unmatched,$(LAYOUT_DIR)/logs/$*.log)
	@test -f $@

$(LAYOUT_DIR)/place_detail.def: $(LAYOUT_DIR)/place_detail.odb ;
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

ir-estimate: $(LAYOUT_DIR)/cts.odb
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/ir_estimate.tcl > $(LAYOUT_DIR)/logs/ir_estimate.log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/logs/ir_estimate.log; exit 1; }
	@grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(LAYOUT_DIR)/logs/ir_estimate.log

# EQUIVALENCE
comma := ,
space := $() $()
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),"$(lib)")))

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. The scan outputs leave both designs, and scan_en is held at 0.
$(EQUIV_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -40 $(EQUIV_DIR)/ref.log; exit 1; }

$(EQUIV_DIR)/in/net.v: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	@mkdir -p $(@D)
	$(LAYOUT_ENV) EQUIV_STAGE=$(PLACED_STAGE) EQUIV_NETLIST=$@ \
	  $(LAYPNR) -exit flow/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -40 $(EQUIV_DIR)/netlist.log; exit 1; }

$(EQUIV_DIR)/job.yaml: tools/eqcheck.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e 's|@THREADS@|$(NUM_CORES)|g' \
	  -e 's|@LIBS@|$(EQUIV_LIBS)|' \
	  tools/eqcheck.yaml > $@

equiv: $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -20 eqcheck.log; exit $$status

# SIMULATION
# The testbench of design.json on the RTL, with the macro models, for its first run.
BENCH = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print(bench["top"], bench["plusargs"][0], " ".join(bench["files"]))' $(DESIGN_JSON))

sim: | $(BUILD)
	$(POPPY) sim $(RTL_FILES) $(wildcard tb/models/*.sv) $(wordlist 3,999,$(BENCH)) \
	  --top $(firstword $(BENCH)) --seed 1 $(word 2,$(BENCH))

# HAND-OFF VIEWS
# A timing model for each mode and corner, each in a session of its own, the constraints of each
# mode with its slow one, and the abstract and pin order with the functional slow one.
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_NAMES := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))
VIEW_LIBS := $(foreach view,$(VIEW_NAMES),$(VIEW_DIR)/$(DESIGN_NAME)_$(view).lib)
VIEW_SDCS := $(foreach mode,func shift capture,$(VIEW_DIR)/constraints/$(DESIGN_NAME)_$(mode).sdc)
VIEW_PINS := $(VIEW_DIR)/$(DESIGN_NAME)_pins.csv

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(LAYOUT_DIR)/final.odb flow/views.tcl flow/pin_order.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(VIEW_DIR) $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) SDC_FILE=constraints/$(firstword $(subst _, ,$*)).sdc VIEW_MODE=$(firstword $(subst _, ,$*)) \
	  VIEW_CORNER=$(lastword $(subst _, ,$*)) $(LAYPNR) -exit flow/views.tcl > $(LAYOUT_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/logs/views_$*.log; exit 1; }
	@test -f $@

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(VIEW_DIR)/$(DESIGN_NAME)_func_slow.lib ;

$(VIEW_DIR)/constraints/$(DESIGN_NAME)_%.sdc: $(VIEW_DIR)/$(DESIGN_NAME)_%_slow.lib ;
$(VIEW_PINS): $(VIEW_DIR)/$(DESIGN_NAME)_func_slow.lib ;

# UNIT SIZE
# The same synthesis with every module kept, for cells, registers and area by unit. It writes
# reports only, and no later stage reads them.
UNIT_DIR := $(BUILD)/unitsize
UNIT_TIMEOUT ?= 1800

.PHONY: unit-size

# The kept modules give the controllers' gate pins of the functional constraints hierarchical
# names, so a copy with those names stands in for them.
unit-size: | $(BUILD)
	@mkdir -p $(UNIT_DIR)
	sed -E 's#(u_[a-z_]+)\.(u_[a-z]+_gate)\.u_icg/GCLK#\1/\2/u_icg/GCLK#g' $(FUNC_SDC) > $(UNIT_DIR)/func.sdc
	REPORTS_DIR=$(UNIT_DIR) SYNTH_SDC=$(UNIT_DIR)/func.sdc SYNTH_FILES="$(RTL_FILES)" \
	  timeout $(UNIT_TIMEOUT) $(GATESYN) --run-record $(UNIT_DIR)/run.json tools/unit_size.tcl > $(UNIT_DIR)/synth.log 2>&1 \
	  || { tail -40 $(UNIT_DIR)/synth.log; exit 1; }
	@if grep -E 'SDC-00[23]' $(UNIT_DIR)/synth.log; then echo "synthesis could not apply the constraints"; exit 1; fi
	@grep -E 'FLOW-04[0-2]' $(UNIT_DIR)/synth.log
	tclsh tools/unit_table.tcl $(UNIT_DIR)/cell_usage.txt $(UNIT_DIR)/results.txt $(UNIT_DIR)/units.txt
	@cat $(UNIT_DIR)/units.txt
