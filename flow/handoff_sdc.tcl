# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode with every value resolved
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set mode    $env(HANDOFF_MODE)
set handoff $env(HANDOFF_DIR)

flow_read_kit
read_db $out_dir/6_final.odb

# Parasitics ahead of the constraints, so that the budgets take the
# extracted tree's mean arrival at each corner
foreach corner $corners {
  read_spef -corner $corner $handoff/inverell_rja_$corner.spef
}

# The mode as sign-off reads it: scan_en held in func, no flow settings
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $handoff/inverell_rja_$mode.sdc
