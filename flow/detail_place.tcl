# ============================================================================
# detail_place.tcl
# Electrical and timing repair, then legal placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

flow_load 2_2_scan_stitch

# Trees for the reset and tie nets, in place of the timed placement's strings
flow_build_trees

# A buffer at every switching input, and one of its own at every output; the
# resets from ports get their chains and trees behind their buffers, and
# the mode port its chain
buffer_ports -inputs
flow_build_port_trees
flow_build_mode_chains
flow_tree_guard
flow_rebuffer_outputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# The trees' and output buffers' cells are made without supplies
global_connect

estimate_parasitics -placement
flow_save 2_3_detail_place
write_def $out_dir/2_3_detail_place.def
