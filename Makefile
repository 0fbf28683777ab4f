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
CHECK_REPORT ?= $(BUILD)/reports/floorplan_check.txt

check: $(CHECK_DEF)
	mkdir -p $(dir $(CHECK_REPORT))
	LEVEL=$(LEVEL) DEF=$< $(PNR_RUN) checks/floorplan.tcl > $(CHECK_REPORT) 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|floorplan)|Error" $(CHECK_REPORT); exit $$status

# The kept bad floorplan must be refused, or the check has stopped looking. The scan items are held on a small top
# that the kept generator writes from one plan, with two partitions and a build folder of its own. Its good copy must
# pass every item, and each bad copy must be refused for the item of its fault, with the fault named. A broken chain
# also leaves its flops off every chain, and a broken clk chain leaves scan_balance short of seven chains.
check-bad-input: SCAN_TOP := build/checks/scan_top
check-bad-input: floorplan_top = env -C $(SCAN_TOP)/$(1) LEVEL=mrg_engine DEF=mrg_engine.def \
  $(PNR_RUN) $(CURDIR)/checks/floorplan.tcl > $(SCAN_TOP)/$(1).txt 2>&1
check-bad-input:
	mkdir -p build/checks
	! LEVEL=mrg_lane DEF=tests/cases/bad_lane_floorplan.def $(PNR_RUN) checks/floorplan.tcl > build/checks/bad_lane_floorplan.txt 2>&1
	grep -E "^(FAIL|floorplan)" build/checks/bad_lane_floorplan.txt
	grep -q "^FAIL scan_chains: .*scan_in\[0\]: nothing reached after tail_reg0" build/checks/bad_lane_floorplan.txt
	python3 tests/cases/bad_scan_top.py $(SCAN_TOP)
	$(call floorplan_top,good)
	grep -E "^floorplan" $(SCAN_TOP)/good.txt
	! $(call floorplan_top,wrong_net)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/wrong_net.txt
	grep -q "^FAIL scan_chains: .*scan_in\[7\]: nothing reached after u_register_port/u_to_core/stage1_reg," $(SCAN_TOP)/wrong_net.txt
	! $(call floorplan_top,exchanged_outputs)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/exchanged_outputs.txt
	grep -q "^FAIL scan_chains: .*scan_in\[4\] ends at scan_out\[5\]," $(SCAN_TOP)/exchanged_outputs.txt
	! $(call floorplan_top,off_chain)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/off_chain.txt
	grep -q "^FAIL scan_coverage: 21 of 22 " $(SCAN_TOP)/off_chain.txt
	grep -q "^floorplan check of mrg_engine: 1 failed" $(SCAN_TOP)/off_chain.txt
	! $(call floorplan_top,sync_end)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/sync_end.txt
	grep -q "^FAIL scan_chain_ends: .*scan_in\[7\] ends on u_register_port/u_to_core/stage1_reg" $(SCAN_TOP)/sync_end.txt
	grep -q "^floorplan check of mrg_engine: 1 failed" $(SCAN_TOP)/sync_end.txt
	! $(call floorplan_top,unbalanced)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/unbalanced.txt
	grep -q "^FAIL scan_balance: clk chains of 11, 11, 11, 11, 11, 11, 13 flops, longest 18.2% " $(SCAN_TOP)/unbalanced.txt
	grep -q "^floorplan check of mrg_engine: 1 failed" $(SCAN_TOP)/unbalanced.txt
	! $(call floorplan_top,fan_out)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/fan_out.txt
	grep -q "^FAIL scan_chains: .*scan_in\[6\]: 2 next stages after u_job/count_reg_3," $(SCAN_TOP)/fan_out.txt
	! $(call floorplan_top,short_loop)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/short_loop.txt
	grep -q "^FAIL scan_chains: .*scan_in\[6\]: a loop at u_job/count_reg_4," $(SCAN_TOP)/short_loop.txt
	! $(call floorplan_top,missing_length)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/missing_length.txt
	grep -q "^FAIL scan_chains: .*scan_in\[5\]: no length for mrg_split chain 3," $(SCAN_TOP)/missing_length.txt
	! $(call floorplan_top,missing_pin)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/missing_pin.txt
	grep -q "^FAIL scan_chains: .*scan_in\[5\]: nothing reached after u_split/scan_out\[3\]," $(SCAN_TOP)/missing_pin.txt
	! $(call floorplan_top,bypass)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/bypass.txt
	grep -q "^FAIL scan_chains: .*scan_in\[7\]: no stage," $(SCAN_TOP)/bypass.txt
	! $(call floorplan_top,open_output)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/open_output.txt
	grep -q "^FAIL scan_chains: .*scan_in\[7\]: nothing reached after u_register_port/ready_reg," $(SCAN_TOP)/open_output.txt
	! $(call floorplan_top,open_port)
	grep -E "^(FAIL|floorplan)" $(SCAN_TOP)/open_port.txt
	grep -q "^FAIL scan_chains: .*scan_in\[3\]: nothing reached after scan_in\[3\]," $(SCAN_TOP)/open_port.txt

# SIGN-OFF
# Every level is built, then checked. Under make -j the partitions route side by side and each is signed off
# once it is routed, while the top, which reads their sign-off runs, routes on their views and follows them.
# A0's own checks (a0-checks) and B0's stages (signoff-b0-layouts) start once A0 is routed at every level, side by
# side with A0's sign-off runs; B0's sign-off runs (signoff-b0-runs) follow A0's, and B0's verdicts are read last.
SIGNOFF_LOGS := build/signoff/logs
# A top's run takes about 30 GB at the command's default parallelism and a partition's about 8 GB, so a top's
# run has the machine to itself and partitions' runs share it (signoff-05: the top's A0 run beside B0's
# partition runs, and then beside the top's B0 run, ran a 47 GB machine out of memory twice).
signoff_verdict = mkdir -p $(SIGNOFF_LOGS); \
  flock $(if $(filter $(TOP)%,$(1)),--exclusive,--shared) $(SIGNOFF_LOGS)/signoff.lock signoff run signoff/$(1).toml > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$(1).status; \
  grep -E "^SIGNOFF" $(SIGNOFF_LOGS)/$(1).log || tail -3 $(SIGNOFF_LOGS)/$(1).log

