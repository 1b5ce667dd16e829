# ============================================================================
# post_cts.tcl
# Timing repair behind the clock tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Port budgets now count from the tree's mean latency
set ::clock_tree_built 1
flow_load 3_1_cts

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
flow_sram_hold_guard
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
flow_save 3_2_post_cts
