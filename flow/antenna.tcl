# ============================================================================
# antenna.tcl
# Antenna check and repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
flow_load 5_1_detail_route

for {set round 1} {$round <= $antenna_iterations} {incr round} {
  set violations [check_antennas -report_file $report_dir/5_2_antenna_$round.rpt]
  puts "antenna: round $round, $violations violations"
  if {!$violations} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/5_2_route_drc_$round.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}

flow_save 5_2_antenna