.PHONY: $(addprefix signoff-,$(LEVELS))

signoff-mrg_lane signoff-mrg_split: signoff-%: synth-% route-%
	@$(call signoff_verdict,$*)

signoff-mrg_engine: synth-mrg_engine route-mrg_engine signoff-mrg_lane signoff-mrg_split
	@$(call signoff_verdict,mrg_engine)

# A0's own checks run once A0 is routed, beside A0's sign-off runs, and leave their verdict in a0_checks.status.
# Should memory run out, the kernel takes their processes before a sign-off run's.
.PHONY: a0-checks
a0-checks: $(addprefix route-,$(LEVELS))
	@mkdir -p $(SIGNOFF_LOGS); echo 500 > /proc/self/oom_score_adj; status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	echo $$status > $(SIGNOFF_LOGS)/a0_checks.status

signoff: $(addprefix signoff-,$(LEVELS)) a0-checks signoff-b0-runs
	@status=0; \
	for level in $(LEVELS); do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$level.status)" = 0 ] || status=1; \
	done; \
	[ "$$(cat $(SIGNOFF_LOGS)/a0_checks.status)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)

# OWN SIGN-OFF CHECKS
# What the sign-off command does not measure: timing flat across the levels, clock skew, the plain channels,
# the SLVT share of the whole engine and the hold buffer area. Utilisation and each level's SLVT share are held
# by the floorplan check. Transition on clock nets is held to 80 ps by the skew check's clock_slew item,
# since the sign-off command's timer leaves the clock path's limit off the pins inside the tree.
CHECK_MODES ?= func shift capture
CHECK_CORNERS ?= slow fast
FAR_LANES ?= u_lane0 u_lane3
SKEW_CLOCK ?= clk
CHECK_REPORTS := build/mrg_engine/checks
# Each level's constraints in mode MODE are $(CHECK_SDC_DIR)/LEVEL$(CHECK_SDC_TAG)_MODE.sdc.
CHECK_SDC_DIR ?= constraints
CHECK_SDC_TAG ?=
check_sdc = $(CHECK_SDC_DIR)/$(1)$(CHECK_SDC_TAG)_$(2).sdc
PARTITIONS ?= mrg_lane mrg_split

# Final views of each level: the routed netlist and parasitics where the level has them (LEVEL.v, LEVEL.spef),
# else a netlist and parasitics written from the placed DEF with estimated wires, and the checks say so. Old
# estimates are removed first, so that a failed estimate fails the checks instead of leaving them a stale file.
routed_spef = $(wildcard build/$(1)/$(1).spef)
final_def = $(or $(FINAL_DEF_$(1)),build/$(1)/$(1).def)
final_lef = $(or $(FINAL_LEF_$(1)),build/$(1)/$(1).lef)
final_netlist = $(or $(FINAL_NETLIST_$(1)),$(if $(call routed_spef,$(1)),build/$(1)/$(1).v,build/$(1)/checks/placed.v))
final_spef = $(or $(FINAL_SPEF_$(1)_$(2)),$(call routed_spef,$(1)),build/$(1)/checks/placed.spef)
estimated_levels = $(foreach level,$(LEVELS),$(if $(filter %/checks/placed.spef,$(foreach corner,$(CHECK_CORNERS),$(call final_spef,$(level),$(corner)))),$(level)))

timing_inputs = PLATFORM_DIR=$(PLATFORM_DIR) FAR_LANES="$(FAR_LANES)" SKEW_CLOCK=$(SKEW_CLOCK) \
  ESTIMATED="$(estimated_levels)" $(foreach level,$(LEVELS),NETLIST_$(level)=$(call final_netlist,$(level)) CLOCK_PORTS_$(level)="$(call clocks,$(level))" \
    $(foreach corner,$(CHECK_CORNERS),SPEF_$(level)_$(corner)=$(call final_spef,$(level),$(corner))))

