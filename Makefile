LEVEL ?= mrg_lane
LEVELS := mrg_lane mrg_split mrg_engine
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build/$(LEVEL)

export THREADS PLATFORM_DIR

.SECONDEXPANSION:

include tools/tools.mk
-include flow/flow.mk

# DESIGNS
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
blackboxes_mrg_engine := mrg_lane mrg_split
clocks_mrg_engine := clk reg_clk
clocks = $(or $(clocks_$(1)),clk)

.PHONY: all synth equiv equiv-gpl early check check-bad-input signoff ci clean
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(addprefix early-,$(LEVELS))

all: synth

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(addprefix synth-,$(LEVELS)): synth-%: build/%/1_synth.v

build/%/1_synth.v: designs/%.json $$(call design_files,$$*) $$(wildcard constraints/$$*_*.sdc) $(SYNTH_SCRIPT)
	mkdir -p build/$*/logs
	LEVEL=$* SDC=constraints/$*_func.sdc RESULTS=build/$* REPORTS=build/$*/reports \
	  RTL_FILES="$(call design_files,$*)" BLACKBOXES="$(blackboxes_$*)" \
	  $(SYNTH_RUN) > build/$*/logs/1_synth.log 2>&1 || (tail -20 build/$*/logs/1_synth.log; exit 1)
	cat build/$*/reports/synth_units.txt

# EQUIVALENCE
# The synthesised netlist, and the netlist that global placement leaves, are each proved equal to the RTL.
equiv: equiv-$(LEVEL)

$(addprefix equiv-,$(LEVELS)): equiv-%: build/%/equiv/synth.pass

equiv-gpl: build/$(LEVEL)/equiv/gpl.pass

build/%/7_gpl.v: build/%/7_gpl.odb checks/write_netlist.tcl
	ODB=$< NETLIST=$@ $(PNR_RUN) checks/write_netlist.tcl > build/$*/logs/7_gpl_netlist.log 2>&1

build/%/equiv/synth.pass: build/%/1_synth.v tools/equiv.sh tools/equiv.yaml
	RTL_FILES="$(call design_files,$*)" BLACKBOXES="$(blackboxes_$*)" CLOCKS="$(call clocks,$*)" \
	  HINTS=build/$*/synth/hints $(EQUIV_RUN) $* $< build/$*/equiv/synth
	touch $@

build/%/equiv/gpl.pass: build/%/7_gpl.v build/%/1_synth.v tools/equiv.sh tools/equiv.yaml
	RTL_FILES="$(call design_files,$*)" BLACKBOXES="$(blackboxes_$*)" CLOCKS="$(call clocks,$*)" \
	  HINTS=build/$*/synth/hints $(EQUIV_RUN) $* $< build/$*/equiv/gpl
	touch $@

# CHECKS
# The early sign-off run holds a level's constraints to its limits, on a placed DEF where there is one.
EARLY_INPUT ?= $(BUILD)/1_synth.v

early:
	$(MAKE) early-$(LEVEL) EARLY_INPUT_$(LEVEL)=$(EARLY_INPUT)

# The top's partitions stand as black boxes until their views are built.
EARLY_FLAGS_mrg_engine ?= -D partitions=unbuilt

$(addprefix early-,$(LEVELS)): early-%: $$(or $$(EARLY_INPUT_$$*),build/$$*/1_synth.v)
	signoff run signoff/$*.toml --early $< $(EARLY_FLAGS_$*)

CHECK_DEF ?= $(BUILD)/$(LEVEL).def

check: $(CHECK_DEF)
	mkdir -p $(BUILD)/reports
	LEVEL=$(LEVEL) DEF=$< $(PNR_RUN) checks/floorplan.tcl > $(BUILD)/reports/floorplan_check.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|floorplan)|Error" $(BUILD)/reports/floorplan_check.txt; exit $$status

# The kept bad floorplan must be refused, or the check has stopped looking.
check-bad-input:
	mkdir -p build/checks
	! LEVEL=mrg_lane DEF=tests/cases/bad_lane_floorplan.def $(PNR_RUN) checks/floorplan.tcl > build/checks/bad_lane_floorplan.txt 2>&1
	grep -E "^(FAIL|floorplan)" build/checks/bad_lane_floorplan.txt

# SIGN-OFF
# Every level is built, then checked: the partitions first, since the top reads their runs.
signoff:
	$(MAKE) synth-mrg_lane synth-mrg_split synth-mrg_engine place
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) check LEVEL=$$level || status=1; \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)
