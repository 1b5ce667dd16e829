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

# Testbench, mutants and coverage
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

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

# The layout from the RTL, its views and hand-off, sign-off and every own
# check
signoff: gds views model-check handoff
	$(PYTHON_EXE) scripts/feed_points.py --check $(FINAL_DEF) $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/inverell_rja
	$(MAKE) check

.PHONY: ci ci-function ci-layout bench model-check signoff