area_inputs = $(foreach level,$(LEVELS),--def $(level)=$(call final_def,$(level))) \
  $(foreach flavour,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(foreach partition,$(PARTITIONS),--lef $(call final_lef,$(partition)))

# A session's report is kept, its verdicts are printed, and one that ends without its summary shows its last lines.
show_report = grep -E "^(PASS|FAIL|NOTE)|: [0-9]+ failed \(" $(1); grep -qE ": [0-9]+ failed \(" $(1) || tail -3 $(1)

.PHONY: checks checks-parasitics checks-flat checks-skew checks-areas checks-bad-input

checks:
	@status=0; \
	$(MAKE) --no-print-directory checks-parasitics || status=1; \
	$(MAKE) --no-print-directory checks-flat || status=1; \
	$(MAKE) --no-print-directory checks-skew || status=1; \
	$(MAKE) --no-print-directory checks-areas || status=1; \
	exit $$status

checks-parasitics:
	@$(foreach level,$(estimated_levels), \
	  mkdir -p build/$(level)/checks && rm -f build/$(level)/checks/placed.* && started=$$(date +%s) && \
	  LEVEL=$(level) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(call final_def,$(level)) \
	    PARTITION_LEFS="$(if $(filter mrg_engine,$(level)),$(foreach partition,$(PARTITIONS),$(call final_lef,$(partition))))" \
	    SPEF=build/$(level)/checks/placed.spef NETLIST=build/$(level)/checks/placed.v \
	    $(PNR_RUN) checks/parasitics.tcl > build/$(level)/checks/parasitics.log 2>&1 \
	    || { tail -3 build/$(level)/checks/parasitics.log; exit 1; } && \
	  echo "estimated parasitics of $(level) from $(call final_def,$(level)) ($$(($$(date +%s) - started)) s)" &&) true

# Each mode and corner is timed in a session of its own.
checks-flat:
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    report=$(CHECK_REPORTS)/flat_timing_$${mode}_$${corner}.txt; \
	    env TOP=mrg_engine MODE=$$mode CORNER=$$corner SDC_$$mode=$(call check_sdc,mrg_engine,$$mode) $(timing_inputs) \
	      $(PNR_RUN) checks/flat_timing.tcl > $$report 2>&1 || status=1; \
	    $(call show_report,$$report); \
	  done; \
	done; \
	exit $$status

# Skew within a partition is measured on the partition alone, and across the hierarchy on the flat top.
checks-skew:
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for level in $(LEVELS); do \
	    report=$(CHECK_REPORTS)/clock_skew_$${level}_$${corner}.txt; \
	    TOP=$$level CORNER=$$corner SDC_func=$(call check_sdc,$${level},func) $(timing_inputs) \
	      $(PNR_RUN) checks/clock_skew.tcl > $$report 2>&1 || status=1; \
	    $(call show_report,$$report); \
	  done; \
	done; \
	exit $$status

checks-areas:
	@mkdir -p $(CHECK_REPORTS)
	@python3 checks/areas.py $(area_inputs) > $(CHECK_REPORTS)/areas.txt 2>&1; status=$$?; \
	$(call show_report,$(CHECK_REPORTS)/areas.txt); \
	exit $$status

# The kept bad inputs must be refused, each for the fault that it holds, or the checks have stopped looking.
BAD_HIERARCHY := tests/cases/bad_hierarchy
BAD_AREAS := tests/cases/bad_areas
bad_hierarchy_inputs = PLATFORM_DIR=$(PLATFORM_DIR) FAR_LANES="u_lane0 u_lane3" SKEW_CLOCK=clk CORNER=fast \
  SDC_func=$(BAD_HIERARCHY)/mrg_engine_func.sdc \
  $(foreach level,$(LEVELS),NETLIST_$(level)=$(BAD_HIERARCHY)/$(level).v CLOCK_PORTS_$(level)=clk \
    SPEF_$(level)_fast=$(BAD_HIERARCHY)/$(level).spef)

# The port reference case has a lane and a split partition clocked later than the top's two port registers. With
# the top's own reference it passes, and with the ports counted from a split register it must be refused.
PORT_REFERENCE := tests/cases/port_reference
port_reference_inputs = PLATFORM_DIR=$(PLATFORM_DIR) FAR_LANES= CORNER=fast TOP=mrg_engine MODE=func \
  $(foreach level,$(LEVELS),NETLIST_$(level)=$(PORT_REFERENCE)/$(level).v CLOCK_PORTS_$(level)=clk \
    SPEF_$(level)_fast=$(PORT_REFERENCE)/$(level).spef)

checks-bad-input:
	mkdir -p build/checks
	! TOP=mrg_engine MODE=func $(bad_hierarchy_inputs) $(PNR_RUN) checks/flat_timing.tcl > build/checks/bad_hierarchy_flat.txt 2>&1
	grep -E "^FAIL" build/checks/bad_hierarchy_flat.txt
	grep -q "^FAIL boundary_hold: u_lane0" build/checks/bad_hierarchy_flat.txt
	grep -q "^FAIL boundary_skew: u_lane0" build/checks/bad_hierarchy_flat.txt
	$(port_reference_inputs) SDC_func=$(PORT_REFERENCE)/mrg_engine_func.sdc \
	  $(PNR_RUN) checks/flat_timing.tcl > build/checks/port_reference.txt 2>&1
	grep "^PASS port_reference: clk in func at fast from port_in/CLK," build/checks/port_reference.txt
	! $(port_reference_inputs) SDC_func=$(PORT_REFERENCE)/late_reference.sdc \
	  $(PNR_RUN) checks/flat_timing.tcl > build/checks/late_port_reference.txt 2>&1
	grep -E "^FAIL" build/checks/late_port_reference.txt
	grep -q "^FAIL port_reference: clk in func at fast from port_in/CLK, .*; in_data from u_split/bound/CLK, out_data from u_split/bound/CLK" \
	  build/checks/late_port_reference.txt
	grep -q "^FAIL hold: func at fast" build/checks/late_port_reference.txt
	! TOP=mrg_engine MODE=func $(bad_hierarchy_inputs) NETLIST_mrg_engine=$(BAD_HIERARCHY)/mrg_engine_landing.v \
	  $(PNR_RUN) checks/flat_timing.tcl > build/checks/bad_hierarchy_landing.txt 2>&1
	grep -q "^FAIL boundary_skew: u_lane0 .*; landing registers 116.5 ps from source0/CLK to u_lane0/capture/CLK, limit 50.0 ps" \
	  build/checks/bad_hierarchy_landing.txt
	! TOP=mrg_lane $(bad_hierarchy_inputs) $(PNR_RUN) checks/clock_skew.tcl > build/checks/bad_hierarchy_lane_skew.txt 2>&1
	grep -E "^FAIL" build/checks/bad_hierarchy_lane_skew.txt
	grep -q "^FAIL partition_skew: mrg_lane" build/checks/bad_hierarchy_lane_skew.txt
	grep -q "^PASS clock_slew: mrg_lane" build/checks/bad_hierarchy_lane_skew.txt
	! TOP=mrg_engine $(bad_hierarchy_inputs) $(PNR_RUN) checks/clock_skew.tcl > build/checks/bad_hierarchy_skew.txt 2>&1
	grep -E "^FAIL" build/checks/bad_hierarchy_skew.txt
	grep -q "^FAIL hierarchy_skew: mrg_engine" build/checks/bad_hierarchy_skew.txt
	grep -q "^PASS clock_slew: mrg_engine" build/checks/bad_hierarchy_skew.txt
	python3 tests/cases/bad_clock_slew.py $(BAD_HIERARCHY)/mrg_lane.spef build/checks/bad_clock_slew_lane.spef
	! TOP=mrg_engine $(bad_hierarchy_inputs) SPEF_mrg_lane_fast=build/checks/bad_clock_slew_lane.spef \
	  $(PNR_RUN) checks/clock_skew.tcl > build/checks/bad_clock_slew.txt 2>&1
	grep -E "^FAIL" build/checks/bad_clock_slew.txt
	grep -q "^FAIL clock_slew: mrg_engine at fast, .*u_lane0/clock_delay_second/A" build/checks/bad_clock_slew.txt
	! python3 checks/areas.py $(foreach level,$(LEVELS),--def $(level)=$(BAD_AREAS)/$(level).def) \
	  $(foreach flavour,R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --lef $(BAD_AREAS)/partitions.lef > build/checks/bad_areas.txt 2>&1
	grep -E "^FAIL" build/checks/bad_areas.txt
	grep -q "^FAIL plain_channel: u_lane1 to u_split" build/checks/bad_areas.txt
	grep -q "^FAIL slvt_share" build/checks/bad_areas.txt
	grep -q "^FAIL hold_buffers: mrg_engine" build/checks/bad_areas.txt

# B0 FORECAST
# Each routed level and the flat hierarchy are timed at B0's hold uncertainty and transition limits, and a trial
# ECO on a scratch copy of each level's database counts the instances that B0 would change (run record b0-forecast-01).
B0_DIR ?= build/b0_forecast
B0_LEVELS ?= $(LEVELS) flat

.PHONY: b0-forecast

b0-forecast:
	env PNR_RUN="$(PNR_RUN)" HOLD_REPAIR=$(PNR_HOLD_REPAIR) $(timing_inputs) bash checks/b0_forecast.sh $(B0_DIR) $(B0_LEVELS)

# SIMULATION CHECKS
# The engine from power-up in the four-state simulator: once both resets are released, no control output may be
# unknown, through a small job and some hundreds of cycles. The kept patch takes the reset off csr_ack, and the
# check must refuse that copy of the RTL for it.
FOUR_STATE_BENCH := tests/unit/mrg_engine_four_state_tb.sv
FOUR_STATE_BAD := tests/cases/four_state_no_reset.patch
SIMULATE := bash tools/simulate.sh

.PHONY: four-state four-state-bad-input

four-state:
	$(SIMULATE) build/four_state/check.log mrg_engine_four_state_tb "FOUR-STATE PASS" \
	  sim/*.sv $(call design_files,mrg_engine) $(FOUR_STATE_BENCH)

four-state-bad-input:
	rm -rf build/four_state/bad
	mkdir -p build/four_state/bad
	cp -r rtl build/four_state/bad/
	patch -s -p1 -d build/four_state/bad < $(FOUR_STATE_BAD)
	! $(SIMULATE) build/four_state/bad/check.log mrg_engine_four_state_tb "FOUR-STATE PASS" \
	  sim/*.sv $(addprefix build/four_state/bad/,$(call design_files,mrg_engine)) $(FOUR_STATE_BENCH)
	grep -q "unknown after reset: csr_ack" build/four_state/bad/check.log

# The workload at another FAN_IN, on a copy of the RTL whose package is changed and case files written for that
# run count. At FAN_IN = 7 the bench fails on the rate, which the plan states as a miss (section Choice of FAN_IN).
TRIAL_FAN_IN ?= 7
TRIAL_DIR = build/fan_in_$(TRIAL_FAN_IN)

.PHONY: workload-trial

workload-trial:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	cp -r rtl $(TRIAL_DIR)/
	sed -i 's/localparam int FAN_IN = 8;/localparam int FAN_IN = $(TRIAL_FAN_IN);/' $(TRIAL_DIR)/rtl/mrg_pkg.sv
	grep -q "localparam int FAN_IN = $(TRIAL_FAN_IN);" $(TRIAL_DIR)/rtl/mrg_pkg.sv
	python3 model/gen_cases.py --fan-in $(TRIAL_FAN_IN) --cases $(TRIAL_DIR)/cases > $(TRIAL_DIR)/cases.log
	$(SIMULATE) $(TRIAL_DIR)/workload.log mrg_engine_tb "BENCH PASS" sim/*.sv \
	  $(addprefix $(TRIAL_DIR)/,$(call design_files,mrg_engine)) tb/mrg_engine_tb.sv +test=workload \
	  +cases=$(TRIAL_DIR)/cases; status=$$?; grep -E "^(FIGURE|workload: round)" $(TRIAL_DIR)/workload.log; exit $$status

# Every scan chain of each level's final netlist is shifted through in shift mode, the top with its partitions'
# netlists. Each chain's output must match its input after the length in its chains file, and each flop must hold
# its bit in the file's order. The kept generator exchanges the scan inputs of two flops of the lane's chain 1 in
# the netlist, and two neighbours of chain 2 in the chains file, and the check must refuse each copy for its fault.
SCAN_LEVELS ?= $(LEVELS)
SCAN_WORK ?= build/scansim/run
SCAN_TIME_LIMIT ?= 1800
SCAN_BAD := tests/cases/scan_shift_swap.py
scan_netlist = $(or $(SCAN_NETLIST_$(1)),build/$(1)/$(1).v)
scan_chains = $(or $(SCAN_CHAINS_$(1)),build/$(1)/scan_chains.txt)
scan_partitions_mrg_engine = $(call scan_netlist,mrg_lane) $(call scan_netlist,mrg_split)
scan_partition_chains_mrg_engine = mrg_lane=$(call scan_chains,mrg_lane) mrg_split=$(call scan_chains,mrg_split)
scan_reg_clk_chain_mrg_engine := 7
scan_inputs = PLATFORM_DIR=$(PLATFORM_DIR) SIMULATE="$(SIMULATE)" MACRO_MODELS="$(wildcard sim/*.sv)" \
  TIME_LIMIT=$(SCAN_TIME_LIMIT) REG_CLK_CHAIN=$(or $(scan_reg_clk_chain_$(1)),-1) \
  PARTITION_CHAINS="$(scan_partition_chains_$(1))"
scan_lane_passes = test $$(grep -c "^PASS chain" $(1)) -eq $$(($$(grep -c "^chain " $(call scan_chains,mrg_lane)) - 1))

.PHONY: scan-shift scan-shift-bad-input

scan-shift:
	@status=0; \
	$(foreach level,$(SCAN_LEVELS),$(call scan_inputs,$(level)) \
	  bash checks/scan_shift.sh $(level) $(SCAN_WORK)/$(level) $(call scan_chains,$(level)) \
	  $(call scan_netlist,$(level)) $(scan_partitions_$(level)) || status=1;) \
	exit $$status

scan-shift-bad-input:
	rm -rf $(SCAN_WORK)/bad
	python3 $(SCAN_BAD) $(call scan_netlist,mrg_lane) $(call scan_chains,mrg_lane) $(SCAN_WORK)/bad
	! $(call scan_inputs,mrg_lane) bash checks/scan_shift.sh mrg_lane $(SCAN_WORK)/bad/netlist_run \
	  $(call scan_chains,mrg_lane) $(SCAN_WORK)/bad/netlist.v > $(SCAN_WORK)/bad/netlist.log 2>&1
	grep -E "^(FAIL|scan-shift)" $(SCAN_WORK)/bad/netlist.log
	grep -q "^FAIL chain 1 .*measured length" $(SCAN_WORK)/bad/netlist.log
	$(call scan_lane_passes,$(SCAN_WORK)/bad/netlist.log)
	! $(call scan_inputs,mrg_lane) bash checks/scan_shift.sh mrg_lane $(SCAN_WORK)/bad/chains_run \
	  $(SCAN_WORK)/bad/chains.txt $(call scan_netlist,mrg_lane) > $(SCAN_WORK)/bad/chains.log 2>&1
	grep -E "^(FAIL|scan-shift)" $(SCAN_WORK)/bad/chains.log
	grep -q "^FAIL chain 2 .*out of the file's order, the first at 10 " $(SCAN_WORK)/bad/chains.log
	$(call scan_lane_passes,$(SCAN_WORK)/bad/chains.log)

# CLOCK LATENCY
# The top's clock paths stage by stage at each corner, on the routed top and its partitions' views, and the far
# lanes' boundary flat at the fast corner, whose landing shift the top's fast session reads. The reports hold the
# tables of the clock latency record and no limit. A session fails only when its inputs or the tree are missing.
LATENCY_REPORTS ?= $(CHECK_REPORTS)
LATENCY_ODB ?= build/mrg_engine/14_final.odb
LATENCY_SPEF ?= build/mrg_engine/mrg_engine.spef
latency_inputs = PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(LATENCY_ODB) SPEF=$(LATENCY_SPEF) VIEWS=build/mrg_engine/views \
  SDC_func=constraints/mrg_engine_func.sdc BOUNDARY_REPORT=$(LATENCY_REPORTS)/clock_latency_flat_fast.txt

.PHONY: clock-latency

clock-latency:
	@mkdir -p $(LATENCY_REPORTS)
	@status=0; \
	SCOPE=flat CORNER=fast SDC_func=constraints/mrg_engine_func.sdc $(timing_inputs) \
	  $(PNR_RUN) checks/clock_latency.tcl > $(LATENCY_REPORTS)/clock_latency_flat_fast.txt 2>&1 || status=1; \
	for corner in slow fast; do \
	  SCOPE=top CORNER=$$corner $(latency_inputs) \
	    $(PNR_RUN) checks/clock_latency.tcl > $(LATENCY_REPORTS)/clock_latency_top_$$corner.txt 2>&1 || status=1; \
	done; \
	for report in $(LATENCY_REPORTS)/clock_latency_*.txt; do \
	  grep -E "^(FAIL|clock latency of .*: done)" $$report || tail -3 $$report; \
	done; \
	exit $$status

# STEPPING B0
# B0 is an ECO on a level's routed A0 database, built in build/LEVEL/b0/ from A0's checkpoint, which make
# rebuilds from A0's own scripts and constraints. Its rounds repair max transition at the slow corner, hold
# at the fast corner, setup at the slow corner, hold again, and max transition again on the routed result,
# each corner in a session of its own. The final stage fails where more than B0_CHANGE_LIMIT percent of A0's
# placed cells changed, or where the last round left router violations.
B0_CHANGE_LIMIT ?= 4
b0_dir = build/$(1)/b0

# Level, then script, then log name, then any further settings of the stage.
define run_b0
	@mkdir -p $(call b0_dir,$(1))/logs
	$(4) LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=eco/constraints/$(1)_b0_func.sdc ECO_DIR=$(call b0_dir,$(1)) \
	  OPENROAD=$(OPENROAD) THREADS=$(THREADS) HOLD_REPAIR=$(PNR_HOLD_REPAIR) \
	  $(PNR_RUN) -log $(call b0_dir,$(1))/logs/$(3).log eco/$(2).tcl > /dev/null 2>&1 \
	  || (grep -E "ERROR|Error|^FAIL" $(call b0_dir,$(1))/logs/$(3).log | tail -5; exit 1)
	@grep -E "^(setup|hold) |^(PASS|FAIL) (changed|router)" $(call b0_dir,$(1))/logs/$(3).log || true
endef

# The rounds in order, each a name and the corner it repairs at. The top also misses hold at the slow
# corner, on a read port's ready input at 10 ps (engine-b0-04), which the other rounds never repair, and its
# last slew round rebuffers nets after the last fast hold round: it takes a hold round at the slow corner
# after the first fast one, and a last fast one.
B0_ROUNDS := slew:slow hold:fast setup:slow hold_again:fast slew_again:slow
B0_ROUNDS_$(TOP) := slew:slow hold:fast hold_slow:slow setup:slow hold_again:fast slew_again:slow hold_last:fast
b0_rounds = $(or $(B0_ROUNDS_$(1)),$(B0_ROUNDS))

define newline


endef

# Level, then the round's name and corner; the first round starts from A0's routed database.
run_b0_round = $(call run_b0,$(1),b0,$(firstword $(subst :, ,$(2))),CORNER=$(lastword $(subst :, ,$(2))) \
  ROUND=$(firstword $(subst :, ,$(2))) \
  START=$(if $(filter $(2),$(firstword $(call b0_rounds,$(1)))),build/$(1)/14_final,$(call b0_dir,$(1))/eco))

build/%/b0/14_final.odb: build/%/14_final.odb eco/b0.tcl eco/b0_final.tcl eco/b0_common.tcl eco/b0_router.tcl \
  eco/constraints/%_b0_func.sdc $$(call flow_sdc,$$*) $(FLOW_SETUP) $(PNR_HOLD_REPAIR)
	$(foreach round,$(call b0_rounds,$*),$(call run_b0_round,$*,$(round))$(newline))
	$(call run_b0,$*,b0_final,14_final,CHANGE_LIMIT=$(B0_CHANGE_LIMIT))

define b0_layout
$(call b0_dir,$(1))/$(1).def: $(call b0_dir,$(1))/14_final.odb
	cp $(call b0_dir,$(1))/14_final.def $$@

$(call b0_dir,$(1))/14_final.def $(call b0_dir,$(1))/$(1).v $(call b0_dir,$(1))/$(1).spef: $(call b0_dir,$(1))/14_final.odb ;

# The top's GDS merge runs in its B0 folder, so that it takes the partitions' copies there.
$(call b0_dir,$(1))/$(1).gds: $(call b0_dir,$(1))/14_final.odb flow/stream_out.py
	cd $(call b0_dir,$(1)) && $(KLAYOUT) -zz -r $(CURDIR)/flow/stream_out.py -rd def_file=14_final.def -rd gds_file=$(1).gds \
	  -rd top=$(1) -rd platform=$(abspath $(PLATFORM_DIR)) $(if $(filter $(TOP),$(1)),-rd blocks="$(PARTITIONS)") \
	  > logs/gds.log 2>&1 || (tail -5 logs/gds.log; exit 1)

# Macros, taps, pins, the outline and the supply wires, which the sign-off's frozen check does not name.
$(call b0_dir,$(1))/reports/frozen.txt: build/$(1)/14_final.def $(call b0_dir,$(1))/$(1).def eco/check_frozen.py
	python3 eco/check_frozen.py --level $(1) build/$(1)/14_final.def $(call b0_dir,$(1))/$(1).def > $$@.new 2>&1; \
	  status=$$$$?; cat $$@.new; [ $$$$status = 0 ] && mv $$@.new $$@
endef
$(foreach level,$(PARTITIONS) $(TOP),$(eval $(call b0_layout,$(level))))

# PARTITION VIEWS OF B0
# Made as A0's are, by flow/abstract.tcl from the B0 database and constraints, one corner to a session:
# the hand-off's rules below (handoff_views) write them beside the B0 database.

# The top's B0 is built on copies of the partitions' B0 views, taken in one step, as A0's top is. The copies
# stand as build/NAME/ in the top's B0 folder, where its GDS merge finds them.
B0_VIEWS_mrg_lane ?= $(call b0_dir,mrg_lane)
B0_VIEWS_mrg_split ?= $(call b0_dir,mrg_split)
B0_TOP_VIEWS := $(call b0_dir,$(TOP))/build
b0_view_files = $(addprefix $(B0_VIEWS_$(1))/,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).gds)

$(B0_TOP_VIEWS)/views.sha256: $(foreach partition,$(PARTITIONS),$(call b0_view_files,$(partition)))
	rm -rf $(B0_TOP_VIEWS)
	$(foreach partition,$(PARTITIONS),mkdir -p $(B0_TOP_VIEWS)/$(partition) && \
	  cp $(call b0_view_files,$(partition)) $(B0_TOP_VIEWS)/$(partition)/ &&) true
	cd $(B0_TOP_VIEWS) && sha256sum */* > views.sha256.new && mv views.sha256.new views.sha256

build/$(TOP)/b0/14_final.odb: $(B0_TOP_VIEWS)/views.sha256

.PHONY: $(addprefix eco-,$(PARTITIONS) $(TOP)) $(addprefix signoff-b0-,$(PARTITIONS) $(TOP)) eco-check-bad-input

$(addprefix eco-,$(PARTITIONS) $(TOP)): eco-%: $$(addprefix build/$$*/b0/$$*,.def .gds .v .spef) build/$$*/b0/reports/frozen.txt ;

# B0's limits on A0's routed database and on B0's, in every mode at both corners, one to a session.
.PHONY: $(addprefix b0-timing-,$(PARTITIONS) $(TOP))
$(addprefix b0-timing-,$(PARTITIONS) $(TOP)): b0-timing-%: build/%/b0/14_final.odb
	@status=0; \
	for label in a0 b0; do \
	  database=$$([ $$label = a0 ] && echo build/$* || echo $(call b0_dir,$*)); \
	  for mode in func shift capture; do \
	    for corner in slow fast; do \
	      log=$(call b0_dir,$*)/logs/timing_$${label}_$${mode}_$$corner.log; \
	      env LABEL=$$label MODE=$$mode CORNER=$$corner DATABASE=$$database/14_final.odb SPEF=$$database/$*.spef \
	        LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) ECO_DIR=$(call b0_dir,$*) $(PNR_RUN) -log $$log eco/b0_timing.tcl \
	        > /dev/null 2>&1 && grep -q "^clock transition" $$log || { echo "FAIL $$log"; status=1; }; \
	      grep -E "^(setup|hold|worst|data transition|clock transition) " $$log; \
	    done; \
	  done; \
	done; \
	exit $$status

# B0 is proved equal to A0's routed netlist. A B0 verdict is a file that stands until B0's layout, netlist or
# constraints change, so that a B0 sign-off started by hand is not run again by make signoff.
$(SIGNOFF_LOGS)/%_b0.status: $$(addprefix build/$$*/b0/$$*,.def .gds .v .spef) build/%/b0/reports/frozen.txt build/%/$$*.v \
  signoff/%_b0.toml $$(wildcard eco/constraints/$$*_b0_*.sdc)
	@$(call signoff_verdict,$*_b0)

# The top's B0 run reads the partitions' B0 reports.
$(SIGNOFF_LOGS)/$(TOP)_b0.status: $(foreach partition,$(PARTITIONS),$(SIGNOFF_LOGS)/$(partition)_b0.status)

$(addprefix signoff-b0-,$(PARTITIONS) $(TOP)): signoff-b0-%: $(SIGNOFF_LOGS)/%_b0.status
	@grep -E "^SIGNOFF" $(SIGNOFF_LOGS)/$*_b0.log || tail -3 $(SIGNOFF_LOGS)/$*_b0.log

# B0's runs, started beside A0's sign-off. A B0 stage that fails does not stop A0's checks: signoff-b0 counts it.
.PHONY: signoff-b0-runs
# B0's layouts are built beside A0's top sign-off; B0's sign-off runs follow it, so that A0's verdicts come first.
.PHONY: signoff-b0-layouts
signoff-b0-layouts: $(addprefix route-,$(LEVELS))
	@$(MAKE) -k --no-print-directory $(addprefix eco-,$(B0_SIGNOFF_LEVELS)) || true

signoff-b0-runs: signoff-b0-layouts $(addprefix signoff-,$(LEVELS))
	@$(MAKE) -k --no-print-directory $(B0_SIGNOFF_LEVELS:%=$(SIGNOFF_LOGS)/%_b0.status) || true

# Each level of B0_SIGNOFF_LEVELS is signed off, and its B0 layout is held to A0's by the frozen check and to the
# plan by the floorplan and scan check; the own checks then run on B0's hierarchy. A B0 stage that fails fails
# its level, whatever verdict an earlier run left.
B0_SIGNOFF_LEVELS ?= $(LEVELS)

.PHONY: signoff-b0

signoff-b0:
	@status=0; \
	$(MAKE) -k --no-print-directory $(addprefix signoff-b0-,$(B0_SIGNOFF_LEVELS)) || status=1; \
	for level in $(B0_SIGNOFF_LEVELS); do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$${level}_b0.status 2>/dev/null)" = 0 ] || status=1; \
	  grep -E "^frozen" build/$$level/b0/reports/frozen.txt || status=1; \
	  $(MAKE) --no-print-directory check LEVEL=$$level CHECK_DEF=build/$$level/b0/$$level.def \
	    CHECK_REPORT=build/$$level/b0/reports/floorplan_check.txt || status=1; \
	done; \
	$(MAKE) --no-print-directory checks-b0 || status=1; \
	exit $$status

