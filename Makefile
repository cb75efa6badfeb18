include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
NUM_CORES := 4
BUILD := build

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RTL = rtl/rld_pkg.sv $(filter-out rtl/rld_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth-tile floorplan-tile place-tile abstract-tile equiv-tile synth-top place-top equiv-top pictures \
        model-test sim bench clean FORCE

all: place-tile synth-top

# content stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a
# step reruns on new content, never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  $(CURDIR)/|  |'; printf '%s\n' $(2); $(3) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
flow_logs = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base
flow_reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base

# synthesis settings of each level
# The tile reads its own units only, so that work on the top's RTL never restarts its layout.
rld_tile_RTL := rtl/rld_pkg.sv rtl/rld_filter.sv rtl/rld_line_buffer.sv rtl/rld_x_taps.sv rtl/rld_divmul.sv \
    rtl/rld_tile.sv
rld_tile_RESETS := rst_n
rld_tile_LIBS := $(STDCELL_SLOW)
rld_tile_BLACKBOXES :=
rld_tile_MACROS :=

TILE_VIEWS := $(BUILD)/rld_tile/abstract
TILE_SLOW := $(wildcard $(TILE_VIEWS)/rld_tile_slow.lib)
rld_top_RTL = $(RTL)
rld_top_RESETS := rst_n presetn
rld_top_LIBS := $(STDCELL_SLOW) $(SRAM_SLOW) $(TILE_SLOW)
rld_top_BLACKBOXES := $(if $(TILE_SLOW),,rld_tile)
rld_top_MACROS := rld_tile $(SRAM)

# synthesis
$(BUILD)/%/stamps/synth: FORCE
	$(call stamp,$($*_RTL) constraints/$*.func.sdc tools/synth.tcl $($*_LIBS),$($*_RESETS) $($*_BLACKBOXES) $($*_MACROS))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(dir $@)
	env DESIGN_NAME=$* SYNTH_DIR=$(abspath $(dir $@)) NUM_CORES=$(NUM_CORES) \
	    SYNTH_LIBS="$($*_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) \
	    SYNTH_SOURCES="$($*_RTL)" SDC_FILE=constraints/$*.func.sdc SYNTH_RESETS="$($*_RESETS)" \
	    SYNTH_BLACKBOXES="$($*_BLACKBOXES)" SYNTH_MACROS="$($*_MACROS)" \
	    $(SYNTH) 2>&1 | tee $(dir $@)synth.log
	@cat $(dir $@)synth_count.txt

synth-tile: $(BUILD)/rld_tile/synth/synth.v
synth-top: $(BUILD)/rld_top/synth/synth.v

# constraints of the layout: the functional mode, with the level's own additions
$(BUILD)/%/flow.sdc: constraints/%.func.sdc FORCE
	@mkdir -p $(dir $@)
	@cat constraints/$*.func.sdc $(wildcard flow/$*/layout.sdc) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout stages
# Each stage calls the flow's own step targets, which run without looking at dates, then saves a
# DEF beside the database for the tools that cannot read the router's database.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)) \
    FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS) \
    SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth/synth.v) SDC_FILE=$(abspath $(BUILD)/$(1)/flow.sdc) \
    LAYOUT_SDC=$(abspath $(BUILD)/$(1)/flow.sdc) \
    -o $(abspath $(call results,$(1)))/1_2_yosys.v -o $(abspath $(call results,$(1)))/1_2_yosys.sdc

STAGES := floorplan place_gp_skip_io place_iop place_gp place_resized place_dp
floorplan_STEPS := do-1_synth do-floorplan
floorplan_ODB := 2_floorplan
place_gp_skip_io_STEPS := do-3_1_place_gp_skip_io
place_gp_skip_io_ODB := 3_1_place_gp_skip_io
place_gp_skip_io_HOOKS := PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL
place_iop_STEPS := do-3_2_place_iop
place_iop_ODB := 3_2_place_iop
place_iop_HOOKS := PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL
place_gp_STEPS := do-3_3_place_gp
place_gp_ODB := 3_3_place_gp
place_gp_HOOKS := PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
place_resized_STEPS := do-3_4_place_resized
place_resized_ODB := 3_4_place_resized
place_resized_HOOKS := PRE_RESIZE_TCL POST_RESIZE_TCL
place_dp_STEPS := do-3_5_place_dp do-3_place do-3_place.sdc
place_dp_ODB := 3_place
place_dp_HOOKS := PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL

