# ============================================================================
# proofs.mk
# Formal proofs on the bank arbiter
# ============================================================================

PROOF_OUT  ?= $(BUILD)/proofs
PROOF_FILE  = tests/cases/arbiter_branches/arbiter_branches.sby

# Only a finished proof passes; an unfinished one ends with a non-zero code
check-arbiter-proof:
	@mkdir -p $(PROOF_OUT)
	@rm -rf $(PROOF_OUT)/prove
	@sby -f -d $(PROOF_OUT)/prove $(PROOF_FILE) prove > $(PROOF_OUT)/prove.log 2>&1 \
	  || { tail -5 $(PROOF_OUT)/prove.log; echo "FAIL check-arbiter-proof: no proof"; exit 1; }
	@grep -q "successful proof by k-induction" $(PROOF_OUT)/prove.log \
	  || { echo "FAIL check-arbiter-proof: the run ended without a proof"; exit 1; }
	@echo "check-arbiter-proof: both arbiter branches are unreachable and every lane grant serves its own fetch (k-induction)"

MUTANT_PATCH    = tests/cases/arbiter_requests/request_every_cycle.patch
MUTANT_TREE     = $(PROOF_OUT)/request_every_cycle_tree
MUTANT_EXPECTED = tests/cases/arbiter_branches/expected.txt

# Lanes that request every 6 cycles, a start from any state, and lane 1's
# request registers loading in every cycle must fail
check-arbiter-proof-case:
	@mkdir -p $(PROOF_OUT)
	@for task in fast_lanes no_reset; do \
	  rm -rf $(PROOF_OUT)/$$task; \
	  if sby -f -d $(PROOF_OUT)/$$task $(PROOF_FILE) $$task > $(PROOF_OUT)/$$task.log 2>&1; then \
	    echo "FAIL check-arbiter-proof-case: task $$task passed"; exit 1; \
	  fi; \
	  grep -q "Assert failed" $(PROOF_OUT)/$$task.log \
	    || { echo "FAIL check-arbiter-proof-case: task $$task ended without a failed assertion"; exit 1; }; \
	done

	@rm -rf $(PROOF_OUT)/request_every_cycle_clean
	@sby -f -d $(PROOF_OUT)/request_every_cycle_clean $(PROOF_FILE) request_every_cycle \
	  > $(PROOF_OUT)/request_every_cycle_clean.log 2>&1 \
	  || { tail -5 $(PROOF_OUT)/request_every_cycle_clean.log; \
	       echo "FAIL check-arbiter-proof-case: task request_every_cycle fails on rtl/"; exit 1; }

	@rm -rf $(MUTANT_TREE) $(PROOF_OUT)/request_every_cycle
	@mkdir -p $(MUTANT_TREE)/tests/cases
	@cp -r rtl $(MUTANT_TREE)/rtl
	@cp -r tests/cases/arbiter_branches $(MUTANT_TREE)/tests/cases/
	@patch -p1 -s -f -d $(MUTANT_TREE) < $(MUTANT_PATCH) \
	  || { echo "FAIL check-arbiter-proof-case: $(MUTANT_PATCH) does not apply to rtl/"; exit 1; }
	@if (cd $(MUTANT_TREE) && sby -f -d $(abspath $(PROOF_OUT))/request_every_cycle $(PROOF_FILE) request_every_cycle) \
	  > $(PROOF_OUT)/request_every_cycle.log 2>&1; then \
	  echo "FAIL check-arbiter-proof-case: task request_every_cycle passed on $(MUTANT_PATCH)"; exit 1; \
	fi

	@expected="$$(sed -n 's/^request_every_cycle.patch: //p' $(MUTANT_EXPECTED))"; \
	test -n "$$expected" \
	  || { echo "FAIL check-arbiter-proof-case: no request_every_cycle.patch line in $(MUTANT_EXPECTED)"; exit 1; }; \
	grep -qF "$$expected" $(PROOF_OUT)/request_every_cycle.log \
	  || { grep "failed assertion" $(PROOF_OUT)/request_every_cycle.log; \
	       echo "FAIL check-arbiter-proof-case: $(MUTANT_PATCH) did not fail with: $$expected"; exit 1; }
	@echo "check-arbiter-proof-case: the three bad inputs fail as expected"

CHECKS += check-arbiter-proof check-arbiter-proof-case

.PHONY: check-arbiter-proof check-arbiter-proof-case