# The own checks on B0: flat timing across B0's hierarchy, clock skew and the areas, on every level's B0
# layout, routed netlist and extraction, with B0's constraints, into the B0 top's own folder.
b0_check_inputs = CHECK_REPORTS=$(call b0_dir,$(TOP))/checks CHECK_SDC_DIR=eco/constraints CHECK_SDC_TAG=_b0 \
  $(foreach level,$(LEVELS),FINAL_DEF_$(level)=$(call b0_dir,$(level))/$(level).def \
    FINAL_NETLIST_$(level)=$(call b0_dir,$(level))/$(level).v \
    $(foreach corner,$(CHECK_CORNERS),FINAL_SPEF_$(level)_$(corner)=$(call b0_dir,$(level))/$(level).spef)) \
  $(foreach partition,$(PARTITIONS),FINAL_LEF_$(partition)=$(call b0_dir,$(partition))/$(partition).lef)

.PHONY: checks-b0
checks-b0: $(foreach level,$(LEVELS),$(addprefix $(call b0_dir,$(level))/$(level),.def .v .spef)) \
  $(foreach partition,$(PARTITIONS),$(call b0_dir,$(partition))/$(partition).lef)
	@$(MAKE) --no-print-directory checks $(b0_check_inputs)

# The kept bad B0 layouts must each be refused for the fault that they hold.
ECO_BAD := tests/cases/b0_frozen
eco-check-bad-input:
	mkdir -p build/checks
	python3 eco/check_frozen.py --level small $(ECO_BAD)/a0.def $(ECO_BAD)/b0_good.def > build/checks/b0_good.txt 2>&1
	grep -E "^frozen" build/checks/b0_good.txt
	! python3 eco/check_frozen.py --level small $(ECO_BAD)/a0.def $(ECO_BAD)/b0_faults.def > build/checks/b0_faults.txt 2>&1
	grep -E "^(FAIL|frozen)" build/checks/b0_faults.txt
	grep -q "^FAIL outline: " build/checks/b0_faults.txt
	grep -q "^FAIL fixed_instances: moved or changed u_sram; in place but no longer fixed TAP_TAPCELL_ROW_0_1$$" \
	  build/checks/b0_faults.txt
	grep -q "^FAIL pins: changed data_in\[0\]" build/checks/b0_faults.txt
	grep -q "^FAIL supply_wires: VDD lost 1 and gained 1 pieces of wiring" build/checks/b0_faults.txt
	grep -q "^frozen check of small: 4 failed" build/checks/b0_faults.txt
	! python3 eco/check_frozen.py --level small $(ECO_BAD)/a0_placed_taps.def $(ECO_BAD)/b0_tap_moved.def \
	  > build/checks/b0_tap_moved.txt 2>&1
	grep -E "^(FAIL|frozen)" build/checks/b0_tap_moved.txt
	grep -q "^FAIL taps: moved or changed TAP_TAPCELL_ROW_0_1$$" build/checks/b0_tap_moved.txt
	grep -q "^frozen check of small: 1 failed" build/checks/b0_tap_moved.txt
	! tclsh eco/b0_router.tcl tests/cases/b0_router > build/checks/b0_router.txt 2>&1
	cat build/checks/b0_router.txt
	grep -q "^FAIL router_violations: 2 in tests/cases/b0_router/hold_again_drc.rpt$$" build/checks/b0_router.txt

