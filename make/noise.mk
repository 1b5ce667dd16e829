# ============================================================================
# noise.mk
# Coupling noise check of the nets ahead of reset pins
# ============================================================================

# Sign-off's extraction grounds every coupling under 0.1 fF, which hides most
# of a long net's coupling, so the check reads the hand-off SPEF by default
NOISE_SPEF    ?= $(VIEWS_DIR)/inverell_rja_slow.spef
NOISE_LIBERTY ?= $(CELL_LIB_SLOW)
NOISE_SLEWS   ?=
NOISE_CASE     = $(CHECK_CASES)/reset_noise_bad

# The whole table goes to the log, and the summary and any FAIL line to the
# terminal
check-reset-noise:
	@mkdir -p $(CHECK_OUT)
	@$(PYTHON_EXE) scripts/reset_noise.py --def $(BUILD)/6_final.def --spef $(NOISE_SPEF) \
	  --liberty $(NOISE_LIBERTY) $(if $(NOISE_SLEWS),--slews $(NOISE_SLEWS)) \
	  > $(CHECK_OUT)/reset_noise.txt; status=$$?; \
	grep -E "^(FAIL|[0-9]+ victims)" $(CHECK_OUT)/reset_noise.txt; \
	echo "check-reset-noise: table in $(CHECK_OUT)/reset_noise.txt"; exit $$status

check-reset-noise-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(NOISE_CASE)/expected.txt --log $(CHECK_OUT)/cases/reset_noise.log -- \
	  $(PYTHON_EXE) scripts/reset_noise.py --spef $(NOISE_CASE)/coupled_reset.spef \
	  --nets $(NOISE_CASE)/victims.txt --liberty $(CELL_LIB_SLOW)

CHECKS += check-reset-noise check-reset-noise-case

.PHONY: check-reset-noise check-reset-noise-case
