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

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the real build folder with its inputs one folder below.
EQUIV_DIR  = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'inverell_rja'
verilog_design2_top: 'inverell_rja'
liberty_files: [$(subst $(space),$(comma) ,$(EQUIV_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fabric']
reset: {rst_core_n: 0, rst_fabric_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export equiv_job

comma := ,
space := $(empty) $(empty)

# Golden: the synthesized copy of the RTL as a word-level reference, without
# the scan outputs.
# Candidate: the final netlist with the chains stitched and the scan pins held
# at 0; EQUIV_NETLIST=$(SYNTH_NETLIST) proves the synthesis alone.
EQUIV_NETLIST ?= $(FINAL_NETLIST)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top inverell_rja $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -G LANE_MULTIPLIERS=$(LANE_MULTIPLIERS) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON_EXE) tools/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	echo "$$equiv_job" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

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

.PHONY: equiv tool-versions