# HAND-OFF
# Every view of every level and revision is copied into build/handoff/REVISION/LEVEL/, A0's from build/LEVEL/
# and B0's from build/LEVEL/b0/, through the same rules. The views that the flow does not write, the top's LEF
# and Liberty and every B0 LEF and Liberty, are written from the level's routed database beside it.
HANDOFF := build/handoff
HANDOFF_LEVELS ?= $(LEVELS)
HANDOFF_REVISIONS ?= a0 b0
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture

# The memories have a typical view only, which the flow reads at every corner.
HANDOFF_ESTIMATES := slow fast

handoff_source = build/$(1)$(if $(filter b0,$(2)),/b0)
handoff_sdc = $(if $(filter b0,$(2)),eco/constraints/$(1)_b0_$(3).sdc,constraints/$(1)_$(3).sdc)
handoff_files = $(addprefix $(HANDOFF)/$(2)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

# A0's top is timed on the frozen partition views that it was built on, B0's on the partitions' B0 views.
handoff_partitions = $(if $(filter $(TOP),$(1)),$(PARTITIONS))
handoff_partition_dir = $(if $(filter b0,$(2)),build/$(1)/b0,$(TOP_VIEWS)/$(1))

# Level, then its folder, then the log name, then any further settings.
define handoff_abstract
	@mkdir -p $(2)/logs
	$(4) LEVEL=$(1) VIEW_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) -log $(2)/logs/$(3).log flow/abstract.tcl > /dev/null 2>&1 \
	  || (grep -E "ERROR|Error" $(2)/logs/$(3).log | tail -5; exit 1)
