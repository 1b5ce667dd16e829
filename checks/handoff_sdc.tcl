# ============================================================================
# handoff_sdc.tcl
# Worst slack per path group, layout or hand-off
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set role    [check_env CHECK_ROLE layout]
set handoff [check_env CHECK_HANDOFF]
set sdc     [check_env CHECK_SDC]
foreach file [list $sdc $handoff/inverell_rja_slow.spef $handoff/inverell_rja_fast.spef] {
  if {![file exists $file]} { check_fail "no file $file" }
}

# ----------------------------------------------------------------------------
# Kit at the flow corners
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach sram $srams {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$role eq "layout"} {
  read_db [check_env CHECK_ODB]
} else {
  set netlist $handoff/inverell_rja_physical.v
  if {![file exists $netlist]} { check_fail "no netlist $netlist" }
  read_verilog $netlist
  link_design inverell_rja

  # A netlist cannot say that VDD and VSS are supplies, which the database
  # knows. Left as signals they are two nets without parasitics.
  set block [ord::get_db_block]
  foreach {name type} {VDD POWER VSS GROUND} {
    [$block findBTerm $name] setSigType $type
    set net [$block findNet $name]
    $net setSigType $type
    $net setSpecial
  }
}

foreach corner $corners {
  read_spef -corner $corner $handoff/inverell_rja_$corner.spef
}

if {$role eq "layout"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

set report [open [check_env CHECK_REPORT handoff_sdc.txt] w]
puts $report "# handoff sdc: role $role, constraints [file tail $sdc]"
foreach corner $corners {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach side {max min} {
      set worst [find_timing_paths -path_delay $side -path_group [list $group] -corner $corner -group_path_count 1]
      set slack [expr {[llength $worst] ? [format %.4f [get_property [lindex $worst 0] slack]] : "none"}]
      puts $report "slack $corner [string map {" " _} $group] [expr {$side eq "max" ? "setup" : "hold"}] $slack"
    }
  }
}
puts $report "# end of handoff sdc"
close $report
puts "handoff_sdc: $role done"
