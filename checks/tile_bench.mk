# the tile's own testbench on its RTL, every run as test:seed
TILE_BENCH_WORK := $(BUILD)/checks/tile_bench
TILE_BENCH_RUNS := hold:1 change:2 gaps:3 reset:4
TILE_BENCH_LANES ?= 4

.PHONY: check-tile-bench

$(TILE_BENCH_WORK)/lanes$(TILE_BENCH_LANES).f: FORCE
	$(call file_list,+define+FUNCTIONAL +define+RLD_LANES=$(TILE_BENCH_LANES) $(rld_tile_RTL) \
	    tb/rld_ref_pkg.sv tb/rld_tile_cfg_tb.sv)

check-tile-bench: $(TILE_BENCH_WORK)/lanes$(TILE_BENCH_LANES).f
	@$(foreach run,$(TILE_BENCH_RUNS),\
	    $(CHECK_RUN) --name "check-tile-bench $(run) lanes $(TILE_BENCH_LANES)" \
	        --log $(TILE_BENCH_WORK)/$(subst :,_,$(run))_lanes$(TILE_BENCH_LANES).log --reads $< --passes '^BENCH PASS' \
	        -- $(call simulate,rld_tile_cfg_tb,$<,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))) &&) true
	@echo "check-tile-bench: PASS, every run at $(TILE_BENCH_LANES) lanes"
