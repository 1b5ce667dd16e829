# ============================================================================
# clear_proof.mk
# Formal proof of the observation FIFO clear sequence
# ============================================================================

CLEAR_PROOF_RTL     ?= build/eco/src/rtl
CLEAR_PROOF_OLD_RTL ?= rtl
CLEAR_PROOF_OUT     ?= $(BUILD)/clear_proof
CLEAR_PROOF_TIMEOUT ?= 1800
CLEAR_PROOF_FILE     = tests/cases/fifo_clear/fifo_clear.sby
CLEAR_PROOF_SOURCES  = rja_pkg.sv rja_sync2.sv rja_reset_sync.sv \
                       rja_reset_control.sv rja_fifo_write.sv rja_fifo_read.sv

# Both targets name the modules they read, so that a missing tree fails
define clear_proof_sources
	@for file in $(CLEAR_PROOF_SOURCES); do \
	  test -f $(1)/$$file || { echo "FAIL $(2): $(1)/$$file is missing"; exit 1; }; \
	done
endef

# Only a finished proof passes; a counterexample, an error or a timeout fails
check-clear-proof:
	$(call clear_proof_sources,$(CLEAR_PROOF_RTL),check-clear-proof)
	@mkdir -p $(CLEAR_PROOF_OUT)
	@rm -rf $(CLEAR_PROOF_OUT)/prove
	@start=$$(date +%s); \
	CLEAR_PROOF_RTL=$(abspath $(CLEAR_PROOF_RTL)) timeout $(CLEAR_PROOF_TIMEOUT) \
	  sby -f -d $(CLEAR_PROOF_OUT)/prove $(CLEAR_PROOF_FILE) prove > $(CLEAR_PROOF_OUT)/prove.log 2>&1; \
	status=$$?; \
	echo "prove took $$(( $$(date +%s) - start )) s" >> $(CLEAR_PROOF_OUT)/prove.log; \
	if [ $$status -ne 0 ]; then \
	  grep "failed assertion\|DONE" $(CLEAR_PROOF_OUT)/prove.log || tail -5 $(CLEAR_PROOF_OUT)/prove.log; \
	  echo "FAIL check-clear-proof: no proof (exit code $$status)"; exit 1; \
	fi
	@grep -q "engine_0 (abc pdr) returned pass" $(CLEAR_PROOF_OUT)/prove.log \
	  && grep -q "DONE (PASS, rc=0)" $(CLEAR_PROOF_OUT)/prove.log \
	  || { echo "FAIL check-clear-proof: the run ended without a proof"; exit 1; }
	@echo "check-clear-proof: P1 and P2 hold for any clock ratio and reset timing (abc pdr)"

# The same properties to a bounded depth of 36 solver steps, where the
# unbounded proof does not finish: passes only if the run ends without a
# failed assertion
check-clear-bmc:
	$(call clear_proof_sources,$(CLEAR_PROOF_RTL),check-clear-bmc)
	@mkdir -p $(CLEAR_PROOF_OUT)
	@rm -rf $(CLEAR_PROOF_OUT)/bounded
	@start=$$(date +%s); \
	CLEAR_PROOF_RTL=$(abspath $(CLEAR_PROOF_RTL)) timeout $(CLEAR_PROOF_TIMEOUT) \
	  sby -f -d $(CLEAR_PROOF_OUT)/bounded $(CLEAR_PROOF_FILE) bounded > $(CLEAR_PROOF_OUT)/bounded.log 2>&1; \
	status=$$?; \
	echo "bounded took $$(( $$(date +%s) - start )) s" >> $(CLEAR_PROOF_OUT)/bounded.log; \
	if [ $$status -ne 0 ]; then \
	  grep "failed assertion\|DONE" $(CLEAR_PROOF_OUT)/bounded.log || tail -5 $(CLEAR_PROOF_OUT)/bounded.log; \
	  echo "FAIL check-clear-bmc: no bounded proof (exit code $$status)"; exit 1; \
	fi
	@grep -q "DONE (PASS, rc=0)" $(CLEAR_PROOF_OUT)/bounded.log \
	  || { echo "FAIL check-clear-bmc: the run ended without passing"; exit 1; }
	@echo "check-clear-bmc: P1 and P2 hold for every trace of 36 solver steps (smtbmc z3), a bounded proof"

# Release 1.1 on the same harness must end with a failed P1 or P2 assertion
check-clear-proof-case:
	$(call clear_proof_sources,$(CLEAR_PROOF_OLD_RTL),check-clear-proof-case)
	@mkdir -p $(CLEAR_PROOF_OUT)
	@rm -rf $(CLEAR_PROOF_OUT)/old_clear
	@if CLEAR_PROOF_OLD_RTL=$(abspath $(CLEAR_PROOF_OLD_RTL)) timeout $(CLEAR_PROOF_TIMEOUT) \
	  sby -f -d $(CLEAR_PROOF_OUT)/old_clear $(CLEAR_PROOF_FILE) old_clear \
	  > $(CLEAR_PROOF_OUT)/old_clear.log 2>&1; then \
	  echo "FAIL check-clear-proof-case: release 1.1 passed"; exit 1; \
	fi
	@grep -q "Assert failed in rja_fifo_clear: p[12]_" $(CLEAR_PROOF_OUT)/old_clear.log \
	  || { tail -5 $(CLEAR_PROOF_OUT)/old_clear.log; \
	       echo "FAIL check-clear-proof-case: the run ended without a failed P1 or P2 assertion"; exit 1; }
	@grep "summary:   failed assertion" $(CLEAR_PROOF_OUT)/old_clear.log | sed 's/.*summary: *//'
	@echo "check-clear-proof-case: release 1.1 fails as expected"

.PHONY: check-clear-proof check-clear-bmc check-clear-proof-case
