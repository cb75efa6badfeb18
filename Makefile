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

# A level of a speed grade (grade/grade.mk) builds the design of its base level in a folder of its own:
# rld_tile_175 is the tile at the grade's clock.
GRADES := 175
GRADE_LEVELS := $(foreach grade,$(GRADES),rld_tile_$(grade) rld_top_$(grade))
design_of = $(or $(strip $(foreach grade,$(GRADES),$(patsubst %_$(grade),%,$(filter %_$(grade),$(1))))),$(1))
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(call design_of,$(1))/base
flow_logs = $(BUILD)/$(1)/logs/ihp-sg13g2/$(call design_of,$(1))/base
flow_reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(call design_of,$(1))/base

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

# the levels of the 175 MHz grade: the same sources, the top with the grade's tile
GRADE_TILE_VIEWS := $(BUILD)/rld_tile_175/abstract
GRADE_TILE_SLOW := $(wildcard $(GRADE_TILE_VIEWS)/rld_tile_slow.lib)
rld_tile_175_RTL := $(rld_tile_RTL)
rld_tile_175_RESETS := $(rld_tile_RESETS)
rld_tile_175_LIBS := $(rld_tile_LIBS)
rld_tile_175_BLACKBOXES := $(rld_tile_BLACKBOXES)
rld_tile_175_MACROS := $(rld_tile_MACROS)
rld_top_175_RTL = $(RTL)
rld_top_175_RESETS := $(rld_top_RESETS)
rld_top_175_LIBS := $(STDCELL_SLOW) $(SRAM_SLOW) $(GRADE_TILE_SLOW)
rld_top_175_BLACKBOXES := $(if $(GRADE_TILE_SLOW),,rld_tile)
rld_top_175_MACROS := $(rld_top_MACROS)
# the grade's tile takes its pins from release 1.2's tile LEF
rld_tile_175_place_iop_FILES := $(TILE_VIEWS)/rld_tile.lef

# synthesis
# A level's synthesis reads its functional constraints, or the file that its _SYNTH_SDC names.
synth_sdc = $(or $($(1)_SYNTH_SDC),constraints/$(1).func.sdc)
$(BUILD)/%/stamps/synth: FORCE
	$(call stamp,$($*_RTL) $(call synth_sdc,$*) tools/synth.tcl $($*_LIBS),$($*_RESETS) $($*_BLACKBOXES) $($*_MACROS))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(dir $@)
	env DESIGN_NAME=$(call design_of,$*) SYNTH_DIR=$(abspath $(dir $@)) NUM_CORES=$(NUM_CORES) \
	    SYNTH_LIBS="$($*_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) \
	    SYNTH_SOURCES="$($*_RTL)" SDC_FILE=$(call synth_sdc,$*) SYNTH_RESETS="$($*_RESETS)" \
	    SYNTH_BLACKBOXES="$($*_BLACKBOXES)" SYNTH_MACROS="$($*_MACROS)" \
	    $(SYNTH) 2>&1 | tee $(dir $@)synth.log
	@cat $(dir $@)synth_count.txt

synth-tile: $(BUILD)/rld_tile/synth/synth.v
synth-top: $(BUILD)/rld_top/synth/synth.v


# constraints of the layout: the functional mode, with the level's own additions (a grade's level takes
# those of its base level and its own)
$(BUILD)/%/flow.sdc: constraints/%.func.sdc FORCE
	@mkdir -p $(dir $@)
	@cat constraints/$*.func.sdc $(wildcard flow/$(call design_of,$*)/layout.sdc) \
	    $(if $(filter-out $*,$(call design_of,$*)),$(wildcard flow/$*/layout.sdc)) > $@.new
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
rld_top_VIEWS = $(wildcard $(TILE_VIEWS)/rld_tile.lef $(TILE_VIEWS)/rld_tile_antenna.lef $(TILE_VIEWS)/rld_tile_*.lib)
rld_top_175_VIEWS = $(wildcard $(GRADE_TILE_VIEWS)/rld_tile.lef $(GRADE_TILE_VIEWS)/rld_tile_antenna.lef \
    $(GRADE_TILE_VIEWS)/rld_tile_*.lib)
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
eco_SETTINGS := ECO_% %ANTENNA%
final_STEPS := do-6_final.sdc do-6_report do-gds
final_ODB := 6_final
final_HOOKS := PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
final_SETTINGS := GDS_% ADDITIONAL_GDS RLD_TILE_GDS
# the final DEF comes from the flow, with the routing obstructions taken out
final_FLOW_DEF := 1

