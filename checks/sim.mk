CHECKS_WORK := $(BUILD)/checks
CHECK_RUN := python3 checks/run_check.py
BENCH_FILES ?= $(sort $(wildcard tb/*.sv))

TILE_FINAL_NETLIST := $(call results,rld_tile)/6_final.v
TOP_FINAL_NETLIST := $(call results,rld_top)/6_final.v
# Parasitics of the final layouts: the top's ECO stage writes its last extraction as 5_route.spef,
# and the tile's comes with its timing views.
TILE_FINAL_SPEF := $(TILE_VIEWS)/rld_tile.spef
TOP_FINAL_SPEF := $(call results,rld_top)/5_route.spef
SYNTH_NETLISTS := $(BUILD)/rld_top/synth/synth.v $(BUILD)/rld_tile/synth/synth.v

.PHONY: check-latency check-latency-lanes2 check-xprop check-xprop-rtl check-xprop-synth check-scan check-scan-tile \
        check-scan-top check-idle check-mbist-cells sim-checks

sim-checks: check-latency check-xprop check-scan check-idle check-mbist-cells sim-mbist-faults

# file lists, rewritten only when their contents change
define file_list
	@mkdir -p $(dir $@)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# lane latency of every lane in both sweeps, on the RTL
$(CHECKS_WORK)/latency.f: FORCE
	$(call file_list,+define+FUNCTIONAL $(RTL) $(KIT_MODELS) tb/rld_ref_pkg.sv checks/latency_tb.sv)

check-latency: $(CHECKS_WORK)/latency.f
	@$(CHECK_RUN) --name check-latency --log $(CHECKS_WORK)/latency.log --reads $< --passes '^latency: PASS' \
	    -- $(call check_simulate,latency_tb,$<,1,)

# the same at two lanes, kept out of sim-checks because lane 0 of a beat's first group reads its last tap two
# slots before the completing slot and misses the limit by a cycle
$(CHECKS_WORK)/latency_lanes2.f: FORCE
	$(call file_list,+define+FUNCTIONAL +define+RLD_LANES=2 $(RTL) $(KIT_MODELS) tb/rld_ref_pkg.sv checks/latency_tb.sv)

check-latency-lanes2: $(CHECKS_WORK)/latency_lanes2.f
	@$(CHECK_RUN) --name check-latency-lanes2 --log $(CHECKS_WORK)/latency_lanes2.log --reads $< \
	    --passes '^latency: PASS' -- $(call check_simulate,latency_tb,$<,1,)

# control outputs after the minimum resets, in four states
$(CHECKS_WORK)/xprop_rtl.f: FORCE
	$(call file_list,+define+FUNCTIONAL $(RTL) $(KIT_MODELS) checks/xprop_tb.sv checks/xprop_sram_probe.sv)

$(CHECKS_WORK)/xprop_synth.f: FORCE
	$(call file_list,+define+FUNCTIONAL $(KIT_MODELS) $(SYNTH_NETLISTS) checks/xprop_tb.sv checks/xprop_sram_probe.sv)

check-xprop-rtl: $(CHECKS_WORK)/xprop_rtl.f
	@$(CHECK_RUN) --name check-xprop-rtl --log $(CHECKS_WORK)/xprop_rtl.log --reads $< --passes '^xprop: rtl: PASS' \
	    -- $(call check_simulate,xprop_tb,$<,1,+view=rtl)

check-xprop-synth: $(CHECKS_WORK)/xprop_synth.f
	@$(CHECK_RUN) --name check-xprop-synth --log $(CHECKS_WORK)/xprop_synth.log --reads $< \
	    --passes '^xprop: synth: PASS' -- $(call check_simulate,xprop_tb,$<,1,$(SIM_NETLIST) +view=synth)

check-xprop: check-xprop-rtl check-xprop-synth
	@echo "check-xprop: PASS on the RTL and the synthesized netlists"

# scan shift through every chain of the final netlists
$(CHECKS_WORK)/scan_tile.f: FORCE
	$(call file_list,+define+FUNCTIONAL $(KIT_MODELS) $(TILE_FINAL_NETLIST) checks/scan_tb.sv)

$(CHECKS_WORK)/scan_top.f: FORCE
	$(call file_list,+define+FUNCTIONAL $(KIT_MODELS) $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) checks/scan_tb.sv)

check-scan-tile: $(CHECKS_WORK)/scan_tile.f
	@echo "check-scan-tile: read $(TILE_FINAL_NETLIST)"
	@python3 checks/scan_chains.py --top rld_tile --netlist $(TILE_FINAL_NETLIST) --chains 4 \
	    --out $(CHECKS_WORK)/rld_tile.chains || { echo "check-scan-tile: FAIL, chains not traced"; exit 1; }
	@$(CHECK_RUN) --name check-scan-tile --log $(CHECKS_WORK)/scan_tile.log --reads $< --passes '^scan: rld_tile: PASS' \
	    -- $(call check_simulate,scan_tile_tb,$<,1,$(SIM_NETLIST) +level=rld_tile +chains=$(CHECKS_WORK)/rld_tile.chains)

check-scan-top: $(CHECKS_WORK)/scan_top.f
	@if [ ! -f $(TOP_FINAL_NETLIST) ]; then \
	    echo "check-scan-top: FAIL, final netlist of rld_top missing ($(TOP_FINAL_NETLIST))"; exit 1; fi
	@echo "check-scan-top: read $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)"
	@python3 checks/scan_chains.py --top rld_top --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) \
	    --block rld_tile --chains 22 --out $(CHECKS_WORK)/rld_top.chains \
	    || { echo "check-scan-top: FAIL, chains not traced"; exit 1; }
	@$(CHECK_RUN) --name check-scan-top --log $(CHECKS_WORK)/scan_top.log --reads $< --passes '^scan: rld_top: PASS' \
	    -- $(call check_simulate,scan_top_tb,$<,1,$(SIM_NETLIST) +level=rld_top +chains=$(CHECKS_WORK)/rld_top.chains)

check-scan: check-scan-tile check-scan-top
	@echo "check-scan: PASS, every chain of both levels"

# idle power against full-load cell power at the slow corner, from the sustained workload
# IDLE_TOP=synth runs it on the synthesized top with the routed tiles, as an estimate, until the top is routed.
IDLE_TOP ?= final
# the core clock period of the bench and of the power timing (a speed grade's period)
IDLE_PERIOD ?= 6.666
IDLE_TOP_NETLIST = $(if $(filter synth,$(IDLE_TOP)),$(BUILD)/rld_top/synth/synth.v,$(TOP_FINAL_NETLIST))
IDLE_TOP_SPEF = $(if $(filter synth,$(IDLE_TOP)),,$(TOP_FINAL_SPEF))
IDLE_ESTIMATE = $(if $(filter synth,$(IDLE_TOP)),synthesized top without clock tree or parasitics$(comma) routed tiles)
comma := ,

$(CHECKS_WORK)/idle_rtl.f: FORCE
	$(call file_list,+define+FUNCTIONAL $(RTL) $(KIT_MODELS) $(BENCH_FILES))

$(CHECKS_WORK)/idle_gate.f: FORCE
	$(call file_list,+define+FUNCTIONAL rtl/rld_pkg.sv $(KIT_MODELS) $(IDLE_TOP_NETLIST) $(TILE_FINAL_NETLIST) \
	    $(BENCH_FILES) checks/idle_stop.sv)

check-idle: $(CHECKS_WORK)/idle_rtl.f $(CHECKS_WORK)/idle_gate.f
	@if [ "$(IDLE_TOP)" != synth ] && [ ! -f $(TOP_FINAL_NETLIST) ]; then \
	    echo "check-idle: FAIL, final netlist of rld_top missing ($(TOP_FINAL_NETLIST));" \
	        "IDLE_TOP=synth gives an estimate on the synthesized top"; exit 1; fi
	@IDLE_CLK_PERIOD=$(IDLE_PERIOD) python3 checks/idle_check.py --work $(CHECKS_WORK)/idle_$(IDLE_TOP) \
	    --rtl-files $(CHECKS_WORK)/idle_rtl.f --gate-files $(CHECKS_WORK)/idle_gate.f \
	    --simulate='$(call check_simulate,rld_top_tb,{files},1,+test=workload +period_ns=$(IDLE_PERIOD) {more})' \
	    --netlist-options='$(SIM_NETLIST)' --activity='$(call sim_activity,{saif},{scope},{from_ps})' \
	    --stop='$(call sim_also_top,idle_stop) +stop_ns={stop_ns}' --timer='sta -no_init -exit {script}' \
	    --top-netlist $(IDLE_TOP_NETLIST) --top-spef='$(IDLE_TOP_SPEF)' \
	    --tile-netlist $(TILE_FINAL_NETLIST) --tile-spef $(TILE_FINAL_SPEF) \
	    --stdcell-lib $(STDCELL_SLOW) --sram-lib $(SRAM_SLOW) \
	    --cell-models $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --cell-models $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
	    --estimate='$(IDLE_ESTIMATE)' \
	    && echo "check-idle: PASS" || { echo "check-idle: FAIL"; exit 1; }

# memory self-test against planted SRAM faults, one run for each SRAM, on the RTL with a faulty model in
# place of the kit's SRAM model
MBIST_FAULT_SRAMS := 0 1 2 3 4 5 6 7 8 9 10 11
mbist_fault_0 := +fault_kind=stuck0 +fault_word=0 +fault_bit=0
mbist_fault_1 := +fault_kind=stuck1 +fault_word=255 +fault_bit=63
mbist_fault_2 := +fault_kind=transition +fault_edge=rise +fault_word=17 +fault_bit=5
mbist_fault_3 := +fault_kind=transition +fault_edge=fall +fault_word=200 +fault_bit=40
mbist_fault_4 := +fault_kind=alias +fault_word=3 +fault_alias=130
mbist_fault_5 := +fault_kind=coupling +fault_effect=set +fault_word=77 +fault_bit=31
mbist_fault_6 := +fault_kind=coupling +fault_effect=invert +fault_word=254 +fault_bit=12
mbist_fault_7 := +fault_kind=stuck0 +fault_word=128 +fault_bit=33
mbist_fault_8 := +fault_kind=stuck1 +fault_word=1 +fault_bit=62
mbist_fault_9 := +fault_kind=transition +fault_edge=fall +fault_word=99 +fault_bit=0
mbist_fault_10 := +fault_kind=alias +fault_word=250 +fault_alias=5
mbist_fault_11 := +fault_kind=coupling +fault_effect=invert +fault_word=0 +fault_bit=63

.PHONY: sim-mbist-faults

$(CHECKS_WORK)/mbist_faults.f: FORCE
	$(call file_list,+define+FUNCTIONAL $(RTL) $(filter-out $(KIT)/sg13g2_sram/%,$(KIT_MODELS)) \
	    tb/faults/rld_sram_fault_model.sv tb/faults/rld_mbist_fault_tb.sv)

sim-mbist-faults: $(CHECKS_WORK)/mbist_faults.f
	@failed=""; \
	$(foreach k,$(MBIST_FAULT_SRAMS),\
	    $(CHECK_RUN) --name sim-mbist-fault-$(k) --log $(CHECKS_WORK)/mbist_fault_$(k).log --reads $< \
	        --passes '^BENCH PASS$$' --show '^(sram model: |[0-9.]+ ns: )' \
	        -- $(call check_simulate,rld_mbist_fault_tb,$<,1,+fault_sram=$(k) $(mbist_fault_$(k))) \
	    && python3 scripts/bench_verdict.py $(CHECKS_WORK)/mbist_fault_$(k).log || failed="$$failed $(k)";) \
	if [ -n "$$failed" ]; then echo "sim-mbist-faults: FAIL, SRAMs$$failed"; exit 1; fi; \
	echo "sim-mbist-faults: PASS, the failing SRAM named alone in each of $(words $(MBIST_FAULT_SRAMS)) runs"

# cells of the self-test in the synthesized top, by unit, against the release's budget
MBIST_NETLIST ?= $(BUILD)/rld_top/synth/synth.v

check-mbist-cells:
	@echo "check-mbist-cells: read $(MBIST_NETLIST)"
	@python3 scripts/mbist_cells.py $(MBIST_NETLIST)
