# ============================================================================
# func.sdc
# Functional mode of Inverell-RJA
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 7.5  [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional mode. The layout flow sets scan_pins_free to
# leave scan_en open, so that the shift paths of the same netlist get their
# hold repair at these periods.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Compute reset
# ----------------------------------------------------------------------------

# The compute reset is asynchronous and enters a reset synchronizer, so it
# carries no input delay. Its path is bounded instead of timed against
# clk_core. Shift mode holds it inactive and needs no bound.
set core_reset [get_ports rst_core_n]
set_max_delay 7.5 -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset

# ----------------------------------------------------------------------------
# AHB-Lite slave on clk_fabric
# ----------------------------------------------------------------------------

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
set_input_delay  {*}[at_mean_arrival clk_core] -max 3.0 $res_inputs
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0 $res_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.0 $res_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $res_outputs

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# A fifth of each period. Chain 0 holds the clk_fabric registers.
set_input_delay  {*}[at_mean_arrival clk_core] -max 1.5 [get_ports {scan_en scan_mode}]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay  {*}[at_mean_arrival clk_fabric] -max 4.0 [get_ports {scan_in[0]}]
set_input_delay  {*}[at_mean_arrival clk_fabric] -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}[at_mean_arrival clk_fabric] -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_fabric] -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}[at_mean_arrival clk_core] -max 1.5 $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max 1.5 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_out
