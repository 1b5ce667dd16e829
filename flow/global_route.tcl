# ============================================================================
# global_route.tcl
# Global routing, repair on routed wires and antenna diodes
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
flow_load 3_2_post_cts

set block [ord::get_db_block]
set db    [ord::get_db]

# The block's inputs meet the top's wires, whose antenna this layout can't see:
# each input net gets a diode beside its buffer.
set diode [$db findMaster $antenna_cell]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set load [lindex [$net getITerms] 0]
  set cell [odb::dbInst_create $block $diode "port_diode_[string map {\[ _ \] {}} [$bterm getName]]"]
  [$cell findITerm A] connect $net
  lassign [[$load getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer share} [array get route_adjust] {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

estimate_parasitics -global_routing
flow_save 4_global_route
