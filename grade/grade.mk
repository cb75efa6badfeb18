# the 175 MHz speed grade beside the 150 MHz macro
# Its levels, rld_tile_175 and rld_top_175, build the same sources with the grade's constraints
# (constraints/*_175.*.sdc) and settings (flow/rld_tile_175, flow/rld_top_175), which include the 150 MHz
# levels' settings and use their scripts. Each has build folders of its own, so that no 150 MHz stage
# reruns for an edit of the grade.

.PHONY: abstract-tile-175

# the grade's tile views for the grade's top
$(eval $(call tile_views,rld_tile_175,$(GRADE_TILE_VIEWS)))
abstract-tile-175: $(GRADE_TILE_VIEWS)/rld_tile_slow.lib $(GRADE_TILE_VIEWS)/rld_tile_typ.lib $(GRADE_TILE_VIEWS)/rld_tile_fast.lib \
    $(GRADE_TILE_VIEWS)/rld_tile_antenna.lef

# The grade's tile is synthesized at release 1.2's target with the grade's period on the failing path
# groups alone (flow/rld_tile_175/synth.sdc).
rld_tile_175_SYNTH_SDC := $(BUILD)/rld_tile_175/synth.sdc
$(BUILD)/rld_tile_175/synth.sdc: constraints/rld_tile.func.sdc flow/rld_tile_175/synth.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@
$(BUILD)/rld_tile_175/stamps/synth: $(BUILD)/rld_tile_175/synth.sdc

# Failing endpoints at the grade's period sorted into the path classes of the closure plan, at the slow
# corner: the tile alone, the top with the tiles' views, and flat across both.
# $(1) target, $(2) output folder, $(3) tile level, $(4) tile views, $(5) top results, $(6) the top's done stamp
GRADE_CLASS_SLACK := 0.3
class_session = LIB_FILES="$(1)" SDC_FILE=$(2) OUT_FILE=$(3).tsv SLACK_MAX=$(GRADE_CLASS_SLACK) \
    TECH_LEF=$(TECH_LEF) PLATFORM_DIR=$(PLATFORM_DIR)
define path_classes
$(1): $(BUILD)/$(3)/stamps/final.done $(4)/rld_tile_slow.spef $(4)/rld_tile_slow.lib $(6)
	@mkdir -p $(2)
	$$(call class_session,$$(slow_CORNER_LIB),constraints/rld_tile_175.func.sdc,$(2)/tile) $$(call rc_settings,$(3)) \
	    ODB_FILE=$(call results,$(3))/6_final.odb SPEF_FILE=$(4)/rld_tile_slow.spef \
	    $$(call pnr_script,scripts/endpoint_slacks.tcl) > $(2)/tile.log
	$$(call class_session,$$(slow_CORNER_LIB) $$(call top_libs,slow,$(4)),constraints/rld_top_175.func.sdc,$(2)/top) \
	    $$(call rc_settings,rld_top) ODB_FILE=$(5)/6_final.odb SPEF_FILE=$(5)/5_route_slow.spef \
	    $$(call pnr_script,scripts/endpoint_slacks.tcl) > $(2)/top.log
	$$(call class_session,$$(slow_CORNER_LIB) $$(SRAM_SLOW),constraints/rld_top_175.func.sdc,$(2)/flat) \
	    TOP_NETLIST=$(5)/6_final.v TOP_SPEF=$(5)/5_route_slow.spef DESIGN=rld_top \
	    TILE_NETLIST=$(call results,$(3))/6_final.v TILE_SPEF=$(4)/rld_tile_slow.spef TILE_MASTER=rld_tile \
	    $$(call pnr_script,scripts/endpoint_slacks.tcl) > $(2)/flat.log
	@grep -h '^endpoint slacks' $(2)/tile.log $(2)/top.log $(2)/flat.log
	python3 scripts/path_classes.py tile=$(2)/tile.tsv top=$(2)/top.tsv flat=$(2)/flat.tsv | tee $(2)/classes.txt
	python3 scripts/path_classes.py --under $(GRADE_CLASS_SLACK) tile=$(2)/tile.tsv top=$(2)/top.tsv flat=$(2)/flat.tsv \
	    > $(2)/classes_near.txt
