# ============================================================================
# common.sdc
# Constraints shared by the func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_fabric}]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The block's timing views are written with port_drivers_off, because a
# driving cell would be counted into every arc of the view.
if {![info exists ::port_drivers_off] || !$::port_drivers_off} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Fabric reset (HRESETn), released synchronously to clk_fabric
set fabric_reset [get_ports rst_fabric_n]
set_input_delay {*}[at_mean_arrival clk_fabric] -max 10.0 $fabric_reset
set_input_delay {*}[at_mean_arrival clk_fabric] -min 0.0  $fabric_reset


# ----------------------------------------------------------------------------
# Crossings between clk_fabric and clk_core
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Data crosses only as Gray-coded FIFO
# pointers into two-stage synchronizers and as handshake words held stable
# until the synchronized request or acknowledge is seen. Each crossing is
# bounded to one compute period so that a pointer's bits and a held word
# arrive within one sampling edge, and its hold check is dropped.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# The fabric reset also enters a reset synchronizer on the compute side. It
# arrives 10 ns into the fabric cycle, so its bound adds that input delay to
# the compute period of the other crossings.
set_max_delay 17.5 -ignore_clock_latency -from $fabric_reset -to [get_clocks clk_core]

# The same bound applies to the read pointer, the acknowledge and the read
# data that return to the fabric side.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
