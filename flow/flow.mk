# Physical flow, one level at a time: make LEVEL=flt_lane synth floorplan place
#
# Each stage reads the checkpoint of the stage before and writes its own. It
# is keyed on a stamp that flow/stamp.py rewrites only when the content of the
# stage's inputs or settings changes.

LEVEL ?= flt_lane
FLOW_DIR := flow
RTL_ROOT := rtl
LEVEL_DIR := build/$(LEVEL)
STAMPS := $(LEVEL_DIR)/stamps
FLOW_PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_THREADS ?= 4
# The stages read the SDC in its flow mode: functional timing with the test
# controls free, so that scan_en is buffered and shift paths are repaired too.
FLOW_SDC_MODE ?= flow
OPENROAD_BIN = $(OPENROAD) -no_init -no_splash -exit
OPENROAD_RUN = SIGNOFF_MODE=$(FLOW_SDC_MODE) $(OPENROAD_BIN)

ifeq ($(filter $(LEVEL),flt_lane sta_stats ifw_top),)
$(error LEVEL must be flt_lane, sta_stats or ifw_top, not $(LEVEL))
endif

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib
LIBS_SS := $(call kit_libs,SS)
LIBS_FF := $(call kit_libs,FF)
LIBS_TT := $(call kit_libs,TT)
SYNTH_LIBS := $(LIBS_SS)
SYNTH_DFF_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, and the flops are mapped to DFFHQN first and then
# swapped for SDFH. The platform's own list bars the *xp* and *x1p* sizes.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*
# Placement and routing also bar the kit's weak xp cells, but leave its HB
# delay cells free for hold repair: with BUFx2 alone, the lane's first
# repair strung thousands of buffers, and the top's took 14,763.
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* DFFHQN* ICG*
# ABC mapping: for delay by default; a level with slack to spare maps by
# area flow (&nf), which drops most of the inverters and buffers that the
# delay mapping adds
ABC_DELAY_SCRIPT := +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c
ABC_AREA_SCRIPT := +strash;dch;&get,-n;&nf;&put;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c
DRIVER_CELL := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.9
TIEHI_CELL := TIEHIx1_ASAP7_75t_L
TIELO_CELL := TIELOx1_ASAP7_75t_L
BUFFER_CELL := BUFx2_ASAP7_75t_L
TAP_CELL := TAPCELL_ASAP7_75t_L
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
# clock tree: BUFx12 at the root, with M5 wire estimates (common.tcl)
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE := 20
CTS_SRAM_BUFFER := BUFx8_ASAP7_75t_L
CTS_SRAM_ADVANCE_PS := 40
CTS_SRAM_STAGE_PS := 60
# a level's penalty in ps for every um between an SRAM's clock pin and the
# tree net that its buffer takes (cts.tcl); empty: 0.5
CTS_SRAM_PS_PER_UM :=
CTS_EXTRA_OPTIONS :=
CTS_CLUSTER_DIAMETER := 40
# Clock wires are estimated on the layer that the level's tree is routed on.
CLOCK_WIRE_LAYER := M5
CLOCK_TRUNK_SCRIPT :=
# procedures of a level's clock that its tree stage and its routing stages
# share (the top's balance after global routing)
CLOCK_PROCS_SCRIPT :=
CLOCK_TRUNK_BUFFER :=
CLOCK_TAP_BUFFER :=
CLOCK_TRUNK_SPACING :=
CLOCK_DELAY_STEP_PS :=
# register arrival balancing after the builder (clock_balance.tcl, as the
# level's CLOCK_TRUNK_SCRIPT): the clock's root net and the tolerance
CTS_BALANCE_ROOT :=
CTS_BALANCE_TOLERANCE_PS :=
# 1: the tree's cells are legalised before the balance (cts.tcl)
CTS_LEGALIZE_FIRST :=
# how far a clock gate may move in the balance, um (clock_balance.tcl; 25)
CTS_BALANCE_GATE_REACH_UM :=
# clock gates whose registers spread wider are cloned before the tree, um (cts.tcl)
CTS_GATE_SPLIT_UM :=
# a layer whose tracks the partition grid's M2 to M5 via stacks keep
# (partition_grid.tcl)
GRID_STACK_ONGRID :=
# fences that cells added by repair or the tree may join (common.tcl, legalize)
FENCE_JOIN_REGIONS :=
# a level's own fences after global placement (place.tcl)
PLACE_SCRIPT :=
# repair margins in ps, and in percent for slew
SETUP_MARGIN := 10
HOLD_MARGIN := 8
# With 10%, detailed routing's detours left 149 of the lane's pins and 31
# of STA's over sign-off's 0.32 ns, up to 0.43 ns.
SLEW_MARGIN := 20
ROUTE_ADJUSTMENT := 0.25
ROUTE_LAYER_ADJUSTMENTS :=
ROUTE_ALLOW_CONGESTION := 0
# setup margin of the repair at global route, SETUP_MARGIN unless a level
# sets its own (global_route.tcl)
ROUTE_SETUP_MARGIN :=
# hold margin of the repair at global route, HOLD_MARGIN unless a level
# sets its own (global_route.tcl)
ROUTE_HOLD_MARGIN :=
# repair with the global route's parasitics (global_route.tcl)
ROUTE_REPAIR := 1
# repair_design passes at global route, each after the legaliser's move of
# the last one's buffers, while pins stay over the limits (global_route.tcl)
ROUTE_REPAIR_DESIGN_PASSES := 1
# 1: the block is routed globally again between repair_design and the
# timing repair (global_route.tcl)
ROUTE_TIMING_REROUTE :=
# a level's own capacities and blockages for the routers (global_route.tcl,
# detail_route.tcl, eco.tcl)
ROUTE_SCRIPT :=
ROUTE_END_ITERATION :=
# 1: the level's ROUTE_SCRIPT balances its clock again after a first
# global route, in a session of its own (global_route.tcl)
ROUTE_CLOCK_BALANCE := 0
TAP_DISTANCE := 25
CLOCK_PERIOD_PS := 1176