# stages after placement, each with the settings of config.mk that it reads
BACKEND_STAGES := cts grt route fill eco final
# the tile's views, which every stage of the top reads for timing and placement
rld_top_VIEWS = $(wildcard $(TILE_VIEWS)/rld_tile.lef $(TILE_VIEWS)/rld_tile_*.lib)
cts_STEPS := do-4_1_cts do-4_cts
cts_ODB := 4_cts
cts_HOOKS := PRE_CTS_TCL POST_CTS_TCL
cts_SETTINGS := CTS_% SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN CLONE_%
grt_STEPS := do-5_1_grt
grt_ODB := 5_1_grt
grt_HOOKS := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL
grt_SETTINGS := GLOBAL_ROUTE_ARGS GRT_% SKIP_INCREMENTAL_REPAIR HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN %ANTENNA%
route_STEPS := do-5_2_route
route_ODB := 5_2_route
route_HOOKS := PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
route_SETTINGS := DETAILED_ROUTE_% OR_SEED %ANTENNA%
fill_STEPS := do-5_3_fillcell do-5_route do-5_route.sdc
fill_ODB := 5_route
fill_HOOKS := PRE_FILLCELL_TCL POST_FILLCELL_TCL
fill_SETTINGS := FILL_CELLS
eco_STEPS := do-6_1_fill do-6_1_fill.sdc
eco_ODB := 6_1_fill
eco_HOOKS := PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL
eco_SETTINGS := ECO_%
final_STEPS := do-6_final.sdc do-6_report do-gds
final_ODB := 6_final
final_HOOKS := PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
final_SETTINGS := GDS_% ADDITIONAL_GDS RLD_TILE_GDS
# the final DEF comes from the flow, with the routing obstructions taken out
final_FLOW_DEF := 1

LATER_HOOKS := $(foreach stage,$(STAGES) $(BACKEND_STAGES),$($(stage)_HOOKS))
BACKEND_SETTINGS := $(sort $(foreach stage,$(BACKEND_STAGES),$($(stage)_SETTINGS) $($(stage)_HOOKS)))
hooks = $(shell python3 scripts/stage_files.py flow/$(1) $(2))
# wire parasitics, which every stage loads with the design and the ECO stage uses to read extracted wires
RC_FILES := scripts/set_rc.tcl scripts/scale_spef.py
# the tools' make include, whose router options the layout stages take
TOOL_FILES := tools/tools.mk
rc_settings = TECH_LEF=$(TECH_LEF) PLATFORM_DIR=$(PLATFORM_DIR) $(shell python3 scripts/stage_settings.py flow/$(1)/config.mk %_ROUTING_LAYER RLD_LAYER_CAPACITANCE RLD_ESTIMATE_LAYERS RLD_WIRE_VIAS_PER_MM \
    | sed 's/^export //; s/ = \(.*\)/="\1"/')
