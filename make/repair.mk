# ============================================================================
# repair.mk
# Overflow clear, compute reset refusal and table reset cases
# ============================================================================

REPAIR_OUT      ?= $(BUILD)/repair
REPAIR_CHECKER   = tb/rja_bank_pin_assertions.sv
REPAIR_HARNESS   = tb/rja_ahb_master.sv tb/rja_repair_tb.sv $(REPAIR_CHECKER)
REPAIR_INCLUDE   = tb/rja_harness_dut.svh
REPAIR_VECTORS   = $(addprefix tests/cases/workload/,cameras.hex poses.hex landmarks.hex obs.hex)
REPAIR_LIMIT_S  ?= 600

# RTL of another tree with REPAIR_RTL=TREE/rtl, read with the file list of
# design.json; the logs are named after the tree
REPAIR_RTL      ?= rtl
REPAIR_TAG      ?= $(notdir $(patsubst %/rtl,%,$(abspath $(REPAIR_RTL))))
REPAIR_RTL_FILES = $(shell $(PYTHON_EXE) -c "import json; \
                     print(' '.join(name.replace('rtl/', '$(REPAIR_RTL)/', 1) \
                     for name in json.load(open('design.json'))['files']))")
REPAIR_FILES     = $(REPAIR_RTL_FILES) $(REPAIR_HARNESS) $(CELL_MODELS) $(SRAM_MODELS)

repair_sim = $(subst {top},rja_repair_tb,$(subst {files},$(REPAIR_FILES),$(subst {plusargs},$(1),$(CHECK_SIM))))
repair_log = $(REPAIR_OUT)/$(REPAIR_TAG)_$(1).log

# Line that each target prints when its case finds the fault, and the
# harness line that shows it
REPAIR_SAYS.check-repair-overflow      = bit 8 read back as set after its clear
REPAIR_SAYS.check-repair-compute-reset = FIFO beat taken at the third clk_fabric edge after a compute reset
REPAIR_SAYS.check-repair-table-reset   = bank port input changed between clk_core edges

REPAIR_SIGN.check-repair-overflow      = ^FAIL overflow_clear: read in the cycle after the clearing write: .*bit 8 still set
REPAIR_SIGN.check-repair-compute-reset = ^FAIL compute_reset: .*whose data phase starts at E3 answered OKAY
REPAIR_SIGN.check-repair-table-reset   = ^FAIL table_reset: bank port inputs changed .* between clk_core edges

# ----------------------------------------------------------------------------
# Cases on the RTL
# ----------------------------------------------------------------------------

# Target $(1) runs case $(2). The simulator's exit status also counts the
# assertions of the RTL and of the bound checker, so the verdict is read
# from the lines of the run, and a run without one fails.
define repair_case
	@test -n "$(strip $(REPAIR_RTL_FILES))" || { echo "FAIL $(1): no RTL files for $(REPAIR_RTL)"; exit 1; }
	@for file in $(REPAIR_FILES) $(REPAIR_INCLUDE) $(REPAIR_VECTORS); do \
	  test -f $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(REPAIR_OUT)
	@start=$$(date +%s); \
	timeout $(REPAIR_LIMIT_S) $(call repair_sim,+case=$(2)) > $(call repair_log,$(2)) 2>&1; \
	echo "simulator exit $$? after $$(( $$(date +%s) - start )) s" >> $(call repair_log,$(2))
	@grep "^FAIL $(2)" $(call repair_log,$(2)) | head -10 || true
	@! grep -q "$(REPAIR_SIGN.$(1))" $(call repair_log,$(2)) || { echo "FAIL $(1): $(REPAIR_SAYS.$(1))"; exit 1; }
	@grep -q "^$(2): .*: \(PASS\|FAIL\)$$" $(call repair_log,$(2)) \
	  || { tail -3 $(call repair_log,$(2)); echo "FAIL $(1): the run on $(REPAIR_RTL) gave no verdict"; exit 1; }
	@grep -q "^$(2): .*: PASS$$" $(call repair_log,$(2)) \
	  || { grep "^$(2): .*: FAIL$$" $(call repair_log,$(2)); echo "FAIL $(1): no pass on $(REPAIR_RTL)"; exit 1; }
	@echo "$(1) on $(REPAIR_RTL): $$(grep '^$(2): .*: PASS$$' $(call repair_log,$(2)) | sed 's/^$(2): //')," \
	  "$$(tail -1 $(call repair_log,$(2)) | sed 's/.* after //')"
endef

check-repair-overflow:
	$(call repair_case,check-repair-overflow,overflow_clear)

check-repair-compute-reset:
	$(call repair_case,check-repair-compute-reset,compute_reset)

check-repair-table-reset:
	$(call repair_case,check-repair-table-reset,table_reset)

check-repair: check-repair-overflow check-repair-compute-reset check-repair-table-reset

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------

# Each fault puts back one form of release 1.3; with all three on a copy of
# the RTL, each case must fail with its own line.
REPAIR_FAULTS = tests/faults/overflow_clear_late.patch tests/faults/reset_refusal_late.patch \
                tests/faults/host_request_async.patch
REPAIR_OLD    = $(REPAIR_OUT)/release_1_3
REPAIR_CASES  = check-repair-overflow check-repair-compute-reset check-repair-table-reset

define repair_expect
  $(MAKE) --no-print-directory $(1) REPAIR_RTL=$(REPAIR_OLD)/rtl REPAIR_OUT=$(REPAIR_OLD) \
    > $(REPAIR_OLD)/$(1).log 2>&1 && echo "FAIL check-repair-case: $(1) passed" >> $(REPAIR_OLD)/$(1).log; \
  if grep -qxF "FAIL $(1): $(REPAIR_SAYS.$(1))" $(REPAIR_OLD)/$(1).log; then \
    echo "check-repair-case: $(1) fails as expected: FAIL $(1): $(REPAIR_SAYS.$(1))"; \
  else \
    tail -3 $(REPAIR_OLD)/$(1).log; \
    echo "FAIL check-repair-case: $(1) does not say '$(REPAIR_SAYS.$(1))' on release 1.3"; status=1; \
  fi;
endef

check-repair-case:
	@for patch in $(REPAIR_FAULTS); do \
	  test -f $$patch || { echo "FAIL check-repair-case: $$patch is missing"; exit 1; }; \
	done
	@rm -rf $(REPAIR_OLD)
	@mkdir -p $(REPAIR_OLD)
	@cp -r $(REPAIR_RTL) $(REPAIR_OLD)/rtl
	@for patch in $(REPAIR_FAULTS); do \
	  patch -s -d $(REPAIR_OLD) -p1 < $$patch >> $(REPAIR_OLD)/patch.log 2>&1 \
	    || { echo "FAIL check-repair-case: $$patch does not apply to $(REPAIR_RTL)"; exit 1; }; \
	done
	@status=0; \
	$(foreach target,$(REPAIR_CASES),$(call repair_expect,$(target))) \
	exit $$status

CHECKS += check-repair check-repair-case

.PHONY: check-repair check-repair-overflow check-repair-compute-reset check-repair-table-reset check-repair-case
