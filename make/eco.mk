# ============================================================================
# eco.mk
# Bad case of the ECO exception script
# ============================================================================

# The ECO stages (flow/eco_*.tcl) and their scripts (scripts/eco_cones.py,
# eco_edit.py, eco_except.py) stay for a later functional ECO; release 1.2's
# rules that ran them are those of its own commit. The exception script's
# bad case keeps running here.
ECO_EXCEPT_CASE = $(CHECK_CASES)/eco_except_stale

eco-except-check-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(ECO_EXCEPT_CASE)/expected.txt --log $(CHECK_OUT)/cases/eco_except.log -- \
	  $(PYTHON_EXE) scripts/eco_except.py --check --removed $(ECO_EXCEPT_CASE)/removed.txt \
	  --added $(ECO_EXCEPT_CASE)/added.txt --final-def $(ECO_EXCEPT_CASE)/final.def \
	  --config $(ECO_EXCEPT_CASE)/stale.toml

CHECKS += eco-except-check-case

.PHONY: eco-except-check-case
