# ============================================================================
# views.tcl
# Abstract LEF and Liberty view of the block, one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The typical view serves chip-level power estimates, no stage times with it
set cell_lib(typ)    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C

# One corner a session, or the fast view takes the slow clock-to-output
set corner  $env(FLOW_CORNER)
set corners [list $corner]
set views   $out_dir/views
file mkdir $views

set ::clock_tree_built 1
set ::port_drivers_off 1
flow_load 6_final
read_spef $views/inverell_rja_$corner.spef

write_timing_model -corner $corner -library_name inverell_rja_$corner \
  $views/inverell_rja_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/inverell_rja.lef
}
