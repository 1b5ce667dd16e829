# ============================================================================
# netlist.tcl
# Netlist of one stage's database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set stage $env(FLOW_STAGE)
flow_read_kit
read_db $out_dir/$stage.odb

write_verilog -remove_cells [concat $fill_cells $antenna_cell] $out_dir/$stage.v
