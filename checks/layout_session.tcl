# ============================================================================
# layout_session.tcl
# Layout, corner, constraints and parasitics for a check
# ============================================================================

set check_dir [file dirname [file normalize [info script]]]
source [file join $check_dir .. flow settings.tcl]

proc check_fail {message} {
  puts "check session: $message"
  exit 1
}

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Kit views of one corner
proc check_read_kit {corner} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach sram $::srams {
    read_lef $::kit_dir/sg13g2_sram/lef/$sram.lef
  }
  read_liberty $::cell_lib($corner)
  foreach sram $::srams {
    read_liberty $::kit_dir/sg13g2_sram/lib/${sram}_$::sram_corner($corner).lib
  }
}

# A database, or a netlist for the small failure cases
proc check_read_design {} {
  set odb [check_env CHECK_ODB]
  set netlist [check_env CHECK_NETLIST]
  if {$odb ne ""} {
    if {![file exists $odb]} { check_fail "no database $odb" }
    read_db $odb
    return layout
  }
  if {$netlist ne ""} {
    if {![file exists $netlist]} { check_fail "no netlist $netlist" }
    read_verilog $netlist
    link_design [check_env CHECK_TOP inverell_rja]
    return netlist
  }
  check_fail "neither CHECK_ODB nor CHECK_NETLIST is set"
}

# A clock port that drives only buffers has its tree. Cells without an
# output, such as antenna diodes, are no loads here.
proc check_tree_built {port} {
  set net [get_nets -quiet -of_objects [get_ports $port]]
  if {$net eq ""} { return 0 }
  set drivers 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell eq ""} { return 0 }
    if {[llength [get_lib_pins -quiet -of_objects $cell -filter "direction==output"]] == 0} continue
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} { return 0 }
    incr drivers
  }
  return [expr {$drivers > 0 && $drivers <= 4}]
}

# Constraints of the func mode, with the tree's latency once it exists
proc check_read_constraints {} {
  read_sdc [check_env CHECK_SDC [file join $::check_dir .. constraints func.sdc]]
  set built [expr {[check_tree_built clk_core] && [check_tree_built clk_fabric]}]
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  return [expr {$built ? "propagated" : "ideal"}]
}

# Extracted parasitics when given, else the placement estimate
proc check_read_parasitics {} {
  set spef [check_env CHECK_SPEF]
  if {$spef ne ""} {
    if {![file exists $spef]} { check_fail "no parasitics $spef" }
    read_spef $spef
    return "extracted ([file tail $spef])"
  }
  source $::platform_dir/setRC.tcl
  if {[check_env CHECK_ODB] ne ""} {
    estimate_parasitics -placement
    return "estimated from placement"
  }
  return "none (netlist)"
}
