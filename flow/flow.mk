# PHYSICAL STAGES
# Every stage of a level reads the checkpoint of the stage before and writes its own under build/LEVEL/.

# The including Makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
ifndef PNR_RUN
include tools/tools.mk
endif

PARTITIONS := mrg_lane mrg_split
FLOW_SETUP := flow/common.tcl flow/settings.tcl
flow_sdc = constraints/$(1)_func.sdc $(wildcard constraints/$(1)_ports.sdc)
flow_netlist = $(or $(NETLIST_$(1)),build/$(1)/1_synth.v)

# Stage script, then log name, then any further settings of the stage, then another runner.
# The drop checks run in OpenROAD, whose grid analysis sign-off uses.
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(4) LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/$(1)_func.sdc NETLIST=$(call flow_netlist,$(1)) \
	  OPENROAD=$(OPENROAD) THREADS=$(THREADS) \
	  $(or $(5),$(PNR_RUN)) -log build/$(1)/logs/$(3).log flow/$(2).tcl > /dev/null 2>&1 \
	  || (grep -E "ERROR|Error" build/$(1)/logs/$(3).log | tail -5; exit 1)
	@grep -E "^(setup|hold) |^Design area" build/$(1)/logs/$(3).log || true
endef

STAGES := 2_floorplan 3_scan 4_pins 5_taps 6_pdn 7_gpl 8_dpl 9_repair
.NOTINTERMEDIATE: $(foreach stage,$(STAGES),build/%/$(stage).odb) build/%/reports/placed.png
.SECONDEXPANSION:

build/%/2_floorplan.odb: $$(call flow_netlist,$$*) flow/floorplan.tcl $(FLOW_SETUP) $$(call flow_sdc,$$*)
	$(call run_stage,$*,floorplan,2_floorplan)

build/%/3_scan.odb: build/%/2_floorplan.odb flow/scan.tcl $(FLOW_SETUP)
	$(call run_stage,$*,scan,3_scan)

build/%/4_pins.odb: build/%/3_scan.odb flow/pins.tcl $(FLOW_SETUP)
	$(call run_stage,$*,pins,4_pins)

build/%/5_taps.odb: build/%/4_pins.odb flow/taps.tcl $(FLOW_SETUP)
	$(call run_stage,$*,taps,5_taps)

build/%/6_pdn.odb: build/%/5_taps.odb flow/pdn.tcl $(FLOW_SETUP)
	$(call run_stage,$*,pdn,6_pdn)

build/%/7_gpl.odb: build/%/6_pdn.odb flow/global_place.tcl $(FLOW_SETUP) $$(call flow_sdc,$$*)
	$(call run_stage,$*,global_place,7_gpl)

build/%/8_dpl.odb: build/%/7_gpl.odb flow/detail_place.tcl $(FLOW_SETUP)
	$(call run_stage,$*,detail_place,8_dpl)

build/%/9_repair.odb: build/%/8_dpl.odb flow/repair.tcl $(FLOW_SETUP) $$(call flow_sdc,$$*)
	$(call run_stage,$*,repair,9_repair)

build/%/7_gpl.def: build/%/7_gpl.odb ;
build/%/9_repair.def: build/%/9_repair.odb ;

# ROUTING STAGES
# The partitions go on from placement to a routed database.
ROUTE_STAGES := 10_stitch 11_cts 12_grt 13_drt 14_final
partition_stage = $(PARTITIONS:%=build/%/$(1).odb)
.NOTINTERMEDIATE: $(foreach stage,$(ROUTE_STAGES),$(call partition_stage,$(stage)))

$(call partition_stage,10_stitch): build/%/10_stitch.odb: build/%/9_repair.odb flow/stitch.tcl $(FLOW_SETUP)
	$(call run_stage,$*,stitch,10_stitch)

$(call partition_stage,11_cts): build/%/11_cts.odb: build/%/10_stitch.odb flow/cts.tcl $(FLOW_SETUP) $$(call flow_sdc,$$*)
	$(call run_stage,$*,cts,11_cts)

$(call partition_stage,12_grt): build/%/12_grt.odb: build/%/11_cts.odb flow/global_route.tcl $(FLOW_SETUP)
	$(call run_stage,$*,global_route,12_grt)

$(call partition_stage,13_drt): build/%/13_drt.odb: build/%/12_grt.odb flow/detail_route.tcl $(FLOW_SETUP)
	$(call run_stage,$*,detail_route,13_drt)

$(call partition_stage,14_final): build/%/14_final.odb: build/%/13_drt.odb flow/final.tcl $(FLOW_SETUP)
	$(call run_stage,$*,final,14_final)

# The level's DEF is its last stage, the routed database.
define partition_layout
build/$(1)/$(1).def: build/$(1)/14_final.odb
	cp build/$(1)/14_final.def $$@

