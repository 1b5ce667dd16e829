# ============================================================================
# eco_route.tcl
# Touched nets routed again, the rest kept
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
flow_load eco_2_place

set block [ord::get_db_block]
set db    [ord::get_db]

set touched {}
foreach file {eco_touched_nets.txt eco_touched_place.txt} {
  set source [open $report_dir/$file r]
  while {[gets $source line] >= 0} {
    set net [$block findNet $line]
    if {$line ne "" && $net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
  }
  close $source
}

# Nets that the repair made have no wires yet
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]

foreach {layer share} [array get route_adjust] {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# The router takes as changed only what moves inside this window, so every
# touched net loses its wires and has its pins joined again here.
global_route -start_incremental

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

# An SRAM input on a new net gets its diode again, under the name and in the
# place that the start layout gave it
set diode [$db findMaster $antenna_cell]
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
    if {[$block findInst $name] ne "NULL"} continue
    set cell [odb::dbInst_create $block $diode $name]
    [$cell findITerm A] connect $net
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    incr sram_diodes
  }
}
puts "eco_route: [llength $touched] nets routed again, $sram_diodes SRAM diodes made again"
global_connect

# Only the new diodes move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_diode_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

check_placement
flow_port_guard
flow_idle_driver_guard
flow_tree_guard

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_1_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

flow_save 5_1_detail_route