endef

# Level, then revision.
define handoff_views
$(call handoff_source,$(1),$(2))/$(1).lef: $(call handoff_source,$(1),$(2))/14_final.odb flow/abstract.tcl $(FLOW_SETUP)
	$$(call handoff_abstract,$(1),$(call handoff_source,$(1),$(2)),abstract_lef)

$(call handoff_source,$(1),$(2))/$(1)_%.lib: $(call handoff_source,$(1),$(2))/14_final.odb \
  $(call handoff_source,$(1),$(2))/$(1).spef flow/abstract.tcl $(FLOW_SETUP) \
  $(call handoff_sdc,$(1),$(2),func) $(wildcard constraints/$(1)_*.sdc) \
  $(foreach partition,$(call handoff_partitions,$(1)),$(call handoff_partition_dir,$(partition),$(2))/$(partition)_%.lib)
	$$(call handoff_abstract,$(1),$(call handoff_source,$(1),$(2)),abstract_$$*,CORNER=$$* \
	  SDC=$(call handoff_sdc,$(1),$(2),func) \
	  PARTITION_VIEW_DIRS="$(foreach partition,$(call handoff_partitions,$(1)),$(partition) $(call handoff_partition_dir,$(partition),$(2)))")
endef
$(eval $(call handoff_views,$(TOP),a0))
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level),b0)))
.NOTINTERMEDIATE: $(foreach revision,a0 b0,$(foreach level,$(LEVELS), \
  $(addprefix $(call handoff_source,$(level),$(revision))/$(level),.lef $(HANDOFF_CORNERS:%=_%.lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(revision),$(mode)))))

