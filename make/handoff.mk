# ============================================================================
# handoff.mk
# Hand-off folder of the block and its checks
# ============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF_DIR)_work
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODES    = func shift

HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/inverell_rja_$(corner).spef)
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/inverell_rja_$(mode).sdc)
HANDOFF_NETLISTS = $(HANDOFF_DIR)/inverell_rja.v $(HANDOFF_DIR)/inverell_rja_physical.v
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/inverell_rja_$(corner).lib)
HANDOFF_DOCS     = doc/specification.rst doc/interface.rst doc/integration.rst
HANDOFF_MODEL    = model/rja_model.py model/operations.csv model/units.csv \
                   model/generate_cases.py model/check_model.py

# One router session of the final layout; words: script, log name, settings
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@start=$$(date +%s); \
	FLOW_OUT=$(abspath $(BUILD)) FLOW_HOOKS=$(abspath $(PNR_HOOKS)) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) $(3) \
	  $(PNR_RUN) flow/$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }; \
	echo "handoff: $(2) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Views written from the final layout
# ----------------------------------------------------------------------------

# Parasitics of each corner come with the views, which are timed with them
$(HANDOFF_DIR)/inverell_rja_%.spef: views
	@mkdir -p $(HANDOFF_DIR)
	cp $(VIEWS_DIR)/inverell_rja_$*.spef $@

# Both flow corners are loaded, so each budget is placed right at either
$(HANDOFF_DIR)/inverell_rja_%.sdc: $(BUILD)/6_final.odb constraints/%.sdc $(SDC_FILES) flow/handoff_sdc.tcl \
                                   $(HANDOFF_DIR)/inverell_rja_slow.spef $(HANDOFF_DIR)/inverell_rja_fast.spef
	$(call handoff_session,handoff_sdc,sdc_$*,HANDOFF_MODE=$* FLOW_SDC=$(abspath constraints/$*.sdc))

$(HANDOFF_NETLISTS) &: $(BUILD)/6_final.odb flow/handoff_netlist.tcl
	$(call handoff_session,handoff_netlist,netlist)

handoff-views: $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_NETLISTS)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# Every file with its size, checksum and the commit it was built from
define handoff_manifest
	@commit=$$(git rev-parse HEAD); \
	[ -z "$$(git status --porcelain)" ] || commit=$$commit-dirty; \
	cd $(HANDOFF_DIR) && { echo "file,bytes,sha256,commit"; \
	  find . -type f ! -name MANIFEST.csv | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	    echo "$$file,$$(stat -c %s $$file),$$(sha256sum $$file | cut -d' ' -f1),$$commit"; \
	  done; } > MANIFEST.csv
endef

handoff: gds views handoff-views
	@rm -rf $(HANDOFF_DIR)/doc $(HANDOFF_DIR)/model
	@mkdir -p $(HANDOFF_DIR)/doc $(HANDOFF_DIR)/model
	cp $(FINAL_GDS) $(HANDOFF_DIR)/inverell_rja.gds
	cp $(VIEWS_DIR)/inverell_rja.lef $(HANDOFF_DIR)/inverell_rja.lef
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(VIEWS_DIR)/inverell_rja_$$corner.lib $(HANDOFF_DIR)/inverell_rja_$$corner.lib; \
	done
	cp $(BUILD)/reports/scan_chains.txt $(HANDOFF_DIR)/inverell_rja_scan_chains.txt
	cp $(HANDOFF_DOCS) $(HANDOFF_DIR)/doc/
	cp $(HANDOFF_MODEL) $(HANDOFF_DIR)/model/
	$(handoff_manifest)
	@column -s, -t $(HANDOFF_DIR)/MANIFEST.csv

# ----------------------------------------------------------------------------
# Checks of the hand-off
# ----------------------------------------------------------------------------

HANDOFF_CHECK_CASES = $(CHECK_CASES)/handoff_sdc_bad

# The hand-off SDC, netlist and SPEF in a fresh session against the final
# layout with the original SDC
check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS)
	$(PYTHON_EXE) checks/handoff_sdc.py --odb $(BUILD)/6_final.odb --handoff $(HANDOFF_DIR) \
	  --modes $(HANDOFF_MODES) --router '$(CHECK_PNR)' --out $(CHECK_OUT)/handoff_sdc

check-handoff-sdc-case: $(HANDOFF_SDCS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS)
	@mkdir -p $(CHECK_OUT)/cases/handoff_sdc
	@sed -f $(HANDOFF_CHECK_CASES)/budget.sed $(HANDOFF_DIR)/inverell_rja_func.sdc \
	  > $(CHECK_OUT)/cases/handoff_sdc/inverell_rja_func.sdc
	@! cmp -s $(HANDOFF_DIR)/inverell_rja_func.sdc $(CHECK_OUT)/cases/handoff_sdc/inverell_rja_func.sdc \
	  || { echo "check-handoff-sdc-case: budget.sed changed nothing"; exit 1; }
	@$(EXPECT_FAILURE) --expected $(HANDOFF_CHECK_CASES)/expected.txt --log $(CHECK_OUT)/cases/handoff_sdc.log -- \
	  $(PYTHON_EXE) checks/handoff_sdc.py --odb $(BUILD)/6_final.odb --handoff $(HANDOFF_DIR) --modes func \
	  --sdc func=$(CHECK_OUT)/cases/handoff_sdc/inverell_rja_func.sdc --router '$(CHECK_PNR)' \
	  --out $(CHECK_OUT)/cases/handoff_sdc

VIEW_CASES = $(CHECK_CASES)/view_check_bad

# Views against the final DEF, the pin plan and the block timed at each
# corner with the parasitics that the view was written from
check-views:
	$(PYTHON_EXE) checks/view_check.py --odb $(BUILD)/6_final.odb --def $(FINAL_DEF) \
	  --settings flow/settings.tcl --lef $(VIEWS_DIR)/inverell_rja.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(VIEWS_DIR)/inverell_rja_$(corner).lib \
	    --spef $(corner)=$(VIEWS_DIR)/inverell_rja_$(corner).spef) \
	  --router '$(CHECK_PNR)' --out $(CHECK_OUT)/views

# The bad views are edits of the good ones, judged against the same timing
check-views-case: check-views
	@mkdir -p $(CHECK_OUT)/cases/view_check
	@sed -f $(VIEW_CASES)/lef.sed $(VIEWS_DIR)/inverell_rja.lef > $(CHECK_OUT)/cases/view_check/inverell_rja.lef
	@sed -f $(VIEW_CASES)/lib.sed $(VIEWS_DIR)/inverell_rja_slow.lib > $(CHECK_OUT)/cases/view_check/inverell_rja_slow.lib
	@$(EXPECT_FAILURE) --expected $(VIEW_CASES)/expected.txt --log $(CHECK_OUT)/cases/view_check.log -- \
	  $(PYTHON_EXE) checks/view_check.py --def $(FINAL_DEF) --settings flow/settings.tcl \
	  --lef $(CHECK_OUT)/cases/view_check/inverell_rja.lef \
	  --lib slow=$(CHECK_OUT)/cases/view_check/inverell_rja_slow.lib \
	  --timing slow=$(CHECK_OUT)/views/view_check_slow.txt --out $(CHECK_OUT)/cases/view_check

CHECKS += check-handoff-sdc check-handoff-sdc-case check-views check-views-case

.PHONY: handoff handoff-views check-handoff-sdc check-handoff-sdc-case check-views check-views-case
