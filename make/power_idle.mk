# ============================================================================
# power_idle.mk
# Idle power of the final layout and its workload cross-check
# ============================================================================

include tools/power_idle.mk

POWER_IDLE_OUT        ?= $(BUILD)/power_idle
POWER_IDLE_MAX        ?= 15.0
POWER_IDLE_FROM_NS    ?= 230000
POWER_IDLE_CYCLES     ?= 2400
POWER_IDLE_CASE        = tests/cases/power_idle_bad
POWER_WORKLOAD_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_WORKLOAD_GAP    ?= 1.0

POWER_IDLE_BENCH     = tb/rja_ahb_master.sv tb/rja_idle_tb.sv
POWER_WORKLOAD_BENCH = tb/rja_ahb_master.sv tb/rja_result_monitor.sv tb/rja_scoreboard.sv tb/inverell_rja_tb.sv

# Typical corner as sign-off reads it: the platform's cells and the kit's SRAMs
POWER_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

POWER_LAYOUT = --timer '$(POWER_TIMER)' --liberty $(POWER_TYP_LIBS) \
               --unit-liberty $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) --lef $(LEF_FILES) \
               --def $(FINAL_DEF) --spef $(VIEWS_DIR)/inverell_rja_typ.spef --sdc $(SDC_FUNC) \
               $(addprefix --group=,$(MAP_GROUPS))

POWER_NETLIST = --netlist $(FINAL_NETLIST) --models $(CELL_MODELS) $(SRAM_MODELS) --simulator '$(POWER_SIM)'

# ----------------------------------------------------------------------------
# Idle window
# ----------------------------------------------------------------------------

# The layout is read as it stands and never remade from here
power-idle:
	@mkdir -p $(POWER_IDLE_OUT)
	@$(PYTHON_EXE) scripts/power_idle.py --test idle $(POWER_NETLIST) --bench $(POWER_IDLE_BENCH) \
	  --from-ns $(POWER_IDLE_FROM_NS) --idle-cycles $(POWER_IDLE_CYCLES) --limit-mw $(POWER_IDLE_MAX) \
	  $(POWER_LAYOUT) --out $(POWER_IDLE_OUT)/idle

# ----------------------------------------------------------------------------
# Workload against sign-off
# ----------------------------------------------------------------------------

# The bench's whole workload run, as sign-off takes its activity
power-workload-check:
	@mkdir -p $(POWER_IDLE_OUT)
	@$(PYTHON_EXE) scripts/power_idle.py --test workload $(POWER_NETLIST) --bench $(POWER_WORKLOAD_BENCH) \
	  --signoff-report $(POWER_WORKLOAD_REPORT) --gap-percent $(POWER_WORKLOAD_GAP) \
	  $(POWER_LAYOUT) --out $(POWER_IDLE_OUT)/workload

# The workload's compute phase alone, from the end of its table loads to the
# end of the run; a figure of the record, compared with nothing
POWER_BUSY_FROM_NS ?= 192000

power-workload-busy:
	@mkdir -p $(POWER_IDLE_OUT)
	@$(PYTHON_EXE) scripts/power_idle.py --test workload $(POWER_NETLIST) --bench $(POWER_WORKLOAD_BENCH) \
	  --workload-from-ns $(POWER_BUSY_FROM_NS) $(POWER_LAYOUT) --out $(POWER_IDLE_OUT)/workload_busy

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A window cut short, from a run whose set-up overran the window's start
check-power-idle-case:
	@mkdir -p $(POWER_IDLE_OUT)/case
	@$(EXPECT_FAILURE) --expected $(POWER_IDLE_CASE)/expected.txt --log $(POWER_IDLE_OUT)/case/check.log -- \
	  $(PYTHON_EXE) scripts/power_idle.py --test idle --activity $(POWER_IDLE_CASE)/window.saif \
	  --simulation-log $(POWER_IDLE_CASE)/simulation.log --limit-mw $(POWER_IDLE_MAX) \
	  $(POWER_LAYOUT) --out $(POWER_IDLE_OUT)/case

CHECKS += power-idle check-power-idle-case

.PHONY: power-idle power-workload-check power-workload-busy check-power-idle-case