build/$(1)/14_final.def build/$(1)/$(1).v build/$(1)/$(1).spef: build/$(1)/14_final.odb ;
build/$(1)/scan_chains.txt: build/$(1)/10_stitch.odb ;

build/$(1)/$(1).gds: build/$(1)/14_final.odb flow/stream_out.py
	$(KLAYOUT) -zz -r flow/stream_out.py -rd def_file=build/$(1)/14_final.def -rd gds_file=$$@ -rd top=$(1) \
	  -rd platform=$(PLATFORM_DIR) > build/$(1)/logs/gds.log 2>&1 || (tail -5 build/$(1)/logs/gds.log; exit 1)

build/$(1)/reports/ir.rpt: build/$(1)/14_final.odb flow/power.tcl $(FLOW_SETUP)
	$$(call run_stage,$(1),power,ir,,$$(OPENROAD_RUN))
	@grep -E "^(PASS|FAIL) ir_drop" $$@
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_layout,$(partition))))

# TOP ROUTING STAGES
# The top's chains run through the partitions' segments, and its clock tree feeds their clock pins.
TOP := mrg_engine
.NOTINTERMEDIATE: $(foreach stage,$(ROUTE_STAGES),build/$(TOP)/$(stage).odb)

build/$(TOP)/10_stitch.odb: build/$(TOP)/9_repair.odb flow/top_stitch.tcl $(FLOW_SETUP)
	$(call run_stage,$(TOP),top_stitch,10_stitch)

build/$(TOP)/11_cts.odb: build/$(TOP)/10_stitch.odb flow/top_cts.tcl flow/top_clock.tcl $(FLOW_SETUP) $(call flow_sdc,$(TOP))
	$(call run_stage,$(TOP),top_cts,11_cts)

build/$(TOP)/12_grt.odb: build/$(TOP)/11_cts.odb flow/top_global_route.tcl $(PNR_HOLD_REPAIR) $(FLOW_SETUP)
	$(call run_stage,$(TOP),top_global_route,12_grt,HOLD_REPAIR=$(PNR_HOLD_REPAIR))

# ECO rounds on the extracted wires follow the detailed route and save the same checkpoint: the clock
# balance and slew, then hold at the fast corner and setup at the slow one, twice, and hold once more,
# each corner in a session of its own, a trim of pad buffers on ends that miss setup, and last the
# router's violations that those rounds left.
build/$(TOP)/13_drt.odb: build/$(TOP)/12_grt.odb flow/top_detail_route.tcl flow/top_eco.tcl flow/top_close.tcl \
  flow/top_clean.tcl flow/top_clock.tcl flow/top_round.tcl flow/top_trim.tcl $(FLOW_SETUP)
	$(call run_stage,$(TOP),top_detail_route,13_drt)
	$(call run_stage,$(TOP),top_eco,13_eco)
	$(call run_stage,$(TOP),top_close,13_close_hold,CORNER=fast ROUND=13_close_hold)
	$(call run_stage,$(TOP),top_close,13_close_setup,CORNER=slow ROUND=13_close_setup)
	$(call run_stage,$(TOP),top_close,13_close_last,CORNER=fast ROUND=13_close_last)
	$(call run_stage,$(TOP),top_close,13_close_setup_again,CORNER=slow ROUND=13_close_setup_again)
	$(call run_stage,$(TOP),top_close,13_close_final,CORNER=fast ROUND=13_close_final)
	$(call run_stage,$(TOP),top_trim,13_trim,ROUND=13_trim)
	$(call run_stage,$(TOP),top_clean,13_clean,LAST_ROUND=13_trim)

build/$(TOP)/14_final.odb: build/$(TOP)/13_drt.odb flow/final.tcl $(FLOW_SETUP)
	$(call run_stage,$(TOP),final,14_final)

build/$(TOP)/$(TOP).def: build/$(TOP)/14_final.odb
	cp build/$(TOP)/14_final.def $@

build/$(TOP)/14_final.def build/$(TOP)/$(TOP).v build/$(TOP)/$(TOP).spef: build/$(TOP)/14_final.odb ;
build/$(TOP)/scan_chains.txt: build/$(TOP)/10_stitch.odb ;

# The partitions' own GDS are merged in.
build/$(TOP)/$(TOP).gds: build/$(TOP)/14_final.odb flow/stream_out.py $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition).gds)
	$(views_current)
	$(KLAYOUT) -zz -r flow/stream_out.py -rd def_file=build/$(TOP)/14_final.def -rd gds_file=$@ -rd top=$(TOP) \
	  -rd platform=$(PLATFORM_DIR) -rd blocks="$(PARTITIONS)" > build/$(TOP)/logs/gds.log 2>&1 \
	  || (tail -5 build/$(TOP)/logs/gds.log; exit 1)

build/$(TOP)/reports/ir.rpt: build/$(TOP)/14_final.odb flow/top_power.tcl $(FLOW_SETUP)
	$(call run_stage,$(TOP),top_power,ir,,$(OPENROAD_RUN))
	@grep -E "^(PASS|FAIL) ir_drop" $@

