# ==========================================================================
# ci.mk -- continuous integration targets
# ==========================================================================

CI_OUT      := $(BUILD_ROOT)/ci
CI_CHECKS   := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-bench ci-early $(LEVELS:%=ci-bench-%) $(LEVELS:%=ci-early-%)

ci: ci-model ci-bench ci-flow ci-early four-state

# --------------------------------------------------------------- reference model

ci-model:
	python3 -m pytest -q tests

# --------------------------------------------------------------- bench, coverage, mutants

ci-bench: $(LEVELS:%=ci-bench-%)

$(LEVELS:%=ci-bench-%): ci-bench-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$*.function

# --------------------------------------------------------------- constraints and taps

# The lane is judged on the database that ci-flow placed, the other levels on
# their synthesized netlists.
ci-early: $(LEVELS:%=ci-early-%)

ci-early-ecmp_lane: $(BUILD_ROOT)/ecmp_lane/4_place.odb
	signoff run signoff/ecmp_lane.toml -j $(THREADS) --early $< --out $(CI_OUT)/ecmp_lane.early

ci-early-ecmp_maint: $(BUILD_ROOT)/ecmp_maint/1_synth.v
	signoff run signoff/ecmp_maint.toml -j $(THREADS) --early $< --out $(CI_OUT)/ecmp_maint.early

ci-early-ecmp_top: $(BUILD_ROOT)/ecmp_top/1_synth.v
	signoff run signoff/ecmp_top.toml -j $(THREADS) --early $< --out $(CI_OUT)/ecmp_top.early
