# ============================================================================
# final.tcl
# Final database, DEF, netlist, parasitics and reports
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
flow_load 6_1_fill
flow_port_guard
flow_idle_driver_guard
flow_tree_guard

set physical_cells [concat $fill_cells $antenna_cell]

# Written before extraction, which drops the router's patches
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog -remove_cells $physical_cells $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $report_dir/6_final_antenna.rpt
drt::check_drc -output_file $report_dir/6_final_drc.rpt

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

flow_check_cuts
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}
flow_report 6_final
report_power -corner slow > $report_dir/6_final_power.txt
