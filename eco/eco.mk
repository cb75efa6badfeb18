# release 1.2: the ID register, an ECO of release 1.1's routed top
# The frozen design's sources and scripts build the start as they are. The change is a patch that is
# applied to a copy of the sources, and the layout of the start is patched by eco/id_register.tcl.
ECO := $(BUILD)/rld_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/id_register.patch
ECO_RESULTS := $(ECO)/results/ihp-sg13g2/rld_top/base
ECO_REPORTS := $(ECO)/reports/ihp-sg13g2/rld_top/base
ECO_LOGS := $(ECO)/logs/ihp-sg13g2/rld_top/base
START_RESULTS = $(call results,rld_top)

ECO_RTL = $(ECO_SRC)/rtl/rld_pkg.sv $(filter-out $(ECO_SRC)/rtl/rld_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO_BENCH_FILES = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(sort $(wildcard tb/*.sv)))

.PHONY: eco-src eco-synth eco-patch eco-layout eco-report eco-clock-branches eco-sim eco-equiv eco-signoff \
        eco-checks eco-release eco-bench

# patched copy of the sources
$(ECO)/stamps/src: FORCE
	$(call stamp,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv)),)

$(ECO)/stamps/src.done: $(ECO)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $(ECO_PATCH)
	@touch $@

eco-src: $(ECO)/stamps/src.done

# synthesis of the patched copy, with the start's settings, so that registers keep their names
$(ECO)/stamps/synth: FORCE | $(ECO)/stamps/src.done
	$(call stamp,$(ECO_RTL) constraints/rld_top.func.sdc tools/synth.tcl $(rld_top_LIBS),$(rld_top_RESETS) $(rld_top_BLACKBOXES) $(rld_top_MACROS))

$(ECO)/synth/synth.v: $(ECO)/stamps/synth
	@mkdir -p $(dir $@)
	env DESIGN_NAME=rld_top SYNTH_DIR=$(abspath $(dir $@)) NUM_CORES=$(NUM_CORES) \
	    SYNTH_LIBS="$(rld_top_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) \
	    SYNTH_SOURCES="$(ECO_RTL)" SDC_FILE=constraints/rld_top.func.sdc SYNTH_RESETS="$(rld_top_RESETS)" \
	    SYNTH_BLACKBOXES="$(rld_top_BLACKBOXES)" SYNTH_MACROS="$(rld_top_MACROS)" \
	    $(SYNTH) 2>&1 | tee $(dir $@)synth.log
	@cat $(dir $@)synth_count.txt

eco-synth: $(ECO)/synth/synth.v

# the patch's gates: the change at the registers' inputs, mapped by synthesis for area alone
$(ECO)/stamps/patch: FORCE | $(ECO)/stamps/src.done
	$(call stamp,eco/rld_id_patch.sv eco/design_id.py eco/patch_netlist.py $(ECO_SRC)/rtl/rld_apb_regs.sv tools/synth.tcl $(STDCELL_SLOW),)

$(ECO)/patch/patch.tsv: $(ECO)/stamps/patch
	@mkdir -p $(dir $@)
	: > $(dir $@)unclocked.sdc
	env DESIGN_NAME=rld_id_patch SYNTH_DIR=$(abspath $(dir $@)) NUM_CORES=$(NUM_CORES) \
	    SYNTH_LIBS="$(STDCELL_SLOW)" TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) \
	    SYNTH_SOURCES=eco/rld_id_patch.sv SDC_FILE=$(dir $@)unclocked.sdc SYNTH_RESETS= \
	    SYNTH_DEFINES="RLD_DESIGN_ID=$$(python3 eco/design_id.py $(ECO_SRC)/rtl/rld_apb_regs.sv)" \
	    $(SYNTH) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	python3 eco/patch_netlist.py $(dir $@)synth.v > $@
	@cat $(dir $@)synth_count.txt

eco-patch: $(ECO)/patch/patch.tsv

# the patched bench on the patched RTL
$(ECO)/sim/files.f: FORCE | $(ECO)/stamps/src.done
	$(call file_list,+define+FUNCTIONAL $(ECO_RTL) $(KIT_MODELS) $(ECO_BENCH_FILES))

eco-sim: $(ECO)/sim/files.f
	$(call simulate,rld_top_tb,$<,$(TEST),$(SEED)) 2>&1 | tee $(ECO)/sim/$(TEST)_$(SEED).log
	@python3 scripts/bench_verdict.py $(ECO)/sim/$(TEST)_$(SEED).log

eco-bench: $(ECO)/stamps/src.done
	signoff run signoff/rld_top_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci/rld_top_eco-bench

# the ECO on the start's routed top
# The start's final database is the ECO's routed one, and the flow's fill step runs the ECO script as
# its hook, so that the final report and GDS follow as for any top run. The start's logs and reports
# come along, with their dates, so that the ECO's own follow them as the steps of one flow.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/rld_top/config.mk) WORK_HOME=$(abspath $(ECO)) \
    FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS) \
    SYNTH_NETLIST_FILES=$(abspath $(ECO)/synth/synth.v) SDC_FILE=$(abspath $(BUILD)/rld_top/flow.sdc) \
    LAYOUT_SDC=$(abspath $(BUILD)/rld_top/flow.sdc) \
    POST_DENSITY_FILL_TCL=$(abspath eco/id_register.tcl) ECO_PATCH_TABLE=$(abspath $(ECO)/patch/patch.tsv) \
    -o $(abspath $(ECO_RESULTS))/1_2_yosys.v -o $(abspath $(ECO_RESULTS))/1_2_yosys.sdc

ECO_FILES := eco/id_register.tcl eco/patch_netlist.py

$(ECO)/stamps/layout: FORCE | $(BUILD)/rld_top/stamps/final.done $(ECO)/patch/patch.tsv
	$(call stamp,$(START_RESULTS)/6_final.odb $(START_RESULTS)/6_final.sdc $(ECO)/patch/patch.tsv $(ECO_FILES) \
	    flow/rld_top/config.mk $(rld_top_VIEWS) $(RC_FILES) $(TOOL_FILES),$(NUM_CORES))

$(ECO)/stamps/layout.done: $(ECO)/stamps/layout
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp -p $(call flow_logs,rld_top)/* $(ECO_LOGS)/
	cp -p $(call flow_reports,rld_top)/* $(ECO_REPORTS)/
	cp $(START_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(START_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(START_RESULTS)/1_2_yosys.v $(START_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $@

# with the synthesis of the patched copy, which sign-off of the ECO'd top takes as its reference
eco-layout: $(ECO)/stamps/layout.done $(ECO)/synth/synth.v
	@cat $(ECO)/reports/id_register.txt

# timing at the slow and fast corners, the clock branches and the nets routed again, on the ECO'd top
ECO_REPORT := $(ECO)/final
eco-report: $(ECO)/stamps/layout.done
	@mkdir -p $(ECO_REPORT)
	$(foreach corner,slow fast,CORNER=$(corner) CORNER_LIB=$($(corner)_CORNER_LIB) MACRO_LIBS="$($(corner)_TOP_LIBS)" \
	    $(if $(filter slow,$(corner)),SUPPLY_VOLTS=$(slow_CORNER_VOLTS)) \
	    ODB_FILE=$(ECO_RESULTS)/6_final.odb SPEF_FILE=$(ECO_RESULTS)/6_final.spef \
	    SDC_FILE=constraints/rld_top.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(call rc_settings,rld_top) REPORT_DIR=$(ECO_REPORT) \
	    $(call pnr_script,scripts/report_routed.tcl) > $(ECO_REPORT)/$(corner).log;)
	@cat $(ECO_REPORT)/summary_slow.txt $(ECO_REPORT)/summary_fast.txt
	python3 eco/rerouted_nets.py --start $(START_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --out $(ECO_REPORT)/rerouted_nets.txt
	@grep -E '^(patch|added|route|antenna|router|ECO: setup|start: setup)' $(ECO)/reports/id_register.txt

ECO_BRANCHES := $(ECO)/clock_branches
eco-clock-branches: $(ECO)/stamps/layout.done
	@mkdir -p $(ECO_BRANCHES)
	$(foreach corner,slow fast,CORNER_LIB=$($(corner)_CORNER_LIB) MACRO_LIBS="$($(corner)_TOP_LIBS)" \
	    ODB_FILE=$(ECO_RESULTS)/6_final.odb SPEF_FILE=$(ECO_RESULTS)/5_route_$(corner).spef \
	    SDC_FILE=constraints/rld_top.func.sdc SRAM_MASTER=$(SRAM) TILE_MASTER=rld_tile \
	    OUT_FILE=$(ECO_BRANCHES)/$(corner).tsv PLATFORM_DIR=$(PLATFORM_DIR) $(call rc_settings,rld_top) \
	    $(call pnr_script,scripts/clock_branches.tcl) > $(ECO_BRANCHES)/$(corner).log;)
	@python3 scripts/clock_branches.py --table slow=$(ECO_BRANCHES)/slow.tsv --table fast=$(ECO_BRANCHES)/fast.tsv \
	    --root-gate u_root_gate.u_cell --out $(ECO_BRANCHES)/summary.txt

# the ECO'd netlist against the patched RTL, as the start's is proved against its own
eco-equiv: $(ECO)/stamps/layout.done $(ECO)/synth/synth.v
	EQUIV_MACRO_LIBS="$(rld_top_EQUIV_MACROS)" \
	$(call equivalence,$(ECO)/equiv,rld_top,$(ECO_RESULTS)/6_final.v,$(STDCELL_SLOW),\
	    $(ECO)/synth/stages,clk pclk,$(rld_top_EQUIV_HELD),$(rld_top_EQUIV_REWIRED),$(ECO_RTL))

# the project's own checks on the ECO'd top: the patched RTL, bench and synthesis, and the ECO'd layout
ECO_CHECKS = $(MAKE) --no-print-directory CHECKS_WORK=$(ECO)/checks LAYOUT_CHECKS=$(ECO)/checks-layout \
    RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" \
    SYNTH_NETLISTS="$(ECO)/synth/synth.v $(BUILD)/rld_tile/synth/synth.v" \
    TOP_FINAL_NETLIST=$(ECO_RESULTS)/6_final.v TOP_FINAL_SPEF=$(ECO_RESULTS)/5_route.spef \
    FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_TOP_SPEF='$(ECO_RESULTS)/5_route_{corner}.spef' \
    FLAT_OUT=$(ECO)/checks-layout/flat_timing \
    TM2_GDS=$(ECO_RESULTS)/6_final.gds ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds \
    IR_TOP_REPORT=$(BUILD)/signoff/rld_top_eco/report.json IR_TOP_DESIGN=rld_top_eco IR_TOP_GDS=$(ECO_RESULTS)/6_final.gds \
    FLOW_rld_top_LOGS=$(ECO_LOGS) FLOW_rld_top_REPORTS=$(ECO_REPORTS) FLOW_rld_top_RESULTS=$(ECO_RESULTS) \
    FLOW_rld_top_STAMPS=none FLOORPLAN_TOP_DEF=$(ECO_RESULTS)/6_final.def

eco-checks:
	$(ECO_CHECKS) -k sim-checks layout-checks

eco-signoff: $(ECO)/stamps/layout.done $(ECO)/synth/synth.v
	signoff run signoff/rld_top_eco.toml

# one of the project's checks on the ECO'd top, for its faults: $(MAKE) eco-check-NAME
eco-check-%:
	$(ECO_CHECKS) check-$*

# pictures of the ECO'd top and of the patch beside the register block
$(BUILD)/pictures/rld_top_eco.png: $(ECO)/stamps/layout.done
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SRAM_LEF) $(TILE_VIEWS)/rld_tile.lef" \
	    DEF_FILE=$(ECO_RESULTS)/6_final.def PNG_FILE=$@ openroad -no_init -exit scripts/picture.tcl > $(BUILD)/pictures/rld_top_eco.log

ECO_PICTURE_AREA := 5 230 45 272
$(BUILD)/pictures/rld_top_eco_patch.png: $(ECO)/stamps/layout.done
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SRAM_LEF) $(TILE_VIEWS)/rld_tile.lef" \
	    DEF_FILE=$(ECO_RESULTS)/6_final.def PNG_FILE=$@ PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	    openroad -no_init -exit scripts/picture.tcl > $(BUILD)/pictures/rld_top_eco_patch.log

doc/images/rld_top_eco_patch.png: $(BUILD)/pictures/rld_top_eco_patch.png
	convert $< -resize 800x -colors 64 -strip $@

eco-pictures: doc/images/rld_top_eco_patch.png $(BUILD)/pictures/rld_top_eco.png
	convert $(BUILD)/pictures/rld_top_eco.png -resize 800x -colors 64 -strip doc/images/rld_top.png
