# ============================================================================
# cts.tcl
# Clock trees of clk_core and clk_fabric
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

flow_load 2_3_detail_place

# IHP's fanout limit of 8 also binds the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_args

set_propagated_clock [all_clocks]
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $report_dir/3_1_cts_skew.txt
flow_save 3_1_cts