endef

# the 150 MHz levels at the grade's period, without a new layout, and the grade's own routed levels
$(eval $(call path_classes,grade-study,$(BUILD)/grade_175_study,rld_tile,$(TILE_VIEWS),$(TOP_VIEW_RESULTS),$(TOP_VIEW_DONE)))
$(eval $(call path_classes,grade-classes,$(BUILD)/rld_top_175/classes,rld_tile_175,$(GRADE_TILE_VIEWS),$(call results,rld_top_175),$(BUILD)/rld_top_175/stamps/final.done))

.PHONY: grade-study grade-classes

# the grade's tile places its pins as release 1.2's tile LEF has them, which comes with its slow view
$(BUILD)/rld_tile_175/stamps/place_iop: $(TILE_VIEWS)/rld_tile_slow.lib

# the grade's top views, from its final layout
GRADE_TOP := $(BUILD)/rld_top_175
GRADE_TOP_RESULTS = $(call results,rld_top_175)
GRADE_TILE_RESULTS = $(call results,rld_tile_175)
GRADE_TOP_VIEWS := $(GRADE_TOP)/abstract
$(eval $(call top_views,$(GRADE_TOP_VIEWS),$(GRADE_TOP_RESULTS),$(GRADE_TOP)/stamps/final.done,$(GRADE_TILE_VIEWS),rld_top_175))
abstract-top-175: $(GRADE_TOP_VIEWS)/rld_top_slow.lib $(GRADE_TOP_VIEWS)/rld_top_typ.lib $(GRADE_TOP_VIEWS)/rld_top_fast.lib

# the grade's hand-off, in a folder of its own
$(eval $(call handoff_set,-175,$(BUILD)/handoff_175,rld_tile_175,$(GRADE_TILE_VIEWS),rld_top_175,$(GRADE_TOP_RESULTS),$(GRADE_TOP)/stamps/final.done,$(GRADE_TOP_VIEWS),abstract-tile-175 abstract-top-175))

.PHONY: abstract-top-175 handoff-175 grade-checks grade-signoff grade-release

