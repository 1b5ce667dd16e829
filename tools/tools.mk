# ============================================================================
# tools.mk
# Command lines of the synthesis, layout and proof tools
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Words: output folder, SDC, LANE_MULTIPLIERS, RTL files
SYNTH_RUN = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR_RUN     = laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS   = tools/layout_hooks.tcl

# Pictures and the GDS merge use KLayout
PICTURE_RUN = $(PYTHON_EXE)
GDS_RUN     = $(PYTHON_EXE) flow/merge_gds.py

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so each
# job runs in the real build folder with its inputs one folder below.
EQUIV_BUILD      = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))
EQUIV_DIR        = $(EQUIV_BUILD)/equiv
EQUIV_PLACED_DIR = $(EQUIV_BUILD)/equiv_placed
EQUIV_LIBS       = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)

# Wall budgets of one job in seconds; the two jobs of equiv-placed fit in the
# nine minutes that CI leaves them.
EQUIV_BUDGET_S        ?= 420
EQUIV_LAYOUT_BUDGET_S ?= 120

comma := ,
space := $(empty) $(empty)

# Keys of every job. The scan pins hold the functional mode, so the shift
# path and test mode lie outside the proof.
define equiv_keys
verilog_design1_top: 'inverell_rja'
verilog_design2_top: 'inverell_rja'
liberty_files: [$(subst $(space),$(comma) ,$(EQUIV_LIBS))]
clock: ['clk_core', 'clk_fabric']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# RTL against a netlist of gatesyn, registers free, guided by the stages of
# the same synthesis run. The reference holds x where the RTL leaves a value
# open (its findings list where), and an x may take any value: under
# golden_x: free no job of this design ended, even on the synthesized netlist.
define equiv_rtl_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
$(equiv_keys)
mode: replace
golden_x: dont_care
coarse_cells: true
reset: {rst_core_n: 0, rst_fabric_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/stages']
budget_wall_s: $(EQUIV_BUDGET_S)
endef
export equiv_rtl_job

# Synthesized against placed netlist, register by register: the scan swap
# keeps each flop's name, and the layout neither copies nor merges registers.
define equiv_layout_job
input_paths:
  - ['in/synth.v']
  - ['in/net.v']
$(equiv_keys)
mode: strict
registers: paired
budget_wall_s: $(EQUIV_LAYOUT_BUDGET_S)
endef
export equiv_layout_job

# Reference from the copy of the RTL that synthesis read, without the scan
# outputs, into folder $(1); the places where the RTL leaves a value open
# are printed with each run.
define equiv_reference
	gatesyn ref --top inverell_rja $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -G LANE_MULTIPLIERS=$(LANE_MULTIPLIERS) --remove-port scan_out --findings $(1)/findings.txt \
	  -o $(1)/in/ref.v $(SYNTH_RTL) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	@grep -E "^(x|z|undriven|full_case|parallel_case) " $(1)/findings.txt \
	  | sed 's/^/equiv: open in the RTL, any value passes: /' || true
endef

# Job in folder $(1), named $(2) in the messages; its exit code goes to
# $(1)/status for equiv_verdict.
define equiv_run
	@cd $(1) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; \
	  [ "$$(cat status)" = 0 ] || grep -h "diagnosis:" run.log | head -8 | sed 's/^.*\[eqcheck\] */equiv $(2): /'; \
	  grep -h "Verdict:" run.log | sed 's/^.*Verdict: */equiv $(2): /' || tail -5 run.log; \
	  echo "equiv $(2): exit $$(cat status) after $$(( $$(date +%s) - start )) s"
endef

# Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a refused input
define equiv_verdict
	@for job in $(1); do \
	  status=$$(cat $$job/status); \
	  [ "$$status" = 0 ] || { echo "equiv: FAIL, $$job ended with exit $$status, which is no pass"; exit 1; }; \
	done
endef

# The final netlist against the RTL in one job; EQUIV_NETLIST=$(SYNTH_NETLIST)
# proves the synthesis alone.
EQUIV_NETLIST ?= $(FINAL_NETLIST)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_reference,$(EQUIV_DIR))
	$(PYTHON_EXE) tools/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	echo "$$equiv_rtl_job" > $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR),$(notdir $(EQUIV_NETLIST)))
	$(call equiv_verdict,$(EQUIV_DIR))

# The placed netlist, with scan flops and stitched chains
PLACED_NETLIST = $(BUILD)/2_3_detail_place.v

$(PLACED_NETLIST): $(BUILD)/2_3_detail_place.odb flow/netlist.tcl
	@FLOW_OUT=$(abspath $(BUILD)) FLOW_STAGE=2_3_detail_place FLOW_HOOKS=$(abspath $(PNR_HOOKS)) \
	  $(PNR_RUN) flow/netlist.tcl > $(LOGS)/2_3_detail_place_netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/2_3_detail_place_netlist.log; exit 1; }

# Placed netlist against the RTL in two jobs: the RTL against the netlist
# that the stages lead to, then that netlist against the placed one register
# by register, which names the cell where a layout step went wrong. Both
# run, and the target passes only if both end in exit 0.
equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_PLACED_DIR) && mkdir -p $(EQUIV_PLACED_DIR)/rtl/in $(EQUIV_PLACED_DIR)/layout/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACED_DIR)/rtl/in/stages
	$(call equiv_reference,$(EQUIV_PLACED_DIR)/rtl)
	$(PYTHON_EXE) tools/drop_port.py scan_out $(SYNTH_NETLIST) $(EQUIV_PLACED_DIR)/rtl/in/net.v
	cp $(EQUIV_PLACED_DIR)/rtl/in/net.v $(EQUIV_PLACED_DIR)/layout/in/synth.v
	$(PYTHON_EXE) tools/drop_port.py scan_out $(PLACED_NETLIST) $(EQUIV_PLACED_DIR)/layout/in/net.v
	echo "$$equiv_rtl_job" > $(EQUIV_PLACED_DIR)/rtl/job.yaml
	echo "$$equiv_layout_job" > $(EQUIV_PLACED_DIR)/layout/job.yaml
	$(call equiv_run,$(EQUIV_PLACED_DIR)/rtl,RTL = synth.v)
	$(call equiv_run,$(EQUIV_PLACED_DIR)/layout,synth.v = 2_3_detail_place.v)
	$(call equiv_verdict,$(EQUIV_PLACED_DIR)/rtl $(EQUIV_PLACED_DIR)/layout)
	@echo "equiv-placed: 2_3_detail_place.v equals the RTL"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_RUN = poppy sim

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool-versions:
	@gatesyn --version
	@laypnr -version
	@eqcheck --version
	@poppy --version

.PHONY: equiv equiv-placed tool-versions
