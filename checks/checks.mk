# ============================================================================
# checks.mk
# Targets of the project's own sign-off checks
# ============================================================================

include tools/checks.mk

CHECK_OUT   = $(BUILD)/checks
CHECK_CASES = tests/cases

# The routed layout once it exists, else the placed one
CHECK_STAGE  ?= $(if $(wildcard $(BUILD)/6_final.odb),6_final,2_3_detail_place)
CHECK_ODB     = $(BUILD)/$(CHECK_STAGE).odb
CHECK_SPEF    = $(wildcard $(BUILD)/$(CHECK_STAGE).spef)

# Parasitics of each corner of the routed layout, extracted as the views are
# timed (flow/corner_spef.tcl, make views), for the stage report at the slow
# corner and the clock figures at both
CHECK_SLOW_SPEF    = $(if $(filter 6_final,$(CHECK_STAGE)),$(VIEWS_DIR)/inverell_rja_slow.spef,$(CHECK_SPEF))
CHECK_CORNER_SPEFS = $(if $(filter 6_final,$(CHECK_STAGE)),$(foreach corner,slow fast,$(corner)=$(VIEWS_DIR)/inverell_rja_$(corner).spef))
CHECK_CHAINS  = $(BUILD)/reports/scan_chains.txt

# Kit models: the cells, for netlists and the RTL's clock gates, and the SRAMs
CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(addprefix $(KIT_DIR)/sg13g2_sram/verilog/, \
                RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# ----------------------------------------------------------------------------
# Checks of the design
# ----------------------------------------------------------------------------

check-scan:
	$(PYTHON_EXE) checks/scan_shift.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS) \
	  --router '$(CHECK_PNR)' --simulator '$(CHECK_GATE_SIM)' \
	  --models $(CELL_MODELS) $(SRAM_MODELS) --out $(CHECK_OUT)/scan

check-reset-x:
	$(PYTHON_EXE) checks/reset_x.py --simulator '$(CHECK_SIM)' --rtl $(RTL_FILES) \
	  --models $(CELL_MODELS) $(SRAM_MODELS) --out $(CHECK_OUT)/reset_x

check-latency:
	$(PYTHON_EXE) checks/latency.py --simulator '$(CHECK_SIM)' --rtl $(RTL_FILES) \
	  --models $(CELL_MODELS) $(SRAM_MODELS) --multipliers $(LANE_MULTIPLIERS) \
	  --vectors $(CHECK_CASES)/workload --out $(CHECK_OUT)/latency

check-stages:
	$(PYTHON_EXE) checks/stage_report.py --odb $(CHECK_ODB) --spef '$(CHECK_SLOW_SPEF)' \
	  --multipliers $(LANE_MULTIPLIERS) --router '$(CHECK_PNR)' --out $(CHECK_OUT)/stages

check-fanout:
	$(PYTHON_EXE) checks/fanout.py --odb $(CHECK_ODB) --router '$(CHECK_PNR)' --out $(CHECK_OUT)/fanout

check-feed-points:
	$(PYTHON_EXE) scripts/feed_points.py --check $(BUILD)/6_final.def signoff/inverell_rja.toml

check-clocks:
	$(PYTHON_EXE) checks/clock_figures.py --odb $(CHECK_ODB) --spef $(CHECK_CORNER_SPEFS) \
	  --router '$(CHECK_PNR)' --out $(CHECK_OUT)/clocks

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------

EXPECT_FAILURE = $(PYTHON_EXE) checks/expect_failure.py

check-scan-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(CHECK_CASES)/scan_shift/expected.txt --log $(CHECK_OUT)/cases/scan_shift.log -- \
	  $(PYTHON_EXE) checks/scan_shift.py --netlist $(CHECK_CASES)/scan_shift/broken_chain.v \
	  --chains $(CHECK_CASES)/scan_shift/scan_chains.txt --simulator '$(CHECK_GATE_SIM)' \
	  --models $(CELL_MODELS) --out $(CHECK_OUT)/cases/scan_shift

check-reset-x-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(CHECK_CASES)/reset_x/expected.txt --log $(CHECK_OUT)/cases/reset_x.log -- \
	  $(PYTHON_EXE) checks/reset_x.py --trace $(CHECK_CASES)/reset_x/x_after_reset.vcd --out $(CHECK_OUT)/cases/reset_x

check-latency-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(CHECK_CASES)/latency/expected.txt --log $(CHECK_OUT)/cases/latency.log -- \
	  $(PYTHON_EXE) checks/latency.py --simulator '$(CHECK_SIM)' --rtl $(RTL_FILES) \
	  --models $(CELL_MODELS) $(SRAM_MODELS) --multipliers $(LANE_MULTIPLIERS) \
	  --vectors $(CHECK_CASES)/workload --stimulus $(CHECK_CASES)/latency/ready_stall.args \
	  --out $(CHECK_OUT)/cases/latency

check-stages-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(CHECK_CASES)/stage_report/expected.txt --log $(CHECK_OUT)/cases/stage_report.log -- \
	  $(PYTHON_EXE) checks/stage_report.py --report $(CHECK_CASES)/stage_report/short_stage.txt \
	  --out $(CHECK_OUT)/cases/stage_report

check-fanout-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(CHECK_CASES)/fanout/expected.txt --log $(CHECK_OUT)/cases/fanout.log -- \
	  $(PYTHON_EXE) checks/fanout.py --netlist $(CHECK_CASES)/fanout/thirty_loads.v --router '$(CHECK_PNR)' \
	  --out $(CHECK_OUT)/cases/fanout

check-clocks-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(CHECK_CASES)/clock_figures/expected.txt --log $(CHECK_OUT)/cases/clock_figures.log -- \
	  $(PYTHON_EXE) checks/clock_figures.py --netlist $(CHECK_CASES)/clock_figures/no_tree.v \
	  --sdc $(CHECK_CASES)/clock_figures/clocks.sdc --router '$(CHECK_PNR)' --out $(CHECK_OUT)/cases/clock_figures
	@$(EXPECT_FAILURE) --expected $(CHECK_CASES)/clock_figures/over_targets/expected.txt \
	  --log $(CHECK_OUT)/cases/clock_figures_over.log -- \
	  $(PYTHON_EXE) checks/clock_figures.py --figures $(CHECK_CASES)/clock_figures/over_targets/slow.txt \
	  $(CHECK_CASES)/clock_figures/over_targets/fast.txt --out $(CHECK_OUT)/cases/clock_figures_over

check-feed-points-case:
	@mkdir -p $(CHECK_OUT)/cases
	@$(EXPECT_FAILURE) --expected $(CHECK_CASES)/feed_points/expected.txt --log $(CHECK_OUT)/cases/feed_points.log -- \
	  $(PYTHON_EXE) scripts/feed_points.py --check $(CHECK_CASES)/feed_points/straps.def \
	  $(CHECK_CASES)/feed_points/stale.toml

CHECK_DESIGN_TARGETS = check-scan check-reset-x check-latency check-stages check-fanout check-clocks \
                       check-feed-points
CHECK_CASE_TARGETS   = check-scan-case check-reset-x-case check-latency-case check-stages-case \
                       check-fanout-case check-clocks-case check-feed-points-case

check-cases: $(CHECK_CASE_TARGETS)

.PHONY: $(CHECK_DESIGN_TARGETS) $(CHECK_CASE_TARGETS) check-cases
