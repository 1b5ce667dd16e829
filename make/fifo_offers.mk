# ============================================================================
# fifo_offers.mk
# White-box check of the FIFO's offers
# ============================================================================

OFFER_OUT      ?= $(BUILD)/fifo_offers
OFFER_PLUSARGS  = +test=reset_clocks +seed=13
OFFER_CHECKER   = tb/rja_fifo_assertions.sv

# The bench as design.json lists it, with the checker that binds into the
# read side. The sign-off's bench may not reach
# inside the design, so the checker runs here.
OFFER_FILES = $(shell $(PYTHON_EXE) -c "import json; design = json.load(open('design.json')); \
                print(' '.join(design['files'] + design['bench']['files']))") \
              $(OFFER_CHECKER) $(CELL_MODELS) $(SRAM_MODELS)
OFFER_SIM   = $(subst {top},inverell_rja_tb,$(subst {files},$(OFFER_FILES),$(subst {plusargs},$(OFFER_PLUSARGS),$(CHECK_SIM))))

# Reads the sources as they stand, so that a fault planted in them is what
# runs. The simulator's exit status also
# counts assertions of the RTL outside this check, so the verdict is read
# from the lines of the run: a stale offer fails, and a run that prints no
# verdict of the bench fails too.
check-fifo-offers:
	@for file in $(OFFER_FILES); do \
	  test -f $$file || { echo "FAIL check-fifo-offers: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(OFFER_OUT)
	@$(OFFER_SIM) > $(OFFER_OUT)/reset_clocks.log 2>&1; \
	echo "exit $$?" >> $(OFFER_OUT)/reset_clocks.log
	@if grep -q "FIFO offer at" $(OFFER_OUT)/reset_clocks.log; then \
	  grep -m 3 "FIFO offer at" $(OFFER_OUT)/reset_clocks.log | sed 's/.*FIFO offer at/  FIFO offer at/'; \
	  echo "FAIL check-fifo-offers: stale entry offered"; exit 1; \
	fi
	@grep -q "BENCH PASS" $(OFFER_OUT)/reset_clocks.log \
	  || { tail -5 $(OFFER_OUT)/reset_clocks.log; echo "FAIL check-fifo-offers: the bench gave no verdict"; exit 1; }
	@grep "^reset_clocks: " $(OFFER_OUT)/reset_clocks.log | tail -1
	@echo "check-fifo-offers: every entry offered in the reset_clocks run was written after the last clear and not yet popped"

CHECKS += check-fifo-offers

.PHONY: check-fifo-offers