# The SDC files are copied with the files that they source written in, so that each reads on its own.
define handoff_copies
$(filter-out %.sdc,$(call handoff_files,$(1),$(2))): $(HANDOFF)/$(2)/$(1)/%: $(call handoff_source,$(1),$(2))/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(filter %.sdc,$(call handoff_files,$(1),$(2))): $(HANDOFF)/$(2)/$(1)/$(1)_%.sdc: $(call handoff_sdc,$(1),$(2),%) \
  $(wildcard constraints/$(1)_*.sdc) flow/handoff_sdc.py
	@mkdir -p $$(@D)
	python3 flow/handoff_sdc.py $$< $$@
endef
$(foreach revision,a0 b0,$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level),$(revision)))))

.PHONY: handoff handoff-views handoff-bad-input picture

# A0's top must still stand on the partitions' current views, or its views and theirs would not match.
handoff-views: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level),$(revision)))) \
  $(if $(filter a0,$(HANDOFF_REVISIONS)),views-current)

# Every view that can be built is, and the manifest then fails on any that is missing.
handoff:
	@status=0; \
	$(MAKE) --no-print-directory -k handoff-views || status=1; \
	python3 flow/handoff_manifest.py --handoff $(HANDOFF) --levels $(HANDOFF_LEVELS) --revisions $(HANDOFF_REVISIONS) \
	  --estimate-corners $(HANDOFF_ESTIMATES) || status=1; \
	exit $$status

