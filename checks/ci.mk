# continuous integration: the model, the testbenches with mutants and coverage and at two lanes, both layouts through
# detailed routing, equivalence, the early sign-off of each placed level and the flow and floorplan checks
CI_OUT := $(BUILD)/signoff/ci
CI_SIGNOFF_ONLY := lock,design,bench,mutants,coverage

.PHONY: ci ci-bench ci-early

ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory ci-bench
	$(MAKE) --no-print-directory sim-lanes2 check-lanes-refused check-tile-bench
	$(MAKE) --no-print-directory layout-tile
	$(MAKE) --no-print-directory abstract-tile equiv-tile
	$(MAKE) --no-print-directory layout-top
	$(MAKE) --no-print-directory equiv-top
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory check-floorplan check-flow

ci-bench:
	signoff run signoff/rld_top.toml --only $(CI_SIGNOFF_ONLY) --out $(CI_OUT)/rld_top-bench
	signoff run signoff/rld_tile.toml --only $(CI_SIGNOFF_ONLY) --out $(CI_OUT)/rld_tile-bench

ci-early:
	signoff run signoff/rld_tile.toml --early $(call results,rld_tile)/3_place.def --out $(CI_OUT)/rld_tile-early
	signoff run signoff/rld_top.toml --early $(call results,rld_top)/3_place.def --out $(CI_OUT)/rld_top-early

# every level from the checkout to GDS, the whole sign-off of each and the project's own checks
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory layout-tile
	$(MAKE) --no-print-directory abstract-tile
	$(MAKE) --no-print-directory layout-top
	signoff run signoff/rld_tile.toml
	signoff run signoff/rld_top.toml
	$(MAKE) --no-print-directory -k sim-checks layout-checks

# the release bars on both levels, where nothing may stay open and extra benches do not count
.PHONY: release
release:
	signoff run signoff/rld_tile.toml --release --out $(BUILD)/signoff/release/rld_tile
	signoff run signoff/rld_top.toml --release --out $(BUILD)/signoff/release/rld_top