level_files = $(sort $(filter-out %.sdc,$(wildcard flow/$(1)/*)))
settings = python3 scripts/stage_settings.py flow/$(1)/config.mk $(2);

# $(1) level, $(2) stage, $(3) the stage before it
# Every stamp holds the layout's constraints, since a change of them alone can leave a database as
# it was. Placement stages take every setting but those read only after placement, so that a change of a
# later setting restarts the layout at the stage that reads it.
define layout_stage
$(BUILD)/$(1)/stamps/$(2): FORCE | $(if $(3),$(BUILD)/$(1)/stamps/$(3).done,$(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/flow.sdc)
	$$(call stamp,$(if $(3),$(call results,$(1))/$($(3)_ODB).odb $(BUILD)/$(1)/flow.sdc,$(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/flow.sdc) $($(1)_VIEWS) $(RC_FILES) $(TOOL_FILES) \
	    $(if $(3),$$(call hooks,$(1),$($(2)_HOOKS)) $($(2)_FILES),$$(filter-out flow/$(1)/config.mk $$(call hooks,$(1),$(LATER_HOOKS)),$$(call level_files,$(1)))),$(NUM_CORES),\
	    $(call settings,$(1),$(if $(filter $(2),$(BACKEND_STAGES)),$($(2)_SETTINGS) $($(2)_HOOKS),--without $(BACKEND_SETTINGS))))

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(call results,$(1))
	$(if $(3),,cp $(BUILD)/$(1)/synth/synth.v $(call results,$(1))/1_2_yosys.v)
	$(if $(3),,cp $(BUILD)/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc)
	$$(call ORFS,$(1)) $($(2)_STEPS)
	$(if $($(2)_FLOW_DEF),,ODB_FILE=$(call results,$(1))/$($(2)_ODB).odb DEF_FILE=$(call results,$(1))/$($(2)_ODB).def \
	    $$(call pnr_script,scripts/write_def.tcl) > $(BUILD)/$(1)/stamps/$(2).def.log)
	@touch $$@
endef

$(foreach level,rld_tile rld_top,$(eval $(call layout_stage,$(level),floorplan,)))
$(foreach level,rld_tile rld_top,\
    $(eval $(call layout_stage,$(level),place_gp_skip_io,floorplan))\
    $(eval $(call layout_stage,$(level),place_iop,place_gp_skip_io))\
    $(eval $(call layout_stage,$(level),place_gp,place_iop))\
    $(eval $(call layout_stage,$(level),place_resized,place_gp))\
    $(eval $(call layout_stage,$(level),place_dp,place_resized))\
    $(eval $(call layout_stage,$(level),cts,place_dp))\
    $(eval $(call layout_stage,$(level),grt,cts))\
    $(eval $(call layout_stage,$(level),route,grt))\
    $(eval $(call layout_stage,$(level),fill,route))\
    $(eval $(call layout_stage,$(level),eco,fill))\
    $(eval $(call layout_stage,$(level),final,eco)))

$(foreach stage,$(STAGES) $(BACKEND_STAGES),$(eval $(stage)-tile: $(BUILD)/rld_tile/stamps/$(stage).done))
$(foreach stage,$(STAGES) $(BACKEND_STAGES),$(eval $(stage)-top: $(BUILD)/rld_top/stamps/$(stage).done))
place-tile: $(BUILD)/rld_tile/stamps/place_dp.done
	@$(MAKE) --no-print-directory tile-report
place-top: $(BUILD)/rld_top/stamps/place_dp.done
	@$(MAKE) --no-print-directory top-report
layout-top: $(BUILD)/rld_top/stamps/final.done
	@$(MAKE) --no-print-directory top-final-report
layout-tile: $(BUILD)/rld_tile/stamps/final.done
	@$(MAKE) --no-print-directory tile-final-report

.PHONY: $(foreach stage,$(STAGES) $(BACKEND_STAGES),$(stage)-tile $(stage)-top) layout-tile layout-top top-final-report tile-report tile-final-report top-report

# placed timing, paths and congestion of the tile
tile-report: $(BUILD)/rld_tile/stamps/place_dp.done
	ODB_FILE=$(call results,rld_tile)/3_place.odb SDC_FILE=$(BUILD)/rld_tile/flow.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(call rc_settings,rld_tile) FASTROUTE_TCL=flow/rld_tile/fastroute.tcl REPORT_DIR=$(BUILD)/rld_tile/placed \
	    $(call pnr_script,flow/rld_tile/report_placed.tcl) > $(BUILD)/rld_tile/placed.log
	@cat $(BUILD)/rld_tile/placed/summary.txt

# placed timing, paths and congestion of the top, with the tiles and SRAMs by their slow views
TOP_SLOW_LIBS = $(slow_CORNER_LIB) $(SRAM_SLOW) $(TILE_VIEWS)/rld_tile_slow.lib
top-report: $(BUILD)/rld_top/stamps/place_dp.done
	ODB_FILE=$(call results,rld_top)/3_place.odb SDC_FILE=$(BUILD)/rld_top/flow.sdc REPORT_LIBS="$(TOP_SLOW_LIBS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=flow/rld_top/fastroute.tcl $(call rc_settings,rld_top) \
	    REPORT_DIR=$(BUILD)/rld_top/placed \
	    $(call pnr_script,flow/rld_top/report_placed.tcl) > $(BUILD)/rld_top/placed.log
	@cat $(BUILD)/rld_top/placed/summary.txt
	@grep -A9 GRT-0096 $(BUILD)/rld_top/placed.log | grep -E '^(Metal|TopMetal|Total)'

# clk arrival at the top's registers by branch of the tree, at the slow and fast corners, from the
# routed top's extracted copies of each corner
CLOCK_BRANCHES := $(BUILD)/rld_top/clock_branches
clock-branches: $(BUILD)/rld_top/stamps/final.done
	@mkdir -p $(CLOCK_BRANCHES)
	$(foreach corner,slow fast,CORNER_LIB=$($(corner)_CORNER_LIB) MACRO_LIBS="$($(corner)_TOP_LIBS)" \
	    ODB_FILE=$(call results,rld_top)/6_final.odb SPEF_FILE=$(call results,rld_top)/5_route_$(corner).spef \
	    SDC_FILE=constraints/rld_top.func.sdc SRAM_MASTER=$(SRAM) TILE_MASTER=rld_tile \
	    OUT_FILE=$(CLOCK_BRANCHES)/$(corner).tsv PLATFORM_DIR=$(PLATFORM_DIR) $(call rc_settings,rld_top) \
	    $(call pnr_script,scripts/clock_branches.tcl) > $(CLOCK_BRANCHES)/$(corner).log;)
	@python3 scripts/clock_branches.py --table slow=$(CLOCK_BRANCHES)/slow.tsv --table fast=$(CLOCK_BRANCHES)/fast.tsv \
	    --root-gate u_root_gate.u_cell --out $(CLOCK_BRANCHES)/summary.txt

.PHONY: clock-branches

# timing at the slow and fast corners, area and routing of the finished tile
TILE_FINAL_REPORT := $(BUILD)/rld_tile/final
tile-final-report: $(BUILD)/rld_tile/stamps/final.done
	@mkdir -p $(TILE_FINAL_REPORT)
	$(foreach corner,slow fast,CORNER=$(corner) CORNER_LIB=$($(corner)_CORNER_LIB) \
	    $(if $(filter slow,$(corner)),SUPPLY_VOLTS=$(slow_CORNER_VOLTS)) \
	    ODB_FILE=$(call results,rld_tile)/6_final.odb SPEF_FILE=$(call results,rld_tile)/6_final.spef \
	    SDC_FILE=constraints/rld_tile.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(call rc_settings,rld_tile) REPORT_DIR=$(TILE_FINAL_REPORT) \
	    $(call pnr_script,scripts/report_routed.tcl) > $(TILE_FINAL_REPORT)/$(corner).log;)
	@cat $(TILE_FINAL_REPORT)/summary_slow.txt $(TILE_FINAL_REPORT)/summary_fast.txt
	@grep -A9 GRT-0096 $(call flow_logs,rld_tile)/5_1_grt.log | grep '^Total'
	@echo "router violations $$(grep -c 'violation type' $(call flow_reports,rld_tile)/5_route_drc.rpt)"

# timing at the slow and fast corners, area and routing of the finished top, with the tiles and SRAMs
# by their views at each corner
TOP_FINAL_REPORT := $(BUILD)/rld_top/final
slow_TOP_LIBS = $(SRAM_SLOW) $(TILE_VIEWS)/rld_tile_slow.lib
fast_TOP_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/rld_tile_fast.lib
top-final-report: $(BUILD)/rld_top/stamps/final.done
	@mkdir -p $(TOP_FINAL_REPORT)
	$(foreach corner,slow fast,CORNER=$(corner) CORNER_LIB=$($(corner)_CORNER_LIB) MACRO_LIBS="$($(corner)_TOP_LIBS)" \
	    $(if $(filter slow,$(corner)),SUPPLY_VOLTS=$(slow_CORNER_VOLTS)) \
	    ODB_FILE=$(call results,rld_top)/6_final.odb SPEF_FILE=$(call results,rld_top)/6_final.spef \
	    SDC_FILE=constraints/rld_top.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(call rc_settings,rld_top) REPORT_DIR=$(TOP_FINAL_REPORT) \
	    $(call pnr_script,scripts/report_routed.tcl) > $(TOP_FINAL_REPORT)/$(corner).log;)
	@cat $(TOP_FINAL_REPORT)/summary_slow.txt $(TOP_FINAL_REPORT)/summary_fast.txt
	@grep -A11 GRT-0096 $(call flow_logs,rld_top)/5_1_grt.log | grep '^Total' | tail -1
	@echo "router violations $$(grep -c 'violation type' $(call flow_reports,rld_top)/5_route_drc.rpt), after the ECO stage \
	    $$(cat $(call flow_reports,rld_top)/6_eco_drc.rpt 2>/dev/null | grep -c 'violation type')"
	@cat $(BUILD)/rld_top/reports/eco.txt

# tile views for the top: LEF once, Liberty at each corner in a session of its own
# The clock port's driving cell would be counted into every arc of the model, so the views are
# written from the constraints without the set_driving_cell lines.
$(TILE_VIEWS)/abstract.sdc: constraints/rld_tile.func.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

slow_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
slow_CORNER_VOLTS := 1.08
typ_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
fast_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The views come from the final layout and its extracted wires once it exists, else from placement.
TILE_FINAL := $(wildcard $(BUILD)/rld_tile/stamps/final.done)
TILE_VIEW_STAGE := $(if $(TILE_FINAL),final,place_dp)
TILE_VIEW_SOURCE = $(if $(TILE_FINAL),ODB_FILE=$(call results,rld_tile)/6_final.odb \
    SPEF_FILE=$(TILE_VIEWS)/rld_tile_$*.spef,ODB_FILE=$(call results,rld_tile)/3_place.odb)

# The routed tile extracted with the kit's layer resistances (the flow's own 6_final.spef takes the
# platform's via resistance, a tenth of the kit's), and a copy for each corner with the capacitance
# that sign-off takes there: 1.12 times nominal at the slow corner and 0.88 at the fast one.
$(TILE_VIEWS)/rld_tile.spef: $(BUILD)/rld_tile/stamps/final.done scripts/extract.tcl $(RC_FILES)
	@mkdir -p $(dir $@)
	ODB_FILE=$(call results,rld_tile)/6_final.odb $(call rc_settings,rld_tile) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    SPEF_FILE=$@ $(call pnr_script,scripts/extract.tcl) > $(TILE_VIEWS)/extract.log
slow_SPEF_SCALE := 1.12
typ_SPEF_SCALE := 1.0
fast_SPEF_SCALE := 0.88
$(TILE_VIEWS)/rld_tile_%.spef: $(TILE_VIEWS)/rld_tile.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $($*_SPEF_SCALE) $< $@

$(TILE_VIEWS)/rld_tile_%.lib: $(BUILD)/rld_tile/stamps/$(TILE_VIEW_STAGE).done $(TILE_VIEWS)/abstract.sdc \
    $(if $(TILE_FINAL),$(TILE_VIEWS)/rld_tile_%.spef)
	CORNER=$* CORNER_LIBS=$($*_CORNER_LIB) $(TILE_VIEW_SOURCE) \
	    ABSTRACT_SDC=$(TILE_VIEWS)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(call rc_settings,rld_tile) LIB_FILE=$@ \
	    $(if $(filter slow,$*),LEF_FILE=$(TILE_VIEWS)/rld_tile.lef) \
	    $(call pnr_script,scripts/abstract.tcl) > $(TILE_VIEWS)/$*.log

abstract-tile: $(TILE_VIEWS)/rld_tile_slow.lib $(TILE_VIEWS)/rld_tile_typ.lib $(TILE_VIEWS)/rld_tile_fast.lib

# the ECO of release 1.2, whose layout is the top that goes to the chip
include eco/eco.mk

# the top's views for the chip, from the ECO'd layout, one corner a session like the tile's
TOP_VIEWS := $(ECO)/abstract
TOP_VIEW_RESULTS = $(ECO_RESULTS)
TOP_VIEW_DONE = $(ECO)/stamps/layout.done
slow_SRAM_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
typ_SRAM_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
fast_SRAM_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

$(TOP_VIEWS)/abstract.sdc: constraints/rld_top.func.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/rld_top.spef: $(TOP_VIEW_DONE) scripts/extract.tcl $(RC_FILES)
	@mkdir -p $(dir $@)
	ODB_FILE=$(TOP_VIEW_RESULTS)/6_final.odb $(call rc_settings,rld_top) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    SPEF_FILE=$@ $(call pnr_script,scripts/extract.tcl) > $(TOP_VIEWS)/extract.log

$(TOP_VIEWS)/rld_top_%.spef: $(TOP_VIEWS)/rld_top.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $($*_SPEF_SCALE) $< $@

$(TOP_VIEWS)/rld_top_%.lib: $(TOP_VIEW_DONE) $(TOP_VIEWS)/abstract.sdc $(TOP_VIEWS)/rld_top_%.spef \
    $(TILE_VIEWS)/rld_tile_%.lib scripts/abstract.tcl
	CORNER=$* CORNER_LIBS="$($*_CORNER_LIB) $($*_SRAM_LIB) $(TILE_VIEWS)/rld_tile_$*.lib" \
	    ODB_FILE=$(TOP_VIEW_RESULTS)/6_final.odb SPEF_FILE=$(TOP_VIEWS)/rld_top_$*.spef \
	    ABSTRACT_SDC=$(TOP_VIEWS)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(call rc_settings,rld_top) LIB_FILE=$@ \
	    $(if $(filter slow,$*),LEF_FILE=$(TOP_VIEWS)/rld_top.lef) \
	    $(call pnr_script,scripts/abstract.tcl) > $(TOP_VIEWS)/$*.log

abstract-top: $(TOP_VIEWS)/rld_top_slow.lib $(TOP_VIEWS)/rld_top_typ.lib $(TOP_VIEWS)/rld_top_fast.lib

# capacitance per um of each layer, fitted to the extraction of each routed level, for the levels'
# RLD_LAYER_CAPACITANCE settings
layer-capacitance: $(TILE_VIEWS)/rld_tile.spef $(TOP_VIEWS)/rld_top.spef
	python3 scripts/layer_capacitance.py $(call results,rld_tile)/6_final.def $(TILE_VIEWS)/rld_tile.spef
	python3 scripts/layer_capacitance.py $(TOP_VIEW_RESULTS)/6_final.def $(TOP_VIEWS)/rld_top.spef

# hand-off: GDS, LEF, Liberty at each corner, netlist, SPEF and the constraints of both modes, for each level
# The constraints are written out on the final netlist, so that the port budgets hold the register clock pin
# that the mean clock arrival picked and read without the sign-off command's helpers.
HANDOFF := $(BUILD)/handoff
rld_tile_HANDOFF_LIBS = $(slow_CORNER_LIB)
rld_top_HANDOFF_LIBS = $(slow_CORNER_LIB) $(slow_SRAM_LIB) $(TILE_VIEWS)/rld_tile_slow.lib

# each level's final layout and views: the tile's own, the top's from the ECO
handoff_results = $(if $(filter rld_top,$(1)),$(TOP_VIEW_RESULTS),$(call results,$(1)))
handoff_done = $(if $(filter rld_top,$(1)),$(TOP_VIEW_DONE),$(BUILD)/$(1)/stamps/final.done)
handoff_views = $(if $(filter rld_top,$(1)),$(TOP_VIEWS),$(TILE_VIEWS))

# $(1) level, $(2) mode
define handoff_constraints
$(HANDOFF)/$(1).$(2).sdc: $(call handoff_done,$(1)) constraints/$(1).$(2).sdc scripts/write_constraints.tcl \
    $(call handoff_views,$(1))/$(1).spef $(TILE_VIEWS)/rld_tile_slow.lib
	@mkdir -p $(HANDOFF)
	CORNER_LIBS="$$($(1)_HANDOFF_LIBS)" ODB_FILE=$(call handoff_results,$(1))/6_final.odb \
	    SPEF_FILE=$(call handoff_views,$(1))/$(1).spef CONSTRAINTS=constraints/$(1).$(2).sdc OUT_FILE=$$@ \
	    $$(call pnr_script,scripts/write_constraints.tcl) > $$@.log
endef
$(foreach level,rld_tile rld_top,$(foreach mode,func shift,$(eval $(call handoff_constraints,$(level),$(mode)))))

handoff_files = $(1).gds $(1).lef $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc

handoff: abstract-tile abstract-top $(foreach level,rld_tile rld_top,$(HANDOFF)/$(level).func.sdc $(HANDOFF)/$(level).shift.sdc)
	$(foreach level,rld_tile rld_top,\
	    cp $(call handoff_results,$(level))/6_final.gds $(HANDOFF)/$(level).gds; \
	    cp $(call handoff_results,$(level))/6_final.v $(HANDOFF)/$(level).v; \
	    cp $(call handoff_views,$(level))/$(level).lef $(call handoff_views,$(level))/$(level).spef \
	        $(call handoff_views,$(level))/$(level)_slow.lib $(call handoff_views,$(level))/$(level)_typ.lib \
	        $(call handoff_views,$(level))/$(level)_fast.lib $(HANDOFF)/;)
	cd $(HANDOFF) && sha256sum $(foreach level,rld_tile rld_top,$(call handoff_files,$(level))) > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

.PHONY: abstract-top handoff layer-capacitance

# equivalence of the final netlist with the RTL
# The scan enable and test mode are held low, and the scan outputs, which the layout rewires to the
# chains, are compared on neither side.
rld_tile_EQUIV_HELD := scan_en=0 test_mode=0
rld_tile_EQUIV_REWIRED := scan_out

equiv-tile: $(BUILD)/rld_tile/stamps/final.done
	$(call equivalence,$(BUILD)/rld_tile/equiv,rld_tile,$(call results,rld_tile)/6_final.v,$(STDCELL_SLOW),\
	    $(BUILD)/rld_tile/synth/stages,clk,$(rld_tile_EQUIV_HELD),$(rld_tile_EQUIV_REWIRED),$(rld_tile_RTL))

# The top's netlist holds the tiles and SRAMs as cells, so both are boxes of the reference. The tile
# chains pass through the tiles, and the top's own are stitched by the layout, so no scan output is
# compared.
rld_top_EQUIV_HELD := scan_en=0 test_mode=0
rld_top_EQUIV_REWIRED := scan_out
rld_top_EQUIV_MACROS = $(SRAM_SLOW) $(TILE_VIEWS)/rld_tile_slow.lib

equiv-top: $(BUILD)/rld_top/stamps/final.done
	EQUIV_MACRO_LIBS="$(rld_top_EQUIV_MACROS)" \
	$(call equivalence,$(BUILD)/rld_top/equiv,rld_top,$(call results,rld_top)/6_final.v,$(STDCELL_SLOW),\
	    $(BUILD)/rld_top/synth/stages,clk pclk,$(rld_top_EQUIV_HELD),$(rld_top_EQUIV_REWIRED),$(rld_top_RTL))

# pictures of the layouts, the tile routed once its final layout exists
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
$(BUILD)/pictures/rld_tile.png: $(BUILD)/rld_tile/stamps/$(TILE_VIEW_STAGE).done
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" \
	    DEF_FILE=$(call results,rld_tile)/$(if $(TILE_FINAL),6_final.def,3_place.def) \
	    PNG_FILE=$@ openroad -no_init -exit scripts/picture.tcl > $(BUILD)/pictures/rld_tile.log

# the copy in the documents, small enough to keep in the repository
doc/images/rld_tile.png: $(BUILD)/pictures/rld_tile.png
	@mkdir -p $(dir $@)
	convert $< -resize 600x -colors 64 -strip $@

TOP_FINAL := $(wildcard $(BUILD)/rld_top/stamps/final.done)
$(BUILD)/pictures/rld_top.png: $(BUILD)/rld_top/stamps/$(if $(TOP_FINAL),final,place_dp).done
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SRAM_LEF) $(TILE_VIEWS)/rld_tile.lef" \
	    DEF_FILE=$(call results,rld_top)/$(if $(TOP_FINAL),6_final.def,3_place.def) \
	    PNG_FILE=$@ openroad -no_init -exit scripts/picture.tcl > $(BUILD)/pictures/rld_top.log

doc/images/rld_top.png: $(BUILD)/pictures/rld_top.png
	@mkdir -p $(dir $@)
	convert $< -resize 800x -colors 64 -strip $@

pictures: $(BUILD)/pictures/rld_tile.png $(BUILD)/pictures/rld_top.png

# verification
TEST ?= workload
SEED ?= 1
$(BUILD)/sim/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL $(RTL) $(KIT_MODELS) $(sort $(wildcard tb/*.sv)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim: $(BUILD)/sim/files.f
	$(call simulate,rld_top_tb,$(BUILD)/sim/files.f,$(TEST),$(SEED))

# the other lane counts: every run at two lanes, and three lanes refused at elaboration
BENCH_TESTS := workload forward back gaps tlast abort core_reset apb_reset resets registers vectors
REFUSED_LANES ?= 3

$(BUILD)/sim/lanes%.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL +define+RLD_LANES=$* $(RTL) $(KIT_MODELS) $(sort $(wildcard tb/*.sv)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim-lanes2: $(BUILD)/sim/lanes2.f
	@$(foreach test,$(BENCH_TESTS),\
	    if $(call simulate,rld_top_tb,$<,$(test),1) > $(BUILD)/sim/lanes2_$(test).log 2>&1 \
	        && grep -q '^BENCH PASS' $(BUILD)/sim/lanes2_$(test).log; then \
	        echo "lanes 2: $(test) passes"; \
	    else echo "lanes 2: $(test) FAILS, see $(BUILD)/sim/lanes2_$(test).log"; exit 1; fi;)
	@echo "PASS lanes 2: every run"

check-lanes-refused: $(BUILD)/sim/lanes$(REFUSED_LANES).f
	@if $(call elaborate,rld_top_tb,$<) > $(BUILD)/sim/lanes$(REFUSED_LANES)_elab.log 2>&1; then \
	    echo "FAIL lanes $(REFUSED_LANES): elaboration accepted it"; exit 1; fi
	@for level in rld_tile rld_top; do \
	    if ! grep -q "$$level supports 2 or 4 lanes, not $(REFUSED_LANES)" $(BUILD)/sim/lanes$(REFUSED_LANES)_elab.log; then \
	        echo "FAIL lanes $(REFUSED_LANES): no refusal from $$level (log $(BUILD)/sim/lanes$(REFUSED_LANES)_elab.log)"; \
	        exit 1; fi; done
	@echo "PASS lanes $(REFUSED_LANES): refused by both levels at elaboration"

.PHONY: sim-lanes2 check-lanes-refused

model-test:
	python3 -m pytest model checks/test_power_breakdown.py -q

bench:
	signoff run signoff/rld_top.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/rld_tile $(BUILD)/rld_top $(BUILD)/sim $(BUILD)/pictures

# own checks
-include checks/*.mk
