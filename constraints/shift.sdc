# ============================================================================
# shift.sdc
# Scan shift mode of Inverell-RJA
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 50.0 [get_ports clk_core]
create_clock -name clk_fabric -period 50.0 [get_ports clk_fabric]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every register loads from its chain, the clock gates are held
# open and the reset synchronizers pass the reset pins through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts, so the reset pins,
# which reach every register through the bypass in scan_mode, carry no
# timed transition in this mode.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_fabric_n]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Tester budgets of a fifth of the 50 ns shift period. Chain 0 holds the
# clk_fabric registers, chains 1 to 7 the clk_core registers.
set_input_delay  {*}[at_mean_arrival clk_core] -max 10.0 [get_ports {scan_en scan_mode}]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0  [get_ports {scan_en scan_mode}]
set_input_delay  {*}[at_mean_arrival clk_fabric] -max 10.0 [get_ports {scan_in[0]}]
set_input_delay  {*}[at_mean_arrival clk_fabric] -min 0.0  [get_ports {scan_in[0]}]
set_output_delay {*}[at_mean_arrival clk_fabric] -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_fabric] -min 0.0  [get_ports {scan_out[0]}]
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}[at_mean_arrival clk_core] -max 10.0 $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0  $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max 10.0 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0  $core_scan_out

# ----------------------------------------------------------------------------
# AHB-Lite slave on clk_fabric
# ----------------------------------------------------------------------------

# The functional ports are held by the tester during shift and get the same
# fifth of the period.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}[at_mean_arrival clk_fabric] -max 10.0 $ahb_inputs
set_input_delay  {*}[at_mean_arrival clk_fabric] -min 0.0  $ahb_inputs
set_output_delay {*}[at_mean_arrival clk_fabric] -max 10.0 $ahb_outputs
set_output_delay {*}[at_mean_arrival clk_fabric] -min 0.0  $ahb_outputs

# ----------------------------------------------------------------------------
# Result link on clk_core
# ----------------------------------------------------------------------------

set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_last res_data*}]
set_input_delay  {*}[at_mean_arrival clk_core] -max 10.0 $res_inputs
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0  $res_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 10.0 $res_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0  $res_outputs
