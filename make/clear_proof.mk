# ============================================================================
# clear_proof.mk
# Formal proof of the observation FIFO clear sequence
# ============================================================================

CLEAR_PROOF_RTL     ?= rtl
CLEAR_PROOF_OUT     ?= $(BUILD)/clear_proof
CLEAR_PROOF_TIMEOUT ?= 3600
CLEAR_LEMMA_TIMEOUT ?= 900
CLEAR_PROOF_FILE     = tests/cases/fifo_clear/fifo_clear.sby
CLEAR_FIRST_FORM     = tests/faults/first_clear_form.patch
CLEAR_OLD_FORM       = tests/faults/release_1_1_clear.patch
CLEAR_PROOF_OLD_RTL  = $(CLEAR_PROOF_OUT)/old_form/rtl
CLEAR_PROOF_SOURCES  = rja_pkg.sv rja_sync2.sv rja_reset_sync.sv \
                       rja_reset_control.sv rja_fifo_write.sv rja_fifo_read.sv

# P1 and P2 with the order lemmas and the handshake invariant taken as
# given, both reset forms
CLEAR_PROOF_TASKS    = lemma_p1 lemma_p2 spec_p1 spec_p2

# Every target names the modules it reads, so that a missing tree fails
define clear_proof_sources
	@for file in $(CLEAR_PROOF_SOURCES); do \
	  test -f $(1)/$$file || { echo "FAIL $(2): $(1)/$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CLEAR_PROOF_OUT)
endef

# One task of the proof file on one RTL folder, its log and run time in
# CLEAR_PROOF_OUT: $(1) task, $(2) variable of the folder, $(3) folder,
# $(4) time limit in seconds
define clear_proof_task
	rm -rf $(CLEAR_PROOF_OUT)/$(1); \
	start=$$(date +%s); \
	$(2)=$(abspath $(3)) timeout $(4) sby -f -d $(CLEAR_PROOF_OUT)/$(1) $(CLEAR_PROOF_FILE) $(1) \
	  > $(CLEAR_PROOF_OUT)/$(1).log 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(CLEAR_PROOF_OUT)/$(1).log
endef

# Every order lemma and every clause of the handshake invariant must be
# proved, with free resets and with the interface's minimum reset lengths
check-clear-lemmas:
	$(call clear_proof_sources,$(CLEAR_PROOF_RTL),check-clear-lemmas)
	@for task in orders orders_spec handshake handshake_spec; do \
	  $(call clear_proof_task,$$task,CLEAR_PROOF_RTL,$(CLEAR_PROOF_RTL),$(CLEAR_LEMMA_TIMEOUT)); \
	  grep -q "DONE (PASS, rc=0)" $(CLEAR_PROOF_OUT)/$$task.log \
	    && grep -Eq "Properties: +All = ([0-9]+)\. Proved = \1\. " $(CLEAR_PROOF_OUT)/$$task.log \
	    || { grep "failed assertion\|DONE\|^exit" $(CLEAR_PROOF_OUT)/$$task.log; \
	         echo "FAIL check-clear-lemmas: task $$task did not prove every clause"; exit 1; }; \
	  echo "check-clear-lemmas: $$task: $$(grep -Eo 'All = [0-9]+\. Proved = [0-9]+' $(CLEAR_PROOF_OUT)/$$task.log | tail -1), $$(tail -1 $(CLEAR_PROOF_OUT)/$$task.log)"; \
	done
	@echo "check-clear-lemmas: the order lemmas and the handshake invariant hold for any clock ratio, with free and with minimum-length resets (abc pdr)"

# The first form of the clear, planted in a copy of the patched RTL, must
# break an order lemma
check-clear-lemmas-case:
	$(call clear_proof_sources,$(CLEAR_PROOF_RTL),check-clear-lemmas-case)
	@rm -rf $(CLEAR_PROOF_OUT)/first_form && mkdir -p $(CLEAR_PROOF_OUT)/first_form
	@cp -r $(CLEAR_PROOF_RTL) $(CLEAR_PROOF_OUT)/first_form/rtl
	@patch -p1 -s -d $(CLEAR_PROOF_OUT)/first_form < $(CLEAR_FIRST_FORM) \
	  || { echo "FAIL check-clear-lemmas-case: $(CLEAR_FIRST_FORM) does not apply"; exit 1; }
	@CLEAR_PROOF_RTL=$(abspath $(CLEAR_PROOF_OUT)/first_form/rtl) timeout $(CLEAR_LEMMA_TIMEOUT) \
	  sby -f -d $(CLEAR_PROOF_OUT)/first_form/orders $(CLEAR_PROOF_FILE) orders \
	  > $(CLEAR_PROOF_OUT)/first_form/orders.log 2>&1; \
	grep -q "failed assertion rja_fifo_clear.order_" $(CLEAR_PROOF_OUT)/first_form/orders.log \
	  || { grep "DONE" $(CLEAR_PROOF_OUT)/first_form/orders.log; \
	       echo "FAIL check-clear-lemmas-case: the first form broke no order lemma"; exit 1; }
	@grep "failed assertion" $(CLEAR_PROOF_OUT)/first_form/orders.log \
	  | sed 's/.*failed assertion rja_fifo_clear\.\([a-z_0-9]*\).*/  \1/' | sort -u
	@echo "check-clear-lemmas-case: the first form breaks the order lemmas as expected"

# Each case of the task must be reached, with the order lemmas and the
# handshake invariant taken as given, so that neither the harness nor the
# assumptions rule them out
check-clear-reach:
	$(call clear_proof_sources,$(CLEAR_PROOF_RTL),check-clear-reach)
	@$(call clear_proof_task,reach,CLEAR_PROOF_RTL,$(CLEAR_PROOF_RTL),$(CLEAR_LEMMA_TIMEOUT))
	@grep -Eq "Properties: +All = ([0-9]+)\. Proved = 0\. Disproved = \1\. " $(CLEAR_PROOF_OUT)/reach.log \
	  || { grep "Properties\|DONE\|^exit" $(CLEAR_PROOF_OUT)/reach.log; \
	       echo "FAIL check-clear-reach: a case was not reached"; exit 1; }
	@grep "failed assertion" $(CLEAR_PROOF_OUT)/reach.log | sed 's/.*failed assertion rja_fifo_clear\.\([a-z_0-9]*\).*/  \1 reached/' | sort -u
	@echo "check-clear-reach: an entry is offered after each kind of reset, space is reported and a clear meets a live compute side, under the assumptions of check-clear-proof"

# P1 and P2, unbounded; only a finished proof of every task passes, and a
# counterexample, an error or a time-out fails
check-clear-proof:
	$(call clear_proof_sources,$(CLEAR_PROOF_RTL),check-clear-proof)
	@for task in $(CLEAR_PROOF_TASKS); do \
	  ( $(call clear_proof_task,$$task,CLEAR_PROOF_RTL,$(CLEAR_PROOF_RTL),$(CLEAR_PROOF_TIMEOUT)) ) & \
	done; wait
	@failed=0; for task in $(CLEAR_PROOF_TASKS); do \
	  if grep -q "engine_0 (abc pdr) returned pass" $(CLEAR_PROOF_OUT)/$$task.log \
	     && grep -q "DONE (PASS, rc=0)" $(CLEAR_PROOF_OUT)/$$task.log; then \
	    echo "check-clear-proof: $$task proved, $$(tail -1 $(CLEAR_PROOF_OUT)/$$task.log)"; \
	  else \
	    echo "check-clear-proof: $$task not proved: $$(grep -h 'failed assertion\|DONE' $(CLEAR_PROOF_OUT)/$$task.log | tail -1) $$(tail -1 $(CLEAR_PROOF_OUT)/$$task.log)"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL check-clear-proof: P1 and P2 are not proved"; exit 1; fi
	@echo "check-clear-proof: P1 and P2 hold for any clock ratio and reset timing, given the order lemmas and the handshake invariant of check-clear-lemmas (abc pdr)"

# Release 1.1's clear, planted in a copy, must end with a failed P1 or P2
# assertion on the same harness
check-clear-proof-case:
	$(call clear_proof_sources,$(CLEAR_PROOF_RTL),check-clear-proof-case)
	@rm -rf $(CLEAR_PROOF_OUT)/old_form && mkdir -p $(CLEAR_PROOF_OUT)/old_form
	@cp -r $(CLEAR_PROOF_RTL) $(CLEAR_PROOF_OLD_RTL)
	@patch -p1 -s -d $(CLEAR_PROOF_OUT)/old_form < $(CLEAR_OLD_FORM) \
	  || { echo "FAIL check-clear-proof-case: $(CLEAR_OLD_FORM) does not apply"; exit 1; }
	@$(call clear_proof_task,old_clear,CLEAR_PROOF_OLD_RTL,$(CLEAR_PROOF_OLD_RTL),$(CLEAR_PROOF_TIMEOUT))
	@grep -q "Assert failed in rja_fifo_clear: p[12]_" $(CLEAR_PROOF_OUT)/old_clear.log \
	  || { tail -5 $(CLEAR_PROOF_OUT)/old_clear.log; \
	       echo "FAIL check-clear-proof-case: the run ended without a failed P1 or P2 assertion"; exit 1; }
	@grep "summary:   failed assertion" $(CLEAR_PROOF_OUT)/old_clear.log | sed 's/.*summary: *//'
	@echo "check-clear-proof-case: release 1.1 fails as expected"

.PHONY: check-clear-lemmas check-clear-lemmas-case check-clear-reach check-clear-proof check-clear-proof-case

CHECKS += check-clear-lemmas check-clear-lemmas-case check-clear-reach check-clear-proof-case
