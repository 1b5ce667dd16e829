# ============================================================================
# detail_route.tcl
# Detailed routing on Metal1 to Metal5
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
flow_load 4_global_route

detailed_route -output_drc $report_dir/5_1_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

flow_save 5_1_detail_route
