# ============================================================================
# eco.mk
# Release 1.2 clear sequence as an ECO on release 1.1
# ============================================================================

# The start is release 1.1's final database, built from the frozen sources by
# the stages of the Makefile in $(BUILD). The patched sources, their
# synthesis and every ECO stage live in $(ECO_BUILD).
ECO_DIR        = build/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_BUILD      = $(ECO_DIR)/flow
ECO_PATCHES    = $(sort $(wildcard eco/*.patch))
ECO_CONFIG     = signoff/inverell_rja_eco.toml
ECO_RTL_FILES  = $(sort $(wildcard $(ECO_SRC)/rtl/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_START_BUILD ?= $(BUILD)
ECO_START      = $(ECO_START_BUILD)/6_final.odb
ECO_NETLIST    = $(ECO_BUILD)/synth_m$(LANE_MULTIPLIERS)/synth.v
ECO_LOGS       = $(ECO_BUILD)/logs

# A sub-make on the ECO's folder (views, checks) reads its files as they
# stand and defines none of these rules
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen RTL and testbench, copied and patched; rebuilt when any of them
# or a patch changes
$(ECO_DIR)/src.stamp: FORCE
	$(call refresh_stamp,$@,$(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . \
	  || { echo "eco-src: a patch left fuzz or rejects"; exit 1; }
	@echo "$(ECO_PATCHES)" > $@
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same synthesis as the start, in the ECO's folder; its netlist is the
# reference of the equivalence checks and the source of the new cones
eco-synth: eco-src
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl

.PHONY: eco-src eco-synth

# ----------------------------------------------------------------------------
# Cones and database edits
# ----------------------------------------------------------------------------

ECO_LIBERTY = $(addprefix --liberty ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW))
ECO_TWINS   = --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-twin sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
              --scan-twin sg13g2_dfrbp_1=sg13g2_sdfrbp_1 --scan-twin sg13g2_dfrbp_2=sg13g2_sdfrbp_2

ECO_START_NETLIST = $(ECO_START_BUILD)/synth_m$(LANE_MULTIPLIERS)/synth.v

# Instances of the units whose RTL the patch changes
ECO_SCOPE = u_reset_control u_fifo_write u_fifo_read u_ahb_slave

$(ECO_BUILD)/eco_change.json: $(ECO_NETLIST) $(ECO_START_NETLIST) scripts/eco_cones.py
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) scripts/eco_cones.py --old $(ECO_START_NETLIST) --new $(ECO_NETLIST) $(ECO_LIBERTY) \
	  $(addprefix --scope ,$(ECO_SCOPE)) \
	  --out $@ > $(ECO_LOGS)/eco_cones.log || { tail -5 $(ECO_LOGS)/eco_cones.log; exit 1; }
	@head -1 $(ECO_LOGS)/eco_cones.log

$(ECO_BUILD)/eco_edit.tcl: $(ECO_BUILD)/eco_change.json $(ECO_START) scripts/eco_edit.py
	$(PYTHON_EXE) scripts/eco_edit.py --change $< --new $(ECO_NETLIST) --layout $(ECO_START_BUILD)/6_final.v \
	  --def $(ECO_START_BUILD)/6_final.def $(ECO_LIBERTY) $(ECO_TWINS) \
	  --chains $(ECO_START_BUILD)/reports/scan_chains.txt \
	  --chains-out $(ECO_BUILD)/eco_scan_chains.txt --tcl $@ --summary $(ECO_BUILD)/eco_summary.json

# The chains come with the edit
$(ECO_BUILD)/eco_scan_chains.txt: $(ECO_BUILD)/eco_edit.tcl
	@test -f $@ || { echo "eco-edit: no chain file $@"; exit 1; }

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# One router session on the ECO's folder; words: stage name, script
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco stage $(2)"
	@start=$$(date +%s); \
	FLOW_OUT=$(abspath $(ECO_BUILD)) FLOW_NETLIST=$(abspath $(ECO_NETLIST)) \
	  FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_HOOKS=$(abspath $(PNR_HOOKS)) \
	  ECO_START=$(abspath $(ECO_START)) ECO_EDIT=$(abspath $(ECO_BUILD)/eco_edit.tcl) \
	  ECO_CHAINS=$(abspath $(ECO_BUILD)/eco_scan_chains.txt) \
	  $(PNR_RUN) flow/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "eco stage $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

# Stage name, script, the stamps or files that feed it, and the database before
define eco_stage_rule
$(ECO_BUILD)/$(1).stamp: $(3) FORCE
	$$(call refresh_stamp,$$@,$(FLOW_COMMON) flow/$(2).tcl $(3),eco)

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).stamp | $(4)
	$$(call eco_stage,$(1),$(2))
endef

$(eval $(call eco_stage_rule,eco_1_netlist,eco_netlist,$(ECO_START_BUILD)/6_final.stamp $(ECO_BUILD)/eco_edit.tcl $(ECO_BUILD)/eco_scan_chains.txt,$(ECO_START)))
$(eval $(call eco_stage_rule,eco_2_place,eco_place,$(ECO_BUILD)/eco_1_netlist.stamp,$(ECO_BUILD)/eco_1_netlist.odb))
$(eval $(call eco_stage_rule,5_1_detail_route,eco_route,$(ECO_BUILD)/eco_2_place.stamp,$(ECO_BUILD)/eco_2_place.odb))
$(eval $(call eco_stage_rule,5_2_antenna,antenna,$(ECO_BUILD)/5_1_detail_route.stamp,$(ECO_BUILD)/5_1_detail_route.odb))
$(eval $(call eco_stage_rule,6_1_fill,fill,$(ECO_BUILD)/5_2_antenna.stamp,$(ECO_BUILD)/5_2_antenna.odb))
$(eval $(call eco_stage_rule,6_final,final,$(ECO_BUILD)/6_1_fill.stamp,$(ECO_BUILD)/6_1_fill.odb))

eco-netlist: $(ECO_BUILD)/eco_1_netlist.odb
eco-place:   $(ECO_BUILD)/eco_2_place.odb
eco-route:   $(ECO_BUILD)/5_2_antenna.odb
eco-final:   $(ECO_BUILD)/6_final.odb

.PHONY: eco-netlist eco-place eco-route eco-final

# The recipe makes make read the netlist's date again after the sub-make
$(ECO_NETLIST): eco-synth
	@test -f $@ || { echo "eco-synth: no netlist $@"; exit 1; }

# ----------------------------------------------------------------------------
# Views, hand-off and checks of the ECO's layout
# ----------------------------------------------------------------------------

# The Makefile's own targets, run on the ECO's folder with its databases
# taken as they stand
ECO_SUB = $(MAKE) BUILD=$(ECO_BUILD) FLOW_STAGES=no ECO_START_BUILD=$(BUILD) \
          RTL_DIR=$(ECO_SRC)/rtl SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-handoff: $(ECO_BUILD)/6_final.odb
	$(ECO_SUB) gds views handoff

# Exceptions of the frozen check against the cells that the ECO changed
ECO_EXCEPT = $(PYTHON_EXE) scripts/eco_except.py --removed $(ECO_BUILD)/reports/eco_removed.txt \
             --added $(ECO_BUILD)/reports/eco_added.txt --added $(ECO_BUILD)/reports/eco_added_place.txt \
             --final-def $(ECO_BUILD)/6_final.def

eco-except: $(ECO_BUILD)/6_final.odb
	$(ECO_EXCEPT) --config $(ECO_CONFIG)

eco-except-check: $(ECO_BUILD)/6_final.odb
	$(ECO_EXCEPT) --config $(ECO_CONFIG) --check

# Exceptions of an older ECO must fail the check
ECO_EXCEPT_CASE = $(CHECK_CASES)/eco_except_stale

eco-except-check-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(ECO_EXCEPT_CASE)/expected.txt --log $(CHECK_OUT)/cases/eco_except.log -- \
	  $(PYTHON_EXE) scripts/eco_except.py --check --removed $(ECO_EXCEPT_CASE)/removed.txt \
	  --added $(ECO_EXCEPT_CASE)/added.txt --final-def $(ECO_EXCEPT_CASE)/final.def \
	  --config $(ECO_EXCEPT_CASE)/stale.toml

# The floorplan and scan targets on the ECO's final layout
eco-floorplan-check: $(ECO_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/check_floorplan.py --def $(ECO_BUILD)/6_final.def --area $(BUILD)/reports/floorplan_area.txt \
	  --settings flow/settings.tcl --chains $(ECO_BUILD)/reports/scan_chains.txt $(addprefix --lef ,$(LEF_FILES))

# Every check of the project on the ECO's layout and patched RTL; the bad
# cases that read the start's placement run on the start
ECO_LAYOUT_CHECKS = $(filter-out floorplan-check floorplan-check-case,$(CHECKS)) \
                    check-reset-noise check-reset-noise-case check-clear-lemmas check-clear-lemmas-case \
                    check-clear-reach check-clear-proof-case check-fifo-offers

eco-check: eco-floorplan-check eco-except-check eco-except-check-case floorplan-check-case
	$(ECO_SUB) $(ECO_LAYOUT_CHECKS)

.PHONY: eco-handoff eco-except eco-except-check eco-except-check-case eco-floorplan-check eco-check

endif
