# ============================================================================
# view_check.tcl
# Port timing of the routed block at one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set corner [check_env CHECK_CORNER slow]
set cell_lib(typ)    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C
if {![info exists cell_lib($corner)]} { check_fail "no corner $corner" }

# Port slew of the comparison, a point of every table in the views
set port_slew [check_env CHECK_PORT_SLEW 0.0966]

# ----------------------------------------------------------------------------
# Block at this corner alone
# ----------------------------------------------------------------------------

check_read_kit $corner
check_read_design
set spef [check_env CHECK_SPEF]
if {$spef eq "" || ![file exists $spef]} { check_fail "no parasitics $spef" }
read_spef $spef

# The func mode as the views read it: tree built, no port drivers, scan
# pins free
set ::clock_tree_built 1
set ::port_drivers_off 1
set ::scan_pins_free 1
read_sdc [check_env CHECK_SDC [file join $check_dir .. constraints func.sdc]]
set_propagated_clock [all_clocks]

# Budgets and margins go, so that a slack reads as the port's own figure
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  set_clock_uncertainty -setup 0.0 [get_clocks $clock]
  set_clock_uncertainty -hold 0.0 [get_clocks $clock]
}
set_input_transition $port_slew [all_inputs]

# A view gives the asynchronous inputs a setup against the clock like any
# other input, so their bounds go too
unset_path_exceptions -setup -from $inputs

# The worst slack over every path group: find_timing_paths gives the worst
# path of each group, and a port whose paths end at reset pins (asynchronous
# group) and at data pins (the clock's group) has one of each
proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return "" }
  return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

proc figure {value} {
  if {$value eq ""} { return none }
  return [format %.4f $value]
}

# ----------------------------------------------------------------------------
# Figures of each port against each clock
# ----------------------------------------------------------------------------

set report [open [check_env CHECK_REPORT view_check.txt] w]
puts $report "# view check: corner $corner, slew $port_slew, parasitics [file tail $spef]"

# Launched at the port at the clock edge: setup is the period less the
# slack, hold the negative slack. A view's checks carry the derates.
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0.0 -clock $clock $inputs
  foreach port $inputs {
    set setup [worst_slack max -from $port -to [get_clocks $clock]]
    set hold  [worst_slack min -from $port -to [get_clocks $clock]]
    if {$setup eq "" && $hold eq ""} continue
    puts $report "input [get_name $port] $clock setup [figure [expr {$setup eq {} ? {} : $period - $setup}]] hold [figure [expr {$hold eq {} ? {} : -$hold}]]"
  }
  unset_input_delay -clock $clock $inputs
}

# Captured at the port at the next edge: the late arrival is the period
# less the slack, the early one the hold slack. A view's delay arcs carry
# no derates, which the chip applies to them as to any cell.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set_output_delay 0.0 -clock $clock $outputs
  foreach port $outputs {
    set late  [worst_slack max -from [get_clocks $clock] -to $port]
    set early [worst_slack min -from [get_clocks $clock] -to $port]
    if {$late eq "" && $early eq ""} continue
    puts $report "output [get_name $port] $clock late [figure [expr {$late eq {} ? {} : $period - $late}]] early [figure $early]"
  }
  unset_output_delay -clock $clock $outputs
}

puts $report "# end of view check"
close $report
puts "view_check: corner $corner done"