COMMON_RTL := $(RTL_ROOT)/common/ifw_pkg.sv \
  $(filter-out $(RTL_ROOT)/common/ifw_pkg.sv,$(sort $(wildcard $(RTL_ROOT)/common/*.sv)))

include $(FLOW_DIR)/levels/$(LEVEL).mk

MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
# Hardened partitions come as their views: the abstract and a timing model of
# each corner.
BLOCK_LEFS := $(foreach block,$(HARDENED_BLOCKS),build/$(block)/views/$(block).lef)
BLOCK_LIBS_SS := $(foreach block,$(HARDENED_BLOCKS),build/$(block)/views/$(block)_ss.lib)
BLOCK_LIBS_FF := $(foreach block,$(HARDENED_BLOCKS),build/$(block)/views/$(block)_ff.lib)
MACRO_LEFS := $(strip $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS))
# The shared RTL holds wrappers of all three SRAMs, so synthesis knows them all.
SRAM_LIBS := $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(KIT_LIB_DIR)/$(macro).lib)
SDC_FILE := constraints/$(LEVEL).sdc

export LEVEL LEVEL_DIR FLOW_DIR FLOW_THREADS PLATFORM_DIR TECH_LEF CELL_LEFS
export LIBS_SS LIBS_FF LIBS_TT SYNTH_LIBS SYNTH_DFF_LIB SYNTH_DONT_USE DONT_USE
export ABC_SCRIPT DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL BUFFER_CELL TAP_CELL TAP_DISTANCE
export CLOCK_PERIOD_PS DESIGN_TOP RTL_FILES MACROS HARDENED_BLOCKS MACRO_LEFS MACRO_LIBS SRAM_LIBS
export BLOCK_LIBS_SS BLOCK_LIBS_FF
export SDC_FILE CORE_UTILIZATION DIE_HEIGHT DIE_WIDTH CORE_MARGIN MACRO_HALO ROW_SOUTH CHANNEL_WIDTH
export TOP_ROUTING_LAYER RESERVED_M6_EVERY GRID_SCRIPT GRID_STACK_ONGRID STRAP_PITCH
export M5_STRAP_WIDTH M5_STRAP_SPACING M5_STRAP_OFFSET M6_STRAP_WIDTH M6_STRAP_SPACING M6_STRAP_OFFSET
export PLACE_DENSITY PLACE_MAX_DISPLACEMENT FLOW_PYTHON FILL_CELLS
export CTS_SRAM_ADVANCE_PS CTS_SRAM_STAGE_PS CLOCK_TRUNK_SPACING CLOCK_DELAY_STEP_PS CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER CTS_EXTRA_OPTIONS CTS_SRAM_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_TRUNK_SCRIPT CLOCK_PROCS_SCRIPT
export CTS_BALANCE_ROOT CTS_BALANCE_TOLERANCE_PS CTS_SRAM_PS_PER_UM CTS_LEGALIZE_FIRST CTS_BALANCE_GATE_REACH_UM CTS_GATE_SPLIT_UM \
  CTS_GATE_DIRECT_SINKS CTS_GATE_DIRECT_UM CTS_GATE_DIRECT_MASTER CTS_GATE_DIRECT_GATES
export ROUTE_SCRIPT PLACE_SCRIPT FENCE_JOIN_REGIONS CLOCK_WIRE_LAYER SETUP_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN ROUTE_HOLD_MARGIN SLEW_MARGIN ROUTE_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS ROUTE_ALLOW_CONGESTION ROUTE_REPAIR ROUTE_REPAIR_DESIGN_PASSES ROUTE_END_ITERATION ROUTE_CLOCK_BALANCE \
  ROUTE_TIMING_REROUTE

# Each stamp holds the tools' versions and the settings that its stage reads.
TOOL_VERSIONS = $(shell $(YOSYS) -V 2>&1 | head -1; $(OPENROAD) -version 2>&1 | head -1)
stamp = $(FLOW_PYTHON) $(FLOW_DIR)/stamp.py --setting 'tools=$(TOOL_VERSIONS)' \
  $(foreach name,$(1),--setting '$(name)=$($(name))')
SYNTH_SETTINGS := LEVEL DESIGN_TOP RTL_FILES SRAM_LIBS HARDENED_BLOCKS SYNTH_LIBS SYNTH_DFF_LIB \
  SYNTH_DONT_USE ABC_SCRIPT DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL BUFFER_CELL CLOCK_PERIOD_PS
OPENROAD_SETTINGS := LEVEL DESIGN_TOP TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_FF MACRO_LIBS \
  DONT_USE SDC_FILE FLOW_SDC_MODE TOP_ROUTING_LAYER CLOCK_WIRE_LAYER
FLOORPLAN_SETTINGS := $(OPENROAD_SETTINGS) CORE_UTILIZATION DIE_HEIGHT DIE_WIDTH CORE_MARGIN \
  MACRO_HALO ROW_SOUTH CHANNEL_WIDTH RESERVED_M6_EVERY GRID_SCRIPT STRAP_PITCH M5_STRAP_WIDTH M5_STRAP_SPACING \
  M5_STRAP_OFFSET M6_STRAP_WIDTH M6_STRAP_SPACING M6_STRAP_OFFSET TIEHI_CELL TIELO_CELL \
  TAP_CELL TAP_DISTANCE $(if $(GRID_STACK_ONGRID),GRID_STACK_ONGRID)
PLACE_SETTINGS := $(OPENROAD_SETTINGS) PLACE_DENSITY PLACE_MAX_DISPLACEMENT BUFFER_CELL FENCE_JOIN_REGIONS \
  PLACE_SCRIPT

OPENROAD_COMMON := $(FLOW_DIR)/common.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(BLOCK_LEFS) $(BLOCK_LIBS_SS) $(BLOCK_LIBS_FF)
FLOORPLAN_SCRIPTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/floorplan_procs.tcl $(FLOW_DIR)/$(GRID_SCRIPT) \
  $(FLOW_DIR)/levels/$(LEVEL)_macros.tcl $(FLOW_DIR)/levels/$(LEVEL)_pins.tcl \
  $(wildcard $(FLOW_DIR)/levels/$(LEVEL)_regions.tcl)

.PHONY: views synth floorplan global-place place flow-checks flow-checks-mode floorplan-check flow-ci flow-clean flow-force

synth: $(LEVEL_DIR)/1_synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
global-place: $(LEVEL_DIR)/3_1_global_place.odb
place: $(LEVEL_DIR)/3_place.odb

flow-force:

# 1 synthesis
$(STAMPS)/synth: flow-force
	@$(call stamp,$(SYNTH_SETTINGS)) $@ $(FLOW_DIR)/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) $(SRAM_LIBS)

$(LEVEL_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LEVEL_DIR)/reports $(LEVEL_DIR)/logs
	rm -f $@
	$(YOSYS) -q -l $(LEVEL_DIR)/logs/1_synth.log -c $(FLOW_DIR)/synth.tcl

# 2 floorplan
$(STAMPS)/floorplan: $(LEVEL_DIR)/1_synth.v flow-force
	@$(call stamp,$(FLOORPLAN_SETTINGS)) $@ $(LEVEL_DIR)/1_synth.v $(OPENROAD_COMMON) $(FLOORPLAN_SCRIPTS)

$(LEVEL_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -f $@
	$(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/2_floorplan.log $(FLOW_DIR)/floorplan.tcl

# 3 placement: global placement, then repair, legalisation and timing
$(STAMPS)/global_place: $(LEVEL_DIR)/2_floorplan.odb flow-force
	@$(call stamp,$(PLACE_SETTINGS)) $@ $(LEVEL_DIR)/2_floorplan.odb $(OPENROAD_COMMON) $(FLOW_DIR)/global_place.tcl

$(LEVEL_DIR)/3_1_global_place.odb: $(STAMPS)/global_place
	rm -f $@
	$(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/3_1_global_place.log $(FLOW_DIR)/global_place.tcl

$(STAMPS)/place: $(LEVEL_DIR)/3_1_global_place.odb flow-force
	@$(call stamp,$(PLACE_SETTINGS)) $@ $(LEVEL_DIR)/3_1_global_place.odb $(OPENROAD_COMMON) $(FLOW_DIR)/place.tcl \
	  $(FLOW_DIR)/layout_image.py $(if $(PLACE_SCRIPT),$(FLOW_DIR)/$(PLACE_SCRIPT))

$(LEVEL_DIR)/3_place.odb: $(STAMPS)/place
	rm -f $@
	$(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/3_place.log $(FLOW_DIR)/place.tcl

# 4 clock tree on the stitched database, then repair with the tree
CTS_SETTINGS := $(PLACE_SETTINGS) CTS_EXTRA_OPTIONS CTS_SRAM_BUFFER CTS_SRAM_ADVANCE_PS CTS_SRAM_STAGE_PS CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_TRUNK_SCRIPT \
  $(if $(CLOCK_TRUNK_SCRIPT),CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER CLOCK_TRUNK_SPACING CLOCK_DELAY_STEP_PS) \
  $(if $(CTS_BALANCE_TOLERANCE_PS),CTS_BALANCE_ROOT CTS_BALANCE_TOLERANCE_PS) \
  $(if $(CTS_SRAM_PS_PER_UM),CTS_SRAM_PS_PER_UM) $(if $(CTS_LEGALIZE_FIRST),CTS_LEGALIZE_FIRST) \
  $(if $(CTS_BALANCE_GATE_REACH_UM),CTS_BALANCE_GATE_REACH_UM) $(if $(CTS_GATE_SPLIT_UM),CTS_GATE_SPLIT_UM) \
  $(if $(CTS_GATE_DIRECT_SINKS),CTS_GATE_DIRECT_SINKS CTS_GATE_DIRECT_UM CTS_GATE_DIRECT_MASTER CTS_GATE_DIRECT_GATES)
REPAIR_SETTINGS := $(PLACE_SETTINGS) SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN
.PHONY: cts global-route route final gds
cts: $(LEVEL_DIR)/4_cts.odb

$(STAMPS)/cts_tree: $(LEVEL_DIR)/3_scan.odb flow-force
	@$(call stamp,$(CTS_SETTINGS)) $@ $(LEVEL_DIR)/3_scan.odb $(OPENROAD_COMMON) $(FLOW_DIR)/cts.tcl \
	  $(if $(CLOCK_TRUNK_SCRIPT),$(FLOW_DIR)/$(CLOCK_TRUNK_SCRIPT)) \
	  $(if $(CLOCK_PROCS_SCRIPT),$(FLOW_DIR)/$(CLOCK_PROCS_SCRIPT)) \
	  $(foreach block,$(HARDENED_BLOCKS),build/$(block)/views/$(block)_ss_latency.txt)

$(LEVEL_DIR)/4_1_cts.odb: $(STAMPS)/cts_tree
	rm -f $@
	$(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/4_1_cts.log $(FLOW_DIR)/cts.tcl

$(STAMPS)/cts: $(LEVEL_DIR)/4_1_cts.odb flow-force
	@$(call stamp,$(REPAIR_SETTINGS)) $@ $(LEVEL_DIR)/4_1_cts.odb $(OPENROAD_COMMON) $(FLOW_DIR)/cts_repair.tcl

$(LEVEL_DIR)/4_cts.odb: $(STAMPS)/cts
	rm -f $@
	$(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/4_2_cts_repair.log $(FLOW_DIR)/cts_repair.tcl

# 5 routing: global route with repair, then detailed route
ROUTE_SETTINGS := $(REPAIR_SETTINGS) ROUTE_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS ROUTE_ALLOW_CONGESTION ROUTE_REPAIR \
  ROUTE_SCRIPT $(if $(filter 1,$(ROUTE_CLOCK_BALANCE)),ROUTE_CLOCK_BALANCE) $(if $(ROUTE_SETUP_MARGIN),ROUTE_SETUP_MARGIN) $(if $(ROUTE_HOLD_MARGIN),ROUTE_HOLD_MARGIN) \
  $(if $(filter-out 1,$(ROUTE_REPAIR_DESIGN_PASSES)),ROUTE_REPAIR_DESIGN_PASSES) \
  $(if $(filter 1,$(ROUTE_TIMING_REROUTE)),ROUTE_TIMING_REROUTE)
ROUTE_FILES = $(if $(ROUTE_SCRIPT),$(FLOW_DIR)/$(ROUTE_SCRIPT) \
  $(if $(CLOCK_PROCS_SCRIPT),$(FLOW_DIR)/$(CLOCK_PROCS_SCRIPT)) \
  $(wildcard $(foreach block,$(HARDENED_BLOCKS),build/$(block)/views/$(block)_m6_blockages.txt)))
global-route: $(LEVEL_DIR)/5_1_global_route.odb
route: $(LEVEL_DIR)/5_2_route.odb

$(STAMPS)/global_route: $(LEVEL_DIR)/4_cts.odb flow-force
	@$(call stamp,$(ROUTE_SETTINGS)) $@ $(LEVEL_DIR)/4_cts.odb $(OPENROAD_COMMON) $(FLOW_DIR)/global_route.tcl \
	  $(ROUTE_FILES)

$(LEVEL_DIR)/5_1_global_route.odb: $(STAMPS)/global_route
	rm -f $@ $(LEVEL_DIR)/5_0_clock_balance.odb
	$(if $(filter 1,$(ROUTE_CLOCK_BALANCE)),GLOBAL_ROUTE_PHASE=balance $(OPENROAD_RUN) \
	  -log $(LEVEL_DIR)/logs/5_0_clock_balance.log $(FLOW_DIR)/global_route.tcl)
	$(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/5_1_global_route.log $(FLOW_DIR)/global_route.tcl

$(STAMPS)/route: $(LEVEL_DIR)/5_1_global_route.odb flow-force
	@$(call stamp,$(OPENROAD_SETTINGS) FLOW_THREADS ROUTE_END_ITERATION ROUTE_SCRIPT) $@ $(LEVEL_DIR)/5_1_global_route.odb \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/detail_route.tcl $(ROUTE_FILES)

$(LEVEL_DIR)/5_2_route.odb: $(STAMPS)/route
	rm -f $@
	$(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/5_2_route.log $(FLOW_DIR)/detail_route.tcl

# 5.3 ECO on the routed database: repair with extracted parasitics, then
# legalisation of the new and resized cells with every other cell locked,
# and a detailed route of the whole block again on its guides, every
# signal wire destroyed but those of the clock nets that the edits left
# alone, which the router takes as ROUTED (eco.tcl, which reports the
# clock before and after it in reports/eco_clock.txt, and stops if a net
# ends the route without a wire). Extraction runs in a session of its own
# (eco_extract.tcl), since it rewrites the wires of the database that it
# reads. ECO_REPAIR=0 passes the routed database on unchanged and is the
# default: routing only the changed nets did not converge (STA's route-5:
# 2,347 violations after the first iteration; the lane in trial eco-t6:
# 366 after 14), and the full route again (trial eco-t8 on STA's route-5,
# four threads: 0 violations after seven iterations, SIGNOFF PASS) has not
# yet run at a level's pinned thread count (runs/eco.rst).
ECO_REPAIR ?= 0
# cells that the ECO's hold repair may not use (eco.tcl)
ECO_HOLD_DONT_USE ?=
export ECO_HOLD_DONT_USE
# incremental: the global router follows the edits; full: it routes the
# level again after them (eco.tcl)
ECO_GLOBAL_ROUTE ?= incremental
export ECO_GLOBAL_ROUTE
ECO_SETTINGS := $(REPAIR_SETTINGS) FLOW_THREADS ROUTE_END_ITERATION ECO_REPAIR ROUTE_SCRIPT ROUTE_ADJUSTMENT \
  ROUTE_LAYER_ADJUSTMENTS ROUTE_ALLOW_CONGESTION $(if $(ECO_HOLD_DONT_USE),ECO_HOLD_DONT_USE) \
  $(if $(filter full,$(ECO_GLOBAL_ROUTE)),ECO_GLOBAL_ROUTE)
.PHONY: eco
eco: $(LEVEL_DIR)/5_3_eco.odb

$(STAMPS)/eco: $(LEVEL_DIR)/5_2_route.odb flow-force
	@$(call stamp,$(ECO_SETTINGS)) $@ $(LEVEL_DIR)/5_2_route.odb $(OPENROAD_COMMON) $(FLOW_DIR)/eco.tcl \
	  $(FLOW_DIR)/net_wires.tcl $(FLOW_DIR)/spef_select.py $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/extract.tcl $(ROUTE_FILES)

$(LEVEL_DIR)/5_3_eco.odb: $(STAMPS)/eco
	rm -f $@
	$(if $(filter 1,$(ECO_REPAIR)),ECO_DB=$(LEVEL_DIR)/5_2_route.odb ECO_SPEF=$(LEVEL_DIR)/eco_before.spef $(OPENROAD_RUN) \
	  -log $(LEVEL_DIR)/logs/5_3_eco_extract.log $(FLOW_DIR)/eco_extract.tcl && \
	  ECO_DB=$(LEVEL_DIR)/5_2_route.odb ECO_SPEF=$(LEVEL_DIR)/eco_before.spef ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD_RUN) \
	  -log $(LEVEL_DIR)/logs/5_3_eco.log $(FLOW_DIR)/eco.tcl,cp $(LEVEL_DIR)/5_2_route.odb $@)

# 6 fill, final database, netlist, parasitics and GDS
FINAL_SETTINGS := $(OPENROAD_SETTINGS) FILL_CELLS
final: $(LEVEL_DIR)/6_final.odb
gds: $(LEVEL_DIR)/6_final.gds

$(STAMPS)/final: $(LEVEL_DIR)/5_3_eco.odb flow-force
	@$(call stamp,$(FINAL_SETTINGS)) $@ $(LEVEL_DIR)/5_3_eco.odb $(OPENROAD_COMMON) $(FLOW_DIR)/final.tcl \
	  $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/layout_image.py

$(LEVEL_DIR)/6_final.odb: $(STAMPS)/final
	rm -f $@
	$(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/6_final.log $(FLOW_DIR)/final.tcl

BLOCK_GDS := $(foreach block,$(HARDENED_BLOCKS),build/$(block)/6_final.gds)
$(STAMPS)/gds: $(LEVEL_DIR)/6_final.odb flow-force
	@$(call stamp,LEVEL DESIGN_TOP TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS) $@ $(LEVEL_DIR)/6_final.def \
	  $(FLOW_DIR)/gds.py $(BLOCK_GDS)

GDS_COMMAND = $(FLOW_PYTHON) $(FLOW_DIR)/gds.py --def $(LEVEL_DIR)/6_final.def --top $(DESIGN_TOP) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(abspath $(lef))) \
  $(foreach gds,$(CELL_GDS) $(BLOCK_GDS),--gds $(gds)) --allow-empty 'fakeram.*' --out $(LEVEL_DIR)/6_final.gds \
  > $(LEVEL_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LEVEL_DIR)/logs/6_gds.log; exit 1; }

$(LEVEL_DIR)/6_final.gds: $(STAMPS)/gds
	rm -f $@
	$(GDS_COMMAND)

# GDS of a database that another stage wrote (an ECO revision's)
.PHONY: gds-only
gds-only:
	$(GDS_COMMAND)

# Views of a level: the abstract LEF and a timing model of each corner, one
# corner a session, in the functional mode, from the routed database and
# its extracted parasitics; the netlist; the parasitics for each corner; and
# the constraints of each mode as the timer reads them. A partition's are
# what the top is built on, the top's are for the chip. The kit's
# extraction rules have one corner, so each corner's SPEF is that one
# extraction (the timer's corners differ in the cells' delays only).
VIEW_DB ?= $(LEVEL_DIR)/6_final.odb
VIEW_SPEF ?= $(LEVEL_DIR)/6_final.spef
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_DIR := $(LEVEL_DIR)/views
# a top's partitions' models, CORNER standing for the corner's name
VIEW_BLOCK_LIBS ?= $(foreach block,$(HARDENED_BLOCKS),build/$(block)/views/$(block)_CORNER.lib)
export VIEW_BLOCK_LIBS
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef) \
  $(VIEW_DIR)/$(DESIGN_TOP).v $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode).sdc)

# netlist and parasitics beside the models
$(VIEW_DIR)/$(DESIGN_TOP).v: $(LEVEL_DIR)/6_final.odb
	mkdir -p $(VIEW_DIR)
	cp $(LEVEL_DIR)/6_final.v $@

$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef): $(LEVEL_DIR)/6_final.odb
	mkdir -p $(VIEW_DIR)
	cp $(LEVEL_DIR)/6_final.spef $@

# each mode's constraints, written by the timer from the level's SDC
$(STAMPS)/view_sdc: $(VIEW_DB) flow-force
	@$(call stamp,$(OPENROAD_SETTINGS)) $@ $(VIEW_DB) $(OPENROAD_COMMON) $(FLOW_DIR)/view_sdc.tcl

$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(STAMPS)/view_sdc
	rm -f $@
	VIEW_DB=$(VIEW_DB) VIEW_MODE=$* $(OPENROAD_BIN) -log $(LEVEL_DIR)/logs/4_views_$*_sdc.log $(FLOW_DIR)/view_sdc.tcl

# The lane's abstract must leave the top's M6 tracks open.
.PHONY: reserved-tracks
reserved-tracks: $(VIEW_DIR)/$(DESIGN_TOP)_ss.lib
	$(FLOW_PYTHON) $(FLOW_DIR)/check_reserved_tracks.py --lef $(VIEW_DIR)/$(DESIGN_TOP).lef \
	  --blockages $(VIEW_DIR)/$(DESIGN_TOP)_m6_blockages.txt \
	  --def $(LEVEL_DIR)/6_final.def --tech-lef $(TECH_LEF) --every $(RESERVED_M6_EVERY)

$(STAMPS)/views: $(VIEW_DB) flow-force
	@$(call stamp,$(OPENROAD_SETTINGS) LIBS_TT CORE_MARGIN RESERVED_M6_EVERY VIEW_BLOCK_LIBS) $@ $(VIEW_DB) $(VIEW_SPEF) \
	  $(OPENROAD_COMMON) $(foreach corner,$(VIEW_CORNERS),$(subst CORNER,$(corner),$(VIEW_BLOCK_LIBS))) \
	  $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/abstract_obs.py

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(STAMPS)/views
	rm -f $@
	VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_CORNER=$* SIGNOFF_MODE=func $(OPENROAD_BIN) \
	  -log $(LEVEL_DIR)/logs/4_views_$*.log $(FLOW_DIR)/abstract.tcl

# Checks of a placed database (CHECK_DB, the latest stage by default): every
# endpoint constrained, legal macros and a connected grid, in the functional
# mode and in the flow's own. Reading the SDC strictly also fails on a
# constraint that matches nothing.
CHECK_DB ?= $(lastword $(wildcard $(LEVEL_DIR)/3_1_global_place.odb $(LEVEL_DIR)/3_place.odb))
CHECK_MODES ?= func flow
FLOORPLAN_DB ?= $(LEVEL_DIR)/2_floorplan.odb
flow-checks:
	@test -n "$(CHECK_DB)" || { echo "flow-checks: no placed database in $(LEVEL_DIR)"; exit 1; }
	@for mode in $(CHECK_MODES); do \
	  echo "flow checks of $(CHECK_DB), mode $$mode"; \
	  $(MAKE) --no-print-directory CHECK_DB=$(CHECK_DB) FLOW_SDC_MODE=$$mode flow-checks-mode || exit 1; \
	done

flow-checks-mode:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/flow_checks_$(FLOW_SDC_MODE).log $(FLOW_DIR)/flow_checks.tcl

# Floorplan and scan targets of the plan, held against the same database
floorplan-check:
	@test -n "$(CHECK_DB)" || { echo "floorplan-check: no placed database in $(LEVEL_DIR)"; exit 1; }
	CHECK_DB=$(CHECK_DB) CHECK_JSON=$(CHECK_DB:.odb=.floorplan.json) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  $(OPENROAD_RUN) -log $(LEVEL_DIR)/logs/floorplan_report.log $(FLOW_DIR)/floorplan_report.tcl
	$(FLOW_PYTHON) $(FLOW_DIR)/check_floorplan.py $(CHECK_DB:.odb=.floorplan.json) \
	  --settings $(FLOW_DIR)/levels/$(LEVEL).mk

# The CI piece: the main partition through global placement, then both checks
flow-ci:
	$(MAKE) LEVEL=flt_lane global-place
	$(MAKE) LEVEL=flt_lane CHECK_DB=build/flt_lane/3_1_global_place.odb flow-checks floorplan-check

flow-clean:
	rm -rf $(LEVEL_DIR)

# scan chains, stitched on the placed database
SCAN_MAX_FLOPS := 600
SCAN_SETTINGS := $(OPENROAD_SETTINGS) SCAN_MAX_FLOPS PLACE_MAX_DISPLACEMENT FENCE_JOIN_REGIONS
.PHONY: scan scan-shift
scan: $(LEVEL_DIR)/3_scan.odb

$(STAMPS)/scan: $(LEVEL_DIR)/3_place.odb flow-force
	@$(call stamp,$(SCAN_SETTINGS)) $@ $(LEVEL_DIR)/3_place.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_stitch.tcl \
	  $(RTL_ROOT)/common/ifw_pkg.sv

$(LEVEL_DIR)/3_scan.odb: $(STAMPS)/scan
	rm -f $@
	RTL_ROOT=$(RTL_ROOT) SCAN_MAX_FLOPS=$(SCAN_MAX_FLOPS) $(OPENROAD_BIN) -log $(LEVEL_DIR)/logs/3_scan.log \
	  $(FLOW_DIR)/scan_stitch.tcl

# Scan shift simulation of the stitched netlist (or of SCAN_DB), both
# clocks at 10 ns
SCAN_DB ?= $(LEVEL_DIR)/3_scan.odb
scan-shift: $(SCAN_DB)
	$(FLOW_PYTHON) $(FLOW_DIR)/scan_shift.py --db $(SCAN_DB) --chains $(LEVEL_DIR)/reports/scan_chains.txt \
	  --work $(LEVEL_DIR)/scan_shift --openroad $(OPENROAD)

# Supply feed points for the top's sign-off configuration, as [power] lines
.PHONY: power-sources
power-sources: $(LEVEL_DIR)/2_floorplan.odb
	SOURCES_DB=$(LEVEL_DIR)/2_floorplan.odb $(OPENROAD_BIN) $(FLOW_DIR)/power_sources.tcl

# The ECO stage's wire check on a routed database, as it is and with one
# wire destroyed (net_wires_probe.tcl)
PROBE_DB ?= $(LEVEL_DIR)/5_2_route.odb
.PHONY: net-wires-probe
net-wires-probe:
	PROBE_DB=$(PROBE_DB) $(OPENROAD_RUN) $(FLOW_DIR)/net_wires_probe.tcl

# A script of one's own in a stage's environment: make LEVEL=x flow-tcl TCL=file
.PHONY: flow-tcl
flow-tcl:
	$(OPENROAD_RUN) $(TCL)
