# ============================================================================
# handoff_netlist.tcl
# Simulation and physical netlists of the final layout
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set handoff $env(HANDOFF_DIR)
file mkdir $handoff

flow_read_kit
read_db $out_dir/6_final.odb

# Logic only, for simulation and the equivalence check
set physical_cells [get_lib_cells [concat $fill_cells $antenna_cell sg13g2_decap_*]]
write_verilog -remove_cells $physical_cells $handoff/inverell_rja.v

# Every cell with its supplies, for LVS, power and timing with the SPEF
write_verilog -include_pwr_gnd $handoff/inverell_rja_physical.v
