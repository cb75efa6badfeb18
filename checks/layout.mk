LAYOUT_CHECKS := $(BUILD)/checks-layout
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_SRAM_LIB = $(KIT)/sg13g2_sram/lib/$(SRAM)

.PHONY: check-flat-timing check-tm2 check-antenna check-ir-split check-flow check-floorplan layout-checks

layout-checks: check-floorplan check-flow check-tm2 check-antenna check-flat-timing check-ir-split

# flat timing of the top with its tiles' netlists and parasitics
# Each corner reads the extracted wires with that corner's capacitance scale, as sign-off does: the
# top's copies from its ECO stage, the tile's from its views.
FLAT_TOP_NETLIST ?= $(call results,rld_top)/6_final.v
FLAT_TOP_SPEF ?= $(call results,rld_top)/5_route_{corner}.spef
FLAT_TILE_NETLIST ?= $(call results,rld_tile)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_VIEWS)/rld_tile_{corner}.spef
FLAT_CLOCK_TREE_BUILT ?= 1
FLAT_MODES ?= func shift
FLAT_OUT ?= $(LAYOUT_CHECKS)/flat_timing
# the level whose constraints of each mode time the flat design: rld_top, or a grade's top
FLAT_LEVEL ?= rld_top
flat_slow_LIBS = $(slow_CORNER_LIB) $(LAYOUT_SRAM_LIB)_slow_1p08V_125C.lib
flat_fast_LIBS = $(fast_CORNER_LIB) $(LAYOUT_SRAM_LIB)_fast_1p32V_m55C.lib

FLAT_SESSION ?= $(call pnr_script,checks/flat_timing.tcl)

check-flat-timing:
	python3 checks/flat_timing.py --session "$(FLAT_SESSION)" \
	    --sram-master $(SRAM) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	    --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) \
	    --clock-tree-built $(FLAT_CLOCK_TREE_BUILT) \
	    $(foreach mode,$(FLAT_MODES),--mode $(mode)=constraints/$(FLAT_LEVEL).$(mode).sdc) \
	    --corner slow="$(flat_slow_LIBS)" --corner fast="$(flat_fast_LIBS)" --out $(FLAT_OUT)

# TopMetal2 spacing of wide lines on the top's final layout
TM2_GDS ?= $(call results,rld_top)/6_final.gds

check-tm2:
	$(LAYOUT_PYTHON) checks/tm2_spacing.py --gds $(TM2_GDS) --top rld_top --layer-map $(PLATFORM_DIR)/sg13g2.map

# antenna ratios of the merged top, tiles and SRAMs included
# The kit's deck protects a net at every metal once any diffusion joins it, so a net into a tile or
# out of one, whose driver only a higher metal reaches, passes it unseen. This reading counts a diode
# only where it is joined at the metal being judged. It takes about 15 minutes on the top.
ANTENNA_GDS ?= $(call results,rld_top)/6_final.gds
ANTENNA_TOP ?= rld_top
ANTENNA_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
# the layout's DEF and the LEFs of its cells, to name the cell under each marker
ANTENNA_DEF ?= $(basename $(ANTENNA_GDS)).def
ANTENNA_LEFS ?= $(STDCELL_LEF) $(SRAM_LEF) $(TILE_VIEWS)/rld_tile.lef

check-antenna:
	python3 checks/antenna.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --kit-deck $(ANTENNA_DECK) \
	    --def $(ANTENNA_DEF) $(foreach lef,$(ANTENNA_LEFS),--lef $(lef)) --out $(LAYOUT_CHECKS)/antenna

# static IR drop shared between the levels
IR_TOP_REPORT ?= $(BUILD)/signoff/rld_top/report.json
IR_TILE_REPORT ?= $(BUILD)/signoff/rld_tile/report.json
IR_TOP_GDS ?= $(call results,rld_top)/6_final.gds
IR_TILE_GDS ?= $(call results,rld_tile)/6_final.gds