# Sign-off feeds the grid at the same points.
signoff/$(TOP)_feed.toml: build/$(TOP)/reports/ir.rpt
	cp build/$(TOP)/feed.toml $@

# PICTURES
build/%/reports/placed.png: build/%/9_repair.def flow/image.tcl
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(CURDIR)/$@ IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash flow/image.tcl > build/$*/logs/placed_image.log 2>&1

build/%/reports/routed.png: build/%/14_final.def flow/image.tcl
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(CURDIR)/$@ IMAGE_WIDTH=1600 ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash flow/image.tcl > build/$*/logs/routed_image.log 2>&1

# The documents take the pictures scaled down.
doc/images/%_placed.png: build/%/reports/placed.png
	@mkdir -p doc/images
	convert $< -resize $(if $(filter mrg_engine,$*),1200,600)x -colors 64 $@

doc/images/%_routed.png: build/%/reports/routed.png
	@mkdir -p doc/images
	convert $< -resize $(if $(filter mrg_engine,$*),1200,600)x -colors 64 $@

# PARTITION VIEWS
# A LEF abstract, and a timing view per corner, each corner in a session of its own so that the
# fast view keeps its own clock-to-output delays. They come from the routed database alone.
define partition_views
build/$(1)/$(1).lef: build/$(1)/14_final.odb flow/abstract.tcl $(FLOW_SETUP)
	$$(call run_stage,$(1),abstract,abstract_lef)

build/$(1)/$(1)_%.lib: build/$(1)/14_final.odb flow/abstract.tcl $(FLOW_SETUP) $$$$(call flow_sdc,$(1))
	@mkdir -p build/$(1)/logs
	CORNER=$$* LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/$(1)_func.sdc \
	  $$(PNR_RUN) -log build/$(1)/logs/abstract_$$*.log flow/abstract.tcl > /dev/null 2>&1 \
	  || (grep -E "ERROR|Error" build/$(1)/logs/abstract_$$*.log | tail -5; exit 1)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# FROZEN VIEWS OF THE TOP
# The top is built on copies of the partitions' final views and layouts, taken in one step once all
# exist. A partition rebuilt later changes its own files and not these: make then takes the top again
# from its floorplan, and until it has, the top's GDS merge refuses the newer partition layout.
TOP_VIEWS := build/$(TOP)/views
view_files = $(addprefix build/$(1)/,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).gds \
  scan_chains.txt reports/ir.rpt)

# The chains file is written by the stitch stage, a moment before its checkpoint.
$(TOP_VIEWS)/views.sha256: $(foreach partition,$(PARTITIONS),$(filter-out %/scan_chains.txt,$(call view_files,$(partition))) \
  build/$(partition)/10_stitch.odb)
	rm -rf $(TOP_VIEWS)
	$(foreach partition,$(PARTITIONS),mkdir -p $(TOP_VIEWS)/$(partition) && \
	  cp $(call view_files,$(partition)) $(TOP_VIEWS)/$(partition)/ &&) true
	cd $(TOP_VIEWS) && sha256sum */* > views.sha256.new && mv views.sha256.new views.sha256

build/$(TOP)/2_floorplan.odb: $(TOP_VIEWS)/views.sha256

# Fails where a partition's files are no longer the ones that the top was built on.
define views_current
	@$(foreach partition,$(PARTITIONS),$(foreach file,$(call view_files,$(partition)), \
	  cmp -s $(file) $(TOP_VIEWS)/$(partition)/$(notdir $(file)) || \
	  { echo "$(file) changed after the top was built on it: make route-$(TOP) takes the top again"; exit 1; };))
endef

# TARGETS
.PHONY: place place-% views-% route route-%
place-%: build/%/9_repair.odb build/%/reports/placed.png ;

views-%: $$(addprefix build/$$*/$$*,.lef _slow.lib _typical.lib _fast.lib) ;

# A routed partition: its database and DEF, GDS, views, drop and picture.
route-%: $$(addprefix build/$$*/$$*,.def .gds .v .spef) build/$$*/scan_chains.txt views-% \
  build/$$*/reports/ir.rpt build/$$*/reports/routed.png ;

place: place-mrg_lane place-mrg_split place-mrg_engine

route: route-mrg_lane route-mrg_split

# The top, on the frozen copies of the partitions' final views.
.PHONY: views-current
views-current: $(TOP_VIEWS)/views.sha256
	$(views_current)

route-mrg_engine: $(addprefix build/mrg_engine/mrg_engine,.def .gds .v .spef) build/mrg_engine/scan_chains.txt \
  build/mrg_engine/reports/ir.rpt signoff/mrg_engine_feed.toml build/mrg_engine/reports/routed.png ;

.DEFAULT_GOAL := $(flow_default_goal)
