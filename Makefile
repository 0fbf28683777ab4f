LEVEL ?= mrg_lane
LEVELS := mrg_lane mrg_split mrg_engine
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build/$(LEVEL)
SDC ?= constraints/$(LEVEL)_func.sdc

export LEVEL THREADS PLATFORM_DIR SDC

include tools/tools.mk
-include flow/flow.mk

# DESIGNS
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_FILES := $(call design_files,$(LEVEL))
BLACKBOXES_mrg_engine := mrg_lane mrg_split
BLACKBOXES := $(BLACKBOXES_$(LEVEL))
CLOCKS_mrg_engine := clk reg_clk
CLOCKS := $(or $(CLOCKS_$(LEVEL)),clk)

.PHONY: all synth equiv equiv-gpl early check check-bad-input signoff ci clean $(addprefix synth-,$(LEVELS))

all: synth

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(addprefix synth-,$(LEVELS)): synth-%:
	$(MAKE) synth LEVEL=$*

$(BUILD)/1_synth.v: designs/$(LEVEL).json $(RTL_FILES) $(wildcard constraints/$(LEVEL)_*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(BUILD)/logs
	RESULTS=$(BUILD) REPORTS=$(BUILD)/reports RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" \
	  $(SYNTH_RUN) > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	cat $(BUILD)/reports/synth_units.txt

# EQUIVALENCE
equiv: $(BUILD)/equiv/synth.pass

$(BUILD)/equiv/synth.pass: $(BUILD)/1_synth.v
	RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" CLOCKS="$(CLOCKS)" HINTS=$(BUILD)/synth/hints \
	  $(EQUIV_RUN) $(LEVEL) $< $(BUILD)/equiv/synth
	touch $@

equiv-gpl: $(BUILD)/equiv/gpl.pass

$(BUILD)/7_gpl.v: $(BUILD)/7_gpl.odb checks/write_netlist.tcl
	ODB=$< NETLIST=$@ $(PNR_RUN) checks/write_netlist.tcl > $(BUILD)/logs/7_gpl_netlist.log 2>&1

$(BUILD)/equiv/gpl.pass: $(BUILD)/7_gpl.v $(BUILD)/1_synth.v
	RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" CLOCKS="$(CLOCKS)" HINTS=$(BUILD)/synth/hints \
	  $(EQUIV_RUN) $(LEVEL) $< $(BUILD)/equiv/gpl
	touch $@

# CHECKS
EARLY_INPUT ?= $(BUILD)/1_synth.v

early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT)

check: $(BUILD)/$(LEVEL).def
	mkdir -p $(BUILD)/reports
	DEF=$< $(PNR_RUN) checks/floorplan.tcl > $(BUILD)/reports/floorplan_check.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|floorplan)" $(BUILD)/reports/floorplan_check.txt; exit $$status

# The kept bad floorplan must be refused, or the check has stopped looking.
check-bad-input:
	mkdir -p build/checks
	! LEVEL=mrg_lane DEF=tests/cases/bad_lane_floorplan.def $(PNR_RUN) checks/floorplan.tcl > build/checks/bad_lane_floorplan.txt 2>&1
	grep -E "^(FAIL|floorplan)" build/checks/bad_lane_floorplan.txt

# SIGN-OFF
signoff:
	$(MAKE) synth-mrg_lane synth-mrg_split synth-mrg_engine
	signoff run signoff/mrg_lane.toml
	signoff run signoff/mrg_split.toml
	signoff run signoff/mrg_engine.toml

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)
