# ============================================================================
# proofs.mk
# Formal proofs of unreachable arbiter branches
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
	@echo "check-arbiter-proof: both arbiter branches are unreachable (k-induction)"

# Lanes that request every 6 cycles, and a start from any state, must fail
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
	@echo "check-arbiter-proof-case: both bad tasks fail as expected"

CHECKS += check-arbiter-proof check-arbiter-proof-case

.PHONY: check-arbiter-proof check-arbiter-proof-case