# The chip takes 1.5% of the 3% up to the macro's pins (integration notes, Supplies), so both levels
# together keep to the other 1.5%.
IR_MACRO_LIMIT ?= 1.5
IR_TOP_DESIGN ?= rld_top
IR_TILE_DESIGN ?= rld_tile

check-ir-split:
	python3 checks/ir_split.py --top $(IR_TOP_REPORT) --tile $(IR_TILE_REPORT) --limit $(IR_MACRO_LIMIT) \
	    --top-design $(IR_TOP_DESIGN) --tile-design $(IR_TILE_DESIGN) \
	    $(if $(IR_TOP_GDS),--top-gds $(IR_TOP_GDS)) $(if $(IR_TILE_GDS),--tile-gds $(IR_TILE_GDS))

# each level's flow at the last step that ran
# A layout made outside the build's stages, as the ECO'd top, gives its own folders and STAMPS = none, so
# that its logs' dates order the steps.
FLOW_LEVELS ?= rld_tile rld_top
FLOW_PENDING ?= signoff/pending
flow_rld_tile_slow_LIBS = $(slow_CORNER_LIB)
flow_rld_tile_fast_LIBS = $(fast_CORNER_LIB)
flow_rld_top_slow_LIBS = $(slow_CORNER_LIB) $(LAYOUT_SRAM_LIB)_slow_1p08V_125C.lib $(TILE_VIEWS)/rld_tile_slow.lib
flow_rld_top_fast_LIBS = $(fast_CORNER_LIB) $(LAYOUT_SRAM_LIB)_fast_1p32V_m55C.lib $(TILE_VIEWS)/rld_tile_fast.lib

# write data above bit 11, which no register holds (interface, register map)
flow_rld_top_UNREAD := pwdata[31:12]

# the levels of each speed grade, with the grade's tile views at its top
$(foreach grade,$(GRADES),\
    $(eval flow_rld_tile_$(grade)_slow_LIBS = $$(flow_rld_tile_slow_LIBS))\
    $(eval flow_rld_tile_$(grade)_fast_LIBS = $$(flow_rld_tile_fast_LIBS))\
    $(eval flow_rld_top_$(grade)_slow_LIBS = $$(slow_CORNER_LIB) $$(LAYOUT_SRAM_LIB)_slow_1p08V_125C.lib $(BUILD)/rld_tile_$(grade)/abstract/rld_tile_slow.lib)\
    $(eval flow_rld_top_$(grade)_fast_LIBS = $$(fast_CORNER_LIB) $$(LAYOUT_SRAM_LIB)_fast_1p32V_m55C.lib $(BUILD)/rld_tile_$(grade)/abstract/rld_tile_fast.lib)\
    $(eval flow_rld_top_$(grade)_UNREAD := $(flow_rld_top_UNREAD)))

check-flow:
	@failed=""; \
	$(foreach level,$(FLOW_LEVELS),$(call rc_settings,$(level)) python3 checks/flow_check.py --level $(level) \
	    --logs $(or $(FLOW_$(level)_LOGS),$(call flow_logs,$(level))) \
	    --reports $(or $(FLOW_$(level)_REPORTS),$(call flow_reports,$(level))) \
	    --results $(or $(FLOW_$(level)_RESULTS),$(call results,$(level))) \
	    $(if $(filter none,$(FLOW_$(level)_STAMPS)),,--stamps $(or $(FLOW_$(level)_STAMPS),$(BUILD)/$(level)/stamps)) \
	    --session "$(call pnr_script,checks/flow_stage.tcl)" --platform-dir $(PLATFORM_DIR) \
	    --slow-libs "$(flow_$(level)_slow_LIBS)" --fast-libs "$(flow_$(level)_fast_LIBS)" \
	    --unread-inputs "$(flow_$(level)_UNREAD)" --pending $(FLOW_PENDING) --out $(LAYOUT_CHECKS)/flow/$(level) || failed="$$failed $(level)";) \
	if [ -z "$$failed" ]; then echo "PASS flow: $(FLOW_LEVELS)"; else echo "FAIL flow:$$failed"; exit 1; fi

