# ============================================================================
# flag_case.mk
# Flags of chains before held slots, and the bad case
# ============================================================================

FLAG_CASE_OUT     ?= build/flag_case
FLAG_CASE_DIR      = tests/cases/flag_spare
FLAG_CASE_BAD      = tests/cases/flag_spare_bad
FLAG_CASE_VECTORS  = $(addprefix $(FLAG_CASE_DIR)/,cameras.hex poses.hex landmarks.hex obs.hex expect.hex count.hex)
FLAG_CASE_HARNESS  = tb/rja_ahb_master.sv tb/rja_result_monitor.sv tb/rja_flag_case_tb.sv
FLAG_CASE_INCLUDE  = tb/rja_harness_dut.svh

# RTL of another tree with FLAG_CASE_RTL=TREE/rtl; its design.json lists the
# files, and the logs are named after the tree
FLAG_CASE_RTL     ?= rtl
FLAG_CASE_DESIGN  ?= $(FLAG_CASE_RTL)/../design.json
FLAG_CASE_TAG     ?= $(notdir $(patsubst %/rtl,%,$(abspath $(FLAG_CASE_RTL))))
FLAG_CASE_LOG      = $(FLAG_CASE_OUT)/$(FLAG_CASE_TAG).log
FLAG_CASE_BAD_LOG  = $(FLAG_CASE_OUT)/$(FLAG_CASE_TAG)_bad.log

FLAG_CASE_RTL_FILES = $(patsubst rtl/%,$(FLAG_CASE_RTL)/%,$(shell $(PYTHON_EXE) -c \
                        "import json; print(' '.join(json.load(open('$(FLAG_CASE_DESIGN)'))['files']))"))
FLAG_CASE_FILES     = $(FLAG_CASE_RTL_FILES) $(FLAG_CASE_HARNESS) $(CELL_MODELS) $(SRAM_MODELS)

flag_case_sim = $(subst {top},rja_flag_case_tb,$(subst {files},$(FLAG_CASE_FILES),$(subst {plusargs},$(1),$(CHECK_SIM))))

# ----------------------------------------------------------------------------
# Case on the RTL
# ----------------------------------------------------------------------------

# The simulator's exit status also counts the assertions of the RTL, so the
# verdict is read from the lines of the run, and a run without one fails.
check-flag-case:
	@test -n "$(strip $(FLAG_CASE_RTL_FILES))" \
	  || { echo "FAIL check-flag-case: no RTL files in $(FLAG_CASE_DESIGN)"; exit 1; }
	@for file in $(FLAG_CASE_FILES) $(FLAG_CASE_INCLUDE) $(FLAG_CASE_VECTORS); do \
	  test -f $$file || { echo "FAIL check-flag-case: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(FLAG_CASE_OUT)
	@start=$$(date +%s); \
	$(call flag_case_sim,+case=$(FLAG_CASE_DIR)) > $(FLAG_CASE_LOG) 2>&1; \
	echo "simulator exit $$? after $$(( $$(date +%s) - start )) s" >> $(FLAG_CASE_LOG)
	@grep "^FAIL flag_spare" $(FLAG_CASE_LOG) | head -20 || true
	@grep -q "^flag_spare: .* beats compared: PASS$$" $(FLAG_CASE_LOG) \
	  || { tail -3 $(FLAG_CASE_LOG); echo "FAIL check-flag-case: no pass on $(FLAG_CASE_RTL)"; exit 1; }
	@echo "check-flag-case on $(FLAG_CASE_RTL): $$(grep '^flag_spare: .*: PASS$$' $(FLAG_CASE_LOG))," \
	  "$$(tail -1 $(FLAG_CASE_LOG) | sed 's/.* after //')"

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# The bad copy must be the one the generator makes of the case as it stands,
# and the run on it must fail with exactly the lines of expected.txt.
check-flag-case-bad:
	@mkdir -p $(FLAG_CASE_OUT)
	@$(PYTHON_EXE) model/flag_case.py --bad-expect $(FLAG_CASE_OUT)/bad_expect.hex
	@cmp -s $(FLAG_CASE_OUT)/bad_expect.hex $(FLAG_CASE_BAD)/expect.hex \
	  || { echo "FAIL check-flag-case-bad: $(FLAG_CASE_BAD)/expect.hex is stale"; exit 1; }
	@! cmp -s <(tail -n +2 $(FLAG_CASE_DIR)/expect.hex) <(tail -n +2 $(FLAG_CASE_BAD)/expect.hex) \
	  || { echo "FAIL check-flag-case-bad: the bad copy changes no result"; exit 1; }
	@$(call flag_case_sim,+case=$(FLAG_CASE_DIR) +expect=$(FLAG_CASE_BAD)/expect.hex) \
	  > $(FLAG_CASE_BAD_LOG) 2>&1; echo "simulator exit $$?" >> $(FLAG_CASE_BAD_LOG)
	@! grep -q "^flag_spare: .* beats compared: PASS$$" $(FLAG_CASE_BAD_LOG) \
	  || { echo "FAIL check-flag-case-bad: the bad expectation passed"; exit 1; }
	@grep -q "^flag_spare: .*: FAIL$$" $(FLAG_CASE_BAD_LOG) \
	  || { tail -3 $(FLAG_CASE_BAD_LOG); echo "FAIL check-flag-case-bad: the run gave no verdict"; exit 1; }
	@grep "^FAIL flag_spare" $(FLAG_CASE_BAD_LOG) | diff $(FLAG_CASE_BAD)/expected.txt - \
	  || { echo "FAIL check-flag-case-bad: failures other than expected.txt"; exit 1; }
	@grep "^FAIL flag_spare\|^flag_spare: .*: FAIL$$" $(FLAG_CASE_BAD_LOG)
	@echo "check-flag-case-bad: the inverted flag_jacobian of observation 0 fails as expected"

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

# Three to four and a half minutes on four processes
flag-case-vectors:
	$(PYTHON_EXE) model/flag_case.py

CHECKS += check-flag-case check-flag-case-bad

.PHONY: check-flag-case check-flag-case-bad flag-case-vectors
