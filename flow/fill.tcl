# ============================================================================
# fill.tcl
# Filler cells in the gaps of the rows
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
flow_load 5_2_antenna

# Fill cells only: the kit's decap cells break Metal1 rules
filler_placement $fill_cells
global_connect
check_placement

flow_save 6_1_fill