# floorplan and scan targets of both placed levels
FLOORPLAN_TILE_DEF ?= $(call results,rld_tile)/3_place.def
FLOORPLAN_TOP_DEF ?= $(call results,rld_top)/3_place.def
FLOORPLAN_TILE_START ?= $(call results,rld_tile)/2_floorplan.def
FLOORPLAN_TILE_CONFIG ?= flow/rld_tile/config.mk
FLOORPLAN_TOP_CONFIG ?= flow/rld_top/config.mk

check-floorplan:
	@status=0; \
	echo "floorplan check of rld_tile: $(FLOORPLAN_TILE_DEF)"; \
	python3 scripts/check_floorplan.py --level tile --def $(FLOORPLAN_TILE_DEF) \
	    --floorplan-def $(FLOORPLAN_TILE_START) --config $(FLOORPLAN_TILE_CONFIG) \
	    --scan required || status=1; \
	echo "floorplan check of rld_top: $(FLOORPLAN_TOP_DEF)"; \
	python3 scripts/check_floorplan.py --level top --def $(FLOORPLAN_TOP_DEF) \
	    --config $(FLOORPLAN_TOP_CONFIG) --scan required || status=1; \
	if [ $$status = 0 ]; then echo "PASS floorplan: both levels"; else echo "FAIL floorplan: see the lines above"; fi; \
	exit $$status

# a level's LEF against release 1.2's outline and pins (DROPIN_LEFS: NAME=LEF, NAME tile or top), from the
# tables that lef_dropin.py --write made of release 1.2's LEFs
DROPIN_LEFS ?= tile=$(TILE_VIEWS)/rld_tile.lef top=$(TOP_VIEWS)/rld_top.lef
DROPIN_REFERENCE = checks/reference/rld_$(1)_release_1_2.pins

.PHONY: check-dropin
check-dropin:
	@if [ -z "$(DROPIN_LEFS)" ]; then echo "FAIL drop-in: no LEF given (DROPIN_LEFS)"; exit 1; fi
	python3 checks/lef_dropin.py $(foreach pair,$(DROPIN_LEFS),--check $(pair),$(call DROPIN_REFERENCE,$(firstword $(subst =, ,$(pair)))))

# power and static IR drop of both tops during a memory self-test, from the activity of the fault-free test
# in the bench's run mbist, and the drop of the tops together with the tiles' at the workload, which bounds
# the tiles' own during a test (their clocks run, their data stand still); these sign-off runs read the
# tops' DEF and no GDS
SELFTEST_OUT := $(BUILD)/signoff/selftest

.PHONY: selftest-power
selftest-power:
	signoff run signoff/rld_top_selftest.toml --only power,ir --out $(SELFTEST_OUT)/rld_top
	signoff run signoff/rld_top_175_selftest.toml --only power,ir --out $(SELFTEST_OUT)/rld_top_175
	$(MAKE) --no-print-directory check-ir-split IR_TOP_REPORT=$(SELFTEST_OUT)/rld_top/report.json \
	    IR_TOP_DESIGN=rld_top_selftest IR_TOP_GDS=$(call results,rld_top)/6_final.def
	$(MAKE) --no-print-directory check-ir-split IR_TOP_REPORT=$(SELFTEST_OUT)/rld_top_175/report.json \
	    IR_TOP_DESIGN=rld_top_175_selftest IR_TILE_REPORT=$(BUILD)/signoff/rld_tile_175/report.json \
	    IR_TILE_DESIGN=rld_tile_175 IR_TOP_GDS=$(call results,rld_top_175)/6_final.def \
	    IR_TILE_GDS=$(call results,rld_tile_175)/6_final.gds
