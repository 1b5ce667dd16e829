# ============================================================================
# signoff.mk
# Continuous integration and full sign-off targets
# ============================================================================

SIGNOFF_CONFIG = signoff/inverell_rja.toml
CI_BUILD       = build/ci

include checks/checks.mk

CHECKS += check-scan check-reset-x check-latency check-stages check-fanout check-clocks check-feed-points check-cases

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-function ci-layout

# Testbench, mutants and coverage on the frozen RTL and on the patched copy
# of release 1.2
ci-function: eco-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_eco

# Flow through placement, its checks, the proof and the early sign-off
ci-layout:
	$(MAKE) ci-flow floorplan-check-case BUILD=$(CI_BUILD)
	$(MAKE) equiv-placed BUILD=$(CI_BUILD)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_BUILD)/2_3_detail_place.def \
	  -D layout=$(CI_BUILD) -D netlist=$(CI_BUILD)/synth_m$(LANE_MULTIPLIERS)/synth.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

model-check:
	$(PYTHON_EXE) model/check_model.py

# Release 1.2: the start rebuilt from the frozen sources, the ECO on it, and
# its sign-off and checks
signoff: model-check eco-handoff eco-except-check
	$(PYTHON_EXE) scripts/feed_points.py --check $(ECO_BUILD)/6_final.def $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) --out build/signoff/inverell_rja_eco
	$(MAKE) eco-check

# Release 1.1 alone, on the start
signoff-start: gds views model-check handoff
	$(PYTHON_EXE) scripts/feed_points.py --check $(FINAL_DEF) $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/inverell_rja
	$(MAKE) check

.PHONY: ci ci-function ci-layout bench model-check signoff signoff-start