LATER_HOOKS := $(foreach stage,$(STAGES) $(BACKEND_STAGES),$($(stage)_HOOKS))
BACKEND_SETTINGS := $(sort $(foreach stage,$(BACKEND_STAGES),$($(stage)_SETTINGS) $($(stage)_HOOKS)))
hooks = $(shell python3 scripts/stage_files.py flow/$(1) $(2))
# a grade's level reads its base level's scripts too
# wire parasitics, which every stage loads with the design and the ECO stage uses to read extracted wires
RC_FILES := scripts/set_rc.tcl scripts/scale_spef.py
# the tools' make include, whose router options the layout stages take
TOOL_FILES := tools/tools.mk
rc_settings = TECH_LEF=$(TECH_LEF) PLATFORM_DIR=$(PLATFORM_DIR) $(shell python3 scripts/stage_settings.py flow/$(1)/config.mk %_ROUTING_LAYER RLD_LAYER_CAPACITANCE RLD_ESTIMATE_LAYERS RLD_WIRE_VIAS_PER_MM \
    | sed 's/^export //; s/ = \(.*\)/="\1"/')
level_files = $(sort $(filter-out %.sdc,$(wildcard flow/$(1)/* $(if $(filter-out $(1),$(call design_of,$(1))),flow/$(call design_of,$(1))/*))))
settings = python3 scripts/stage_settings.py flow/$(1)/config.mk $(2);

# $(1) level, $(2) stage, $(3) the stage before it
# Every stamp holds the layout's constraints, since a change of them alone can leave a database as
# it was. Placement stages take every setting but those read only after placement, so that a change of a
# later setting restarts the layout at the stage that reads it.
define layout_stage
$(BUILD)/$(1)/stamps/$(2): FORCE | $(if $(3),$(BUILD)/$(1)/stamps/$(3).done,$(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/flow.sdc)
	$$(call stamp,$(if $(3),$(call results,$(1))/$($(3)_ODB).odb $(BUILD)/$(1)/flow.sdc,$(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/flow.sdc) $($(1)_VIEWS) $(RC_FILES) $(TOOL_FILES) \
	    $(if $(3),$$(call hooks,$(1),$($(2)_HOOKS)) $($(2)_FILES) $($(1)_$(2)_FILES),$$(filter-out %/config.mk $$(call hooks,$(1),$(LATER_HOOKS)),$$(call level_files,$(1)))),$(NUM_CORES),\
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

LAYOUT_LEVELS = rld_tile rld_top $(GRADE_LEVELS)
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),floorplan,)))
$(foreach level,$(LAYOUT_LEVELS),\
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

# $(1) the targets' suffix, $(2) the tile's level, $(3) the top's level, $(4) the folder of the tile's views:
# the stage targets, and the reports of each level
define level_targets
$(foreach stage,$(STAGES) $(BACKEND_STAGES),$(stage)-tile$(1): $(BUILD)/$(2)/stamps/$(stage).done
$(stage)-top$(1): $(BUILD)/$(3)/stamps/$(stage).done
)
place-tile$(1): $(BUILD)/$(2)/stamps/place_dp.done
	@$$(MAKE) --no-print-directory tile-report$(1)
place-top$(1): $(BUILD)/$(3)/stamps/place_dp.done
	@$$(MAKE) --no-print-directory top-report$(1)
layout-top$(1): $(BUILD)/$(3)/stamps/final.done
	@$$(MAKE) --no-print-directory top-final-report$(1)
layout-tile$(1): $(BUILD)/$(2)/stamps/final.done
	@$$(MAKE) --no-print-directory tile-final-report$(1)

.PHONY: $(foreach stage,$(STAGES) $(BACKEND_STAGES),$(stage)-tile$(1) $(stage)-top$(1)) layout-tile$(1) layout-top$(1) \
    top-final-report$(1) tile-report$(1) tile-final-report$(1) top-report$(1) clock-branches$(1)

# placed timing, paths and congestion of the tile
tile-report$(1): $(BUILD)/$(2)/stamps/place_dp.done
	ODB_FILE=$(call results,$(2))/3_place.odb SDC_FILE=$(BUILD)/$(2)/flow.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) $$(call rc_settings,$(2)) FASTROUTE_TCL=flow/rld_tile/fastroute.tcl REPORT_DIR=$(BUILD)/$(2)/placed \
	    $$(call pnr_script,flow/rld_tile/report_placed.tcl) > $(BUILD)/$(2)/placed.log
	@cat $(BUILD)/$(2)/placed/summary.txt

# placed timing, paths and congestion of the top, with the tiles and SRAMs by their slow views
top-report$(1): $(BUILD)/$(3)/stamps/place_dp.done
	ODB_FILE=$(call results,$(3))/3_place.odb SDC_FILE=$(BUILD)/$(3)/flow.sdc REPORT_LIBS="$$(slow_CORNER_LIB) $(call top_libs,slow,$(4))" \
	    PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=flow/rld_top/fastroute.tcl $$(call rc_settings,$(3)) \
	    REPORT_DIR=$(BUILD)/$(3)/placed \
	    $$(call pnr_script,flow/rld_top/report_placed.tcl) > $(BUILD)/$(3)/placed.log
	@cat $(BUILD)/$(3)/placed/summary.txt
	@grep -A9 GRT-0096 $(BUILD)/$(3)/placed.log | grep -E '^(Metal|TopMetal|Total)'

# clk arrival at the top's registers by branch of the tree, at the slow and fast corners, from the
# routed top's extracted copies of each corner
clock-branches$(1): $(BUILD)/$(3)/stamps/final.done
	@mkdir -p $(BUILD)/$(3)/clock_branches
	$(foreach corner,slow fast,CORNER_LIB=$$($(corner)_CORNER_LIB) MACRO_LIBS="$(call top_libs,$(corner),$(4))" \
	    ODB_FILE=$(call results,$(3))/6_final.odb SPEF_FILE=$(call results,$(3))/5_route_$(corner).spef \
	    SDC_FILE=constraints/$(3).func.sdc SRAM_MASTER=$(SRAM) TILE_MASTER=rld_tile \
	    OUT_FILE=$(BUILD)/$(3)/clock_branches/$(corner).tsv PLATFORM_DIR=$(PLATFORM_DIR) $$(call rc_settings,$(3)) \
	    $$(call pnr_script,scripts/clock_branches.tcl) > $(BUILD)/$(3)/clock_branches/$(corner).log;)
	@python3 scripts/clock_branches.py --table slow=$(BUILD)/$(3)/clock_branches/slow.tsv \
	    --table fast=$(BUILD)/$(3)/clock_branches/fast.tsv \
	    --root-gate u_root_gate.u_cell --out $(BUILD)/$(3)/clock_branches/summary.txt

# timing at the slow and fast corners, area and routing of the finished tile
tile-final-report$(1): $(BUILD)/$(2)/stamps/final.done
	@mkdir -p $(BUILD)/$(2)/final
	$(foreach corner,slow fast,CORNER=$(corner) CORNER_LIB=$$($(corner)_CORNER_LIB) \
	    $(if $(filter slow,$(corner)),SUPPLY_VOLTS=$$(slow_CORNER_VOLTS)) \
	    ODB_FILE=$(call results,$(2))/6_final.odb SPEF_FILE=$(call results,$(2))/6_final.spef \
	    SDC_FILE=constraints/$(2).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $$(call rc_settings,$(2)) REPORT_DIR=$(BUILD)/$(2)/final \
	    $$(call pnr_script,scripts/report_routed.tcl) > $(BUILD)/$(2)/final/$(corner).log;)
	@cat $(BUILD)/$(2)/final/summary_slow.txt $(BUILD)/$(2)/final/summary_fast.txt
	@grep -A9 GRT-0096 $(call flow_logs,$(2))/5_1_grt.log | grep '^Total'
	@echo "router violations $$$$(grep -c 'violation type' $(call flow_reports,$(2))/5_route_drc.rpt)"

# timing at the slow and fast corners, area and routing of the finished top, with the tiles and SRAMs
# by their views at each corner
top-final-report$(1): $(BUILD)/$(3)/stamps/final.done
	@mkdir -p $(BUILD)/$(3)/final
	$(foreach corner,slow fast,CORNER=$(corner) CORNER_LIB=$$($(corner)_CORNER_LIB) MACRO_LIBS="$(call top_libs,$(corner),$(4))" \
	    $(if $(filter slow,$(corner)),SUPPLY_VOLTS=$$(slow_CORNER_VOLTS)) \
	    ODB_FILE=$(call results,$(3))/6_final.odb SPEF_FILE=$(call results,$(3))/6_final.spef \
	    SDC_FILE=constraints/$(3).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $$(call rc_settings,$(3)) REPORT_DIR=$(BUILD)/$(3)/final \
	    $$(call pnr_script,scripts/report_routed.tcl) > $(BUILD)/$(3)/final/$(corner).log;)
	@cat $(BUILD)/$(3)/final/summary_slow.txt $(BUILD)/$(3)/final/summary_fast.txt
	@grep -A11 GRT-0096 $(call flow_logs,$(3))/5_1_grt.log | grep '^Total' | tail -1
	@echo "router violations $$$$(grep -c 'violation type' $(call flow_reports,$(3))/5_route_drc.rpt), after the ECO stage \
	    $$$$(cat $(call flow_reports,$(3))/6_eco_drc.rpt 2>/dev/null | grep -c 'violation type')"
	@cat $(BUILD)/$(3)/reports/eco.txt
endef

# the SRAMs' and tiles' views of the top at a corner: $(call top_libs,CORNER,TILE_VIEWS)
top_libs = $(if $(filter slow,$(1)),$(SRAM_SLOW),$(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib) $(2)/rld_tile_$(1).lib
slow_TOP_LIBS = $(call top_libs,slow,$(TILE_VIEWS))
fast_TOP_LIBS = $(call top_libs,fast,$(TILE_VIEWS))
$(eval $(call level_targets,,rld_tile,rld_top,$(TILE_VIEWS)))
$(foreach grade,$(GRADES),$(eval $(call level_targets,-$(grade),rld_tile_$(grade),rld_top_$(grade),$(BUILD)/rld_tile_$(grade)/abstract)))

# tile views for the top: LEF once, Liberty at each corner in a session of its own
# The clock port's driving cell would be counted into every arc of the model, so the views are
# written from the constraints without the set_driving_cell lines.
slow_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
slow_CORNER_VOLTS := 1.08
typ_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
fast_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
slow_SPEF_SCALE := 1.12
typ_SPEF_SCALE := 1.0
fast_SPEF_SCALE := 0.88

# $(1) the tile's level (rld_tile, or a grade's), $(2) the folder of its views
# The views come from the final layout and its extracted wires once it exists, else from placement.
# The routed tile is extracted with the kit's layer resistances (the flow's own 6_final.spef takes the
# platform's via resistance, a tenth of the kit's), and copied for each corner with the capacitance
# that sign-off takes there: 1.12 times nominal at the slow corner and 0.88 at the fast one.
define tile_views
$(2)/abstract.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(dir $$@)
	grep -v set_driving_cell $$< > $$@

$(1)_FINAL := $$(wildcard $(BUILD)/$(1)/stamps/final.done)
$(1)_VIEW_STAGE := $$(if $$($(1)_FINAL),final,place_dp)

$(2)/rld_tile.spef: $(BUILD)/$(1)/stamps/final.done scripts/extract.tcl $(RC_FILES)
	@mkdir -p $$(dir $$@)
	ODB_FILE=$(call results,$(1))/6_final.odb $$(call rc_settings,$(1)) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    SPEF_FILE=$$@ $$(call pnr_script,scripts/extract.tcl) > $(2)/extract.log

$(2)/rld_tile_%.spef: $(2)/rld_tile.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $$($$*_SPEF_SCALE) $$< $$@

$(2)/rld_tile_%.lib: $(BUILD)/$(1)/stamps/$$($(1)_VIEW_STAGE).done $(2)/abstract.sdc \
    $$(if $$($(1)_FINAL),$(2)/rld_tile_%.spef)
	CORNER=$$* CORNER_LIBS=$$($$*_CORNER_LIB) \
	    $$(if $$($(1)_FINAL),ODB_FILE=$(call results,$(1))/6_final.odb SPEF_FILE=$(2)/rld_tile_$$*.spef,ODB_FILE=$(call results,$(1))/3_place.odb) \
	    ABSTRACT_SDC=$(2)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) $$(call rc_settings,$(1)) LIB_FILE=$$@ \
	    $$(if $$(filter slow,$$*),LEF_FILE=$(2)/rld_tile.lef) \
	    $$(call pnr_script,scripts/abstract.tcl) > $(2)/$$*.log

# the copy of the LEF that the top's layout reads, with each gate area on its pin's layer
$(2)/rld_tile_antenna.lef: $(2)/rld_tile_slow.lib scripts/antenna_lef.py
	python3 scripts/antenna_lef.py $(2)/rld_tile.lef $$@
endef
$(eval $(call tile_views,rld_tile,$(TILE_VIEWS)))
TILE_FINAL := $(rld_tile_FINAL)
TILE_VIEW_STAGE := $(rld_tile_VIEW_STAGE)

abstract-tile: $(TILE_VIEWS)/rld_tile_slow.lib $(TILE_VIEWS)/rld_tile_typ.lib $(TILE_VIEWS)/rld_tile_fast.lib \
    $(TILE_VIEWS)/rld_tile_antenna.lef

# the top's views for the chip, one corner a session like the tile's
slow_SRAM_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
typ_SRAM_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
fast_SRAM_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

# $(1) the folder of the views, $(2) the top's final results, $(3) the stamp of its final layout, $(4) the
# tile's views, $(5) the top's level for constraints and wire settings
define top_views
$(1)/abstract.sdc: constraints/$(5).func.sdc
	@mkdir -p $$(dir $$@)
	grep -v set_driving_cell $$< > $$@

$(1)/rld_top.spef: $(3) scripts/extract.tcl $(RC_FILES)
	@mkdir -p $$(dir $$@)
	ODB_FILE=$(2)/6_final.odb $$(call rc_settings,$(5)) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    SPEF_FILE=$$@ $$(call pnr_script,scripts/extract.tcl) > $(1)/extract.log

$(1)/rld_top_%.spef: $(1)/rld_top.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $$($$*_SPEF_SCALE) $$< $$@

$(1)/rld_top_%.lib: $(3) $(1)/abstract.sdc $(1)/rld_top_%.spef $(4)/rld_tile_%.lib scripts/abstract.tcl
	CORNER=$$* CORNER_LIBS="$$($$*_CORNER_LIB) $$($$*_SRAM_LIB) $(4)/rld_tile_$$*.lib" \
	    ODB_FILE=$(2)/6_final.odb SPEF_FILE=$(1)/rld_top_$$*.spef \
	    ABSTRACT_SDC=$(1)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) $$(call rc_settings,$(5)) LIB_FILE=$$@ \
	    $$(if $$(filter slow,$$*),LEF_FILE=$(1)/rld_top.lef) \
	    $$(call pnr_script,scripts/abstract.tcl) > $(1)/$$*.log
endef

# the top's views, from its final layout
TOP_VIEWS := $(BUILD)/rld_top/abstract
TOP_VIEW_RESULTS = $(call results,rld_top)
TOP_VIEW_DONE = $(BUILD)/rld_top/stamps/final.done
$(eval $(call top_views,$(TOP_VIEWS),$(TOP_VIEW_RESULTS),$(TOP_VIEW_DONE),$(TILE_VIEWS),rld_top))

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
handoff_files = $(1).gds $(1).lef $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc

# $(1) the target's suffix, $(2) the hand-off folder, $(3) the tile's level, $(4) its views, $(5) the top's
# level for constraints, $(6) the top's final results, $(7) the stamp of its final layout, $(8) its views,
# $(9) the targets that write the views
define handoff_set
$(2)/rld_tile.%.sdc: $(BUILD)/$(3)/stamps/final.done constraints/$(3).%.sdc scripts/write_constraints.tcl \
    $(4)/rld_tile.spef $(4)/rld_tile_slow.lib
	@mkdir -p $(2)
	CORNER_LIBS="$$(slow_CORNER_LIB)" ODB_FILE=$(call results,$(3))/6_final.odb \
	    SPEF_FILE=$(4)/rld_tile.spef CONSTRAINTS=constraints/$(3).$$*.sdc OUT_FILE=$$@ \
	    $$(call pnr_script,scripts/write_constraints.tcl) > $$@.log

$(2)/rld_top.%.sdc: $(7) constraints/$(5).%.sdc scripts/write_constraints.tcl $(8)/rld_top.spef $(4)/rld_tile_slow.lib
	@mkdir -p $(2)
	CORNER_LIBS="$$(slow_CORNER_LIB) $$(slow_SRAM_LIB) $(4)/rld_tile_slow.lib" ODB_FILE=$(6)/6_final.odb \
	    SPEF_FILE=$(8)/rld_top.spef CONSTRAINTS=constraints/$(5).$$*.sdc OUT_FILE=$$@ \
	    $$(call pnr_script,scripts/write_constraints.tcl) > $$@.log

handoff$(1): $(9) $(foreach level,rld_tile rld_top,$(2)/$(level).func.sdc $(2)/$(level).shift.sdc)
	cp $(call results,$(3))/6_final.gds $(2)/rld_tile.gds
	cp $(call results,$(3))/6_final.v $(2)/rld_tile.v
	cp $(4)/rld_tile.lef $(4)/rld_tile.spef $(4)/rld_tile_slow.lib $(4)/rld_tile_typ.lib $(4)/rld_tile_fast.lib $(2)/
	cp $(6)/6_final.gds $(2)/rld_top.gds
	cp $(6)/6_final.v $(2)/rld_top.v
	cp $(8)/rld_top.lef $(8)/rld_top.spef $(8)/rld_top_slow.lib $(8)/rld_top_typ.lib $(8)/rld_top_fast.lib $(2)/
	cd $(2) && sha256sum $(foreach level,rld_tile rld_top,$(call handoff_files,$(level))) > SHA256SUMS
	@cat $(2)/SHA256SUMS
endef

# the 150 MHz macro; make handoff writes every grade's views, each in its own folder
$(eval $(call handoff_set,-150,$(HANDOFF),rld_tile,$(TILE_VIEWS),rld_top,$(TOP_VIEW_RESULTS),$(TOP_VIEW_DONE),$(TOP_VIEWS),abstract-tile abstract-top))
handoff: handoff-150 $(foreach grade,$(GRADES),handoff-$(grade))

.PHONY: abstract-top handoff handoff-150 layer-capacitance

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

# one run of the bench, which fails unless the log ends with BENCH PASS
sim: $(BUILD)/sim/files.f
	$(call simulate,rld_top_tb,$(BUILD)/sim/files.f,$(TEST),$(SEED)) 2>&1 | tee $(BUILD)/sim/$(TEST)_$(SEED).log
	@python3 scripts/bench_verdict.py $(BUILD)/sim/$(TEST)_$(SEED).log

# the other lane counts: every run at two lanes, and three lanes refused at elaboration
BENCH_TESTS := workload forward back gaps tlast abort core_reset apb_reset resets registers vectors mbist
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

# the 175 MHz speed grade
include grade/grade.mk

# own checks
-include checks/*.mk
