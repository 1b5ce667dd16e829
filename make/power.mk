# ============================================================================
# power.mk
# Sign-off power by kind and unit, and its bad case
# ============================================================================

POWER_OUT      ?= build/power_breakdown
POWER_SIGNOFF  ?= build/signoff/inverell_rja
POWER_DEF      ?= $(BUILD)/6_final.def
POWER_CASE      = tests/cases/power_breakdown_bad
POWER_LIBRARY   = $(addprefix --liberty ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) $(addprefix --lef ,$(LEF_FILES))

# Reads sign-off's own outputs and never starts sign-off
power-breakdown:
	@test -f $(POWER_SIGNOFF)/power/instances.tsv || { echo "FAIL power-breakdown: no table in $(POWER_SIGNOFF)/power"; exit 1; }
	@test -f $(POWER_DEF) || { echo "FAIL power-breakdown: no layout $(POWER_DEF)"; exit 1; }
	@mkdir -p $(POWER_OUT)
	@$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_SIGNOFF)/power/instances.tsv --def $(POWER_DEF) \
	  $(POWER_LIBRARY) $(addprefix --group ,$(MAP_GROUPS)) \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --report $(POWER_SIGNOFF)/report.json \
	  --out $(POWER_OUT)/breakdown.txt
	@cat $(POWER_OUT)/breakdown.txt

# A table without its switching column must fail before the layout is read
check-power-breakdown-case:
	@mkdir -p $(POWER_OUT)
	@! $(PYTHON_EXE) scripts/power_breakdown.py $(POWER_CASE)/instances.tsv --def $(POWER_DEF) \
	  $(POWER_LIBRARY) > $(POWER_OUT)/bad_case.log 2>&1
	@grep "^FAIL" $(POWER_OUT)/bad_case.log | diff $(POWER_CASE)/expected.txt -
	@echo "check-power-breakdown-case: the bad table fails as expected"

CHECKS += check-power-breakdown-case

.PHONY: power-breakdown check-power-breakdown-case