# the project's own checks on the grade: the grade's synthesis and layouts, and the drop-in check of both
# levels' LEFs against release 1.2's outline and pins (make abstract-tile-175 abstract-top-175)
GRADE_CHECKS = $(MAKE) --no-print-directory CHECKS_WORK=$(GRADE_TOP)/checks LAYOUT_CHECKS=$(GRADE_TOP)/checks-layout \
    SYNTH_NETLISTS="$(GRADE_TOP)/synth/synth.v $(BUILD)/rld_tile_175/synth/synth.v" \
    MBIST_NETLIST=$(GRADE_TOP)/synth/synth.v \
    TILE_FINAL_NETLIST=$(GRADE_TILE_RESULTS)/6_final.v TILE_FINAL_SPEF=$(GRADE_TILE_VIEWS)/rld_tile.spef \
    TOP_FINAL_NETLIST=$(GRADE_TOP_RESULTS)/6_final.v TOP_FINAL_SPEF=$(GRADE_TOP_RESULTS)/5_route.spef \
    FLAT_TOP_NETLIST=$(GRADE_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF='$(GRADE_TOP_RESULTS)/5_route_{corner}.spef' \
    FLAT_TILE_NETLIST=$(GRADE_TILE_RESULTS)/6_final.v FLAT_TILE_SPEF='$(GRADE_TILE_VIEWS)/rld_tile_{corner}.spef' \
    FLAT_LEVEL=rld_top_175 FLAT_OUT=$(GRADE_TOP)/checks-layout/flat_timing \
    TM2_GDS=$(GRADE_TOP_RESULTS)/6_final.gds ANTENNA_GDS=$(GRADE_TOP_RESULTS)/6_final.gds \
    ANTENNA_LEFS="$(STDCELL_LEF) $(SRAM_LEF) $(GRADE_TILE_VIEWS)/rld_tile.lef" \
    IR_TOP_REPORT=$(BUILD)/signoff/rld_top_175/report.json IR_TILE_REPORT=$(BUILD)/signoff/rld_tile_175/report.json \
    IR_TOP_DESIGN=rld_top_175 IR_TILE_DESIGN=rld_tile_175 \
    IR_TOP_GDS=$(GRADE_TOP_RESULTS)/6_final.gds IR_TILE_GDS=$(GRADE_TILE_RESULTS)/6_final.gds \
    FLOW_LEVELS="$(or $(filter %_175,$(FLOW_LEVELS)),rld_tile_175 rld_top_175)" \
    FLOORPLAN_TILE_DEF=$(GRADE_TILE_RESULTS)/3_place.def FLOORPLAN_TOP_DEF=$(GRADE_TOP_RESULTS)/3_place.def \
    FLOORPLAN_TILE_START=$(GRADE_TILE_RESULTS)/2_floorplan.def FLOORPLAN_TILE_CONFIG=flow/rld_tile_175/config.mk \
    FLOORPLAN_TOP_CONFIG=flow/rld_top_175/config.mk IDLE_PERIOD=5.714 \
    DROPIN_LEFS="tile=$(GRADE_TILE_VIEWS)/rld_tile.lef top=$(GRADE_TOP_VIEWS)/rld_top.lef"

grade-checks:
	$(GRADE_CHECKS) -k sim-checks layout-checks check-dropin

# one of the project's checks on the grade, for its faults: $(MAKE) grade-check-NAME
grade-check-%:
	$(GRADE_CHECKS) check-$*

# one run of the bench at the grade's period, which fails unless the log ends with BENCH PASS
GRADE_PERIOD := 5.714
grade-sim: $(BUILD)/sim/files.f
	@mkdir -p $(GRADE_TOP)
	$(call simulate,rld_top_tb,$<,$(TEST) +period_ns=$(GRADE_PERIOD),$(SEED)) 2>&1 | tee $(GRADE_TOP)/sim_$(TEST)_$(SEED).log
	@python3 scripts/bench_verdict.py $(GRADE_TOP)/sim_$(TEST)_$(SEED).log
.PHONY: grade-sim

# the grade from the checkout to GDS, its whole sign-off at both levels, and the project's own checks on it
grade-signoff:
	$(MAKE) --no-print-directory layout-tile-175
	$(MAKE) --no-print-directory abstract-tile-175
	$(MAKE) --no-print-directory layout-top-175
	$(MAKE) --no-print-directory abstract-top-175
	$(MAKE) --no-print-directory grade-classes clock-branches-175
	signoff run signoff/rld_tile_175.toml
	signoff run signoff/rld_top_175.toml
	$(MAKE) --no-print-directory -k grade-checks

# the release bars of the grade's tile and top
grade-release:
	signoff run signoff/rld_tile_175.toml --release --out $(BUILD)/signoff/release/rld_tile_175
	signoff run signoff/rld_top_175.toml --release --out $(BUILD)/signoff/release/rld_top_175

# pictures of the grade's routed levels
$(BUILD)/pictures/rld_tile_175.png: $(BUILD)/rld_tile_175/stamps/final.done
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" DEF_FILE=$(GRADE_TILE_RESULTS)/6_final.def \
	    PNG_FILE=$@ openroad -no_init -exit scripts/picture.tcl > $(BUILD)/pictures/rld_tile_175.log

$(BUILD)/pictures/rld_top_175.png: $(GRADE_TOP)/stamps/final.done $(GRADE_TILE_VIEWS)/rld_tile_slow.lib
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SRAM_LEF) $(GRADE_TILE_VIEWS)/rld_tile.lef" \
	    DEF_FILE=$(GRADE_TOP_RESULTS)/6_final.def PNG_FILE=$@ openroad -no_init -exit scripts/picture.tcl \
	    > $(BUILD)/pictures/rld_top_175.log

doc/images/rld_tile_175.png: $(BUILD)/pictures/rld_tile_175.png
	convert $< -resize 600x -colors 64 -strip $@

doc/images/rld_top_175.png: $(BUILD)/pictures/rld_top_175.png
	convert $< -resize 800x -colors 64 -strip $@

grade-pictures: doc/images/rld_tile_175.png doc/images/rld_top_175.png
.PHONY: grade-pictures
