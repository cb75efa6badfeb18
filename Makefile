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

.PHONY: all synth-tile floorplan-tile place-tile abstract-tile synth-top place-top pictures \
        model-test sim bench clean FORCE

all: place-tile synth-top

# content stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a
# step reruns on new content, never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  $(CURDIR)/|  |'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# synthesis settings of each level
rld_tile_RESETS := rst_n
rld_tile_LIBS := $(STDCELL_SLOW)
rld_tile_BLACKBOXES :=
rld_tile_MACROS :=

TILE_VIEWS := $(BUILD)/rld_tile/abstract
TILE_SLOW := $(wildcard $(TILE_VIEWS)/rld_tile_slow.lib)
rld_top_RESETS := rst_n presetn
rld_top_LIBS := $(STDCELL_SLOW) $(SRAM_SLOW) $(TILE_SLOW)
rld_top_BLACKBOXES := $(if $(TILE_SLOW),,rld_tile)
rld_top_MACROS := rld_tile $(SRAM)

# synthesis
$(BUILD)/%/stamps/synth: FORCE
	$(call stamp,$(RTL) constraints/$*.func.sdc tools/synth.tcl $($*_LIBS),$($*_RESETS) $($*_BLACKBOXES) $($*_MACROS))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(dir $@)
	env DESIGN_NAME=$* SYNTH_DIR=$(abspath $(dir $@)) NUM_CORES=$(NUM_CORES) \
	    SYNTH_LIBS="$($*_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) \
	    SYNTH_SOURCES="$(RTL)" SDC_FILE=constraints/$*.func.sdc SYNTH_RESETS="$($*_RESETS)" \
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

LATER_HOOKS := $(foreach stage,$(STAGES),$($(stage)_HOOKS))
hooks = $(shell python3 scripts/stage_files.py flow/$(1) $(2))
level_files = $(sort $(filter-out %.sdc,$(wildcard flow/$(1)/*)))

# $(1) level, $(2) stage, $(3) the stage before it
define layout_stage
$(BUILD)/$(1)/stamps/$(2): FORCE | $(if $(3),$(BUILD)/$(1)/stamps/$(3).done,$(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/flow.sdc)
	$$(call stamp,$(if $(3),$(call results,$(1))/$($(3)_ODB).odb,$(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/flow.sdc) flow/$(1)/config.mk \
	    $(if $(3),$$(call hooks,$(1),$($(2)_HOOKS)),$$(filter-out flow/$(1)/config.mk $$(call hooks,$(1),$(LATER_HOOKS)),$$(call level_files,$(1)))),$(NUM_CORES))

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(call results,$(1))
	$(if $(3),,cp $(BUILD)/$(1)/synth/synth.v $(call results,$(1))/1_2_yosys.v)
	$(if $(3),,cp $(BUILD)/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc)
	$$(call ORFS,$(1)) $($(2)_STEPS)
	ODB_FILE=$(call results,$(1))/$($(2)_ODB).odb DEF_FILE=$(call results,$(1))/$($(2)_ODB).def \
	    $$(call pnr_script,scripts/write_def.tcl) > $(BUILD)/$(1)/stamps/$(2).def.log
	@touch $$@
endef

$(foreach level,rld_tile rld_top,$(eval $(call layout_stage,$(level),floorplan,)))
$(foreach level,rld_tile rld_top,\
    $(eval $(call layout_stage,$(level),place_gp_skip_io,floorplan))\
    $(eval $(call layout_stage,$(level),place_iop,place_gp_skip_io))\
    $(eval $(call layout_stage,$(level),place_gp,place_iop))\
    $(eval $(call layout_stage,$(level),place_resized,place_gp))\
    $(eval $(call layout_stage,$(level),place_dp,place_resized)))

$(foreach stage,$(STAGES),$(eval $(stage)-tile: $(BUILD)/rld_tile/stamps/$(stage).done))
place-tile: $(BUILD)/rld_tile/stamps/place_dp.done
	@$(MAKE) --no-print-directory tile-report
place-top: $(BUILD)/rld_top/stamps/place_dp.done

.PHONY: $(foreach stage,$(STAGES),$(stage)-tile) tile-report

# placed timing, paths and congestion of the tile
tile-report: $(BUILD)/rld_tile/stamps/place_dp.done
	ODB_FILE=$(call results,rld_tile)/3_place.odb SDC_FILE=$(BUILD)/rld_tile/flow.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=flow/rld_tile/fastroute.tcl REPORT_DIR=$(BUILD)/rld_tile/placed \
	    $(call pnr_script,flow/rld_tile/report_placed.tcl) > $(BUILD)/rld_tile/placed.log
	@cat $(BUILD)/rld_tile/placed/summary.txt

# tile views for the top: LEF once, Liberty at each corner in a session of its own
# The clock port's driving cell would be counted into every arc of the model, so the views are
# written from the constraints without the set_driving_cell lines.
$(TILE_VIEWS)/abstract.sdc: constraints/rld_tile.func.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

slow_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
typ_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
fast_CORNER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

$(TILE_VIEWS)/rld_tile_%.lib: $(BUILD)/rld_tile/stamps/place_dp.done $(TILE_VIEWS)/abstract.sdc
	CORNER=$* CORNER_LIB=$($*_CORNER_LIB) ODB_FILE=$(call results,rld_tile)/3_place.odb \
	    ABSTRACT_SDC=$(TILE_VIEWS)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILE=$@ \
	    $(if $(filter slow,$*),LEF_FILE=$(TILE_VIEWS)/rld_tile.lef) \
	    $(call pnr_script,scripts/abstract.tcl) > $(TILE_VIEWS)/$*.log

abstract-tile: $(TILE_VIEWS)/rld_tile_slow.lib $(TILE_VIEWS)/rld_tile_typ.lib $(TILE_VIEWS)/rld_tile_fast.lib

# pictures of the placed layouts
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
$(BUILD)/pictures/rld_tile.png: $(BUILD)/rld_tile/stamps/place_dp.done
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" DEF_FILE=$(call results,rld_tile)/3_place.def \
	    PNG_FILE=$@ openroad -no_init -exit scripts/picture.tcl > $(BUILD)/pictures/rld_tile.log

$(BUILD)/pictures/rld_top.png: $(BUILD)/rld_top/stamps/place_dp.done
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SRAM_LEF) $(TILE_VIEWS)/rld_tile.lef" \
	    DEF_FILE=$(call results,rld_top)/3_place.def \
	    PNG_FILE=$@ openroad -no_init -exit scripts/picture.tcl > $(BUILD)/pictures/rld_top.log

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

model-test:
	python3 -m pytest model -q

bench:
	signoff run signoff/rld_top.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/rld_tile $(BUILD)/rld_top $(BUILD)/sim $(BUILD)/pictures
