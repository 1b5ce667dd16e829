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
# each input net gets a diode beside its pin.
set diode [$db findMaster $antenna_cell]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set cell [odb::dbInst_create $block $diode "port_diode_[string map {\[ _ \] {}} [$bterm getName]]"]
  [$cell findITerm A] connect $net
  lassign [flow_port_point $bterm] x y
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

# Repair before this can move an input's buffer deep into the block or hang
# logic on the port's net: such inputs get a buffer at the pin again, and
# the nets behind them are repaired, those of ports under case analysis too.
if {[llength [concat [flow_rebuffer_ports] [flow_rebuffer_outputs]]]} {
  detailed_placement
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_timing -setup -setup_margin $setup_margin
flow_sram_hold_guard
repair_timing -hold -hold_margin $hold_margin

# The timing repair can do so again. Those buffers only lengthen paths, so
# hold is repaired once more and nothing else runs after it.
if {[llength [concat [flow_rebuffer_ports] [flow_rebuffer_outputs]]]} {
  detailed_placement
  repair_timing -hold -hold_margin $hold_margin
}

# The SRAM inputs are gates at the end of long nets from the arbiter and the
# host port, and sign-off's antenna check reads ratios there that the
# router's own check does not: each driven input gets a diode beside its pin.
# The diodes come after the repair, which would else buffer them off their
# pins' nets.
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [regexp {_CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set name "sram_diode_[string map {. _ \[ _ \] {}} [$inst getName]_[[$iterm getMTerm] getName]]"
    set cell [odb::dbInst_create $block $diode $name]
    [$cell findITerm A] connect $net
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    incr sram_diodes
  }
}
puts "global_route: $sram_diodes diodes at SRAM inputs"
global_connect
detailed_placement
global_route -end_incremental

flow_hold_trees 0
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
flow_port_guard
flow_idle_driver_guard
flow_tree_guard

estimate_parasitics -global_routing
flow_save 4_global_route