# The kept generator writes a small hand-off in two copies. The good copy must pass, with the top's slow Liberty
# marked as an estimate, and the faulty copy, with one view left out and one left empty, must be refused for both.
HANDOFF_BAD := build/checks/handoff
handoff_bad_manifest = python3 flow/handoff_manifest.py --handoff $(HANDOFF_BAD)/$(1)/handoff --build $(HANDOFF_BAD)/$(1)/build \
  --levels mrg_lane mrg_engine --revisions a0 b0 --estimate-corners $(HANDOFF_ESTIMATES) > $(HANDOFF_BAD)/$(1).txt 2>&1
handoff-bad-input:
	rm -rf $(HANDOFF_BAD)
	python3 tests/cases/handoff_missing.py $(HANDOFF_BAD)
	$(call handoff_bad_manifest,good)
	grep -E "^hand-off" $(HANDOFF_BAD)/good.txt
	grep -q "^b0/mrg_engine/mrg_engine_slow.lib .* estimate" $(HANDOFF_BAD)/good/handoff/MANIFEST.rst
	! $(call handoff_bad_manifest,faulty)
	grep -E "^(FAIL|hand-off)" $(HANDOFF_BAD)/faulty.txt
	grep -q "^FAIL missing: b0/mrg_engine/mrg_engine_fast.lib$$" $(HANDOFF_BAD)/faulty.txt
	grep -q "^FAIL missing: a0/mrg_lane/mrg_lane_shift.sdc$$" $(HANDOFF_BAD)/faulty.txt
	grep -q "^hand-off of mrg_lane mrg_engine (a0 b0): 38 views, 2 missing" $(HANDOFF_BAD)/faulty.txt

checks-bad-input: handoff-bad-input

# PICTURE
# The top with its partitions' layouts merged in, for the README.
doc/images/$(TOP)_layout.png: build/$(TOP)/$(TOP).gds flow/layout_picture.py
	$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds_file=$< -rd image=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd partitions="$(PARTITIONS)" > build/$(TOP)/logs/layout_picture.log 2>&1 \
	  || (tail -5 build/$(TOP)/logs/layout_picture.log; exit 1)

picture: doc/images/$(TOP)_layout.png
