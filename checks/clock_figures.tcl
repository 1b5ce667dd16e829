# ============================================================================
# clock_figures.tcl
# Utilization, clock skew and insertion delay at one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set corner [check_env CHECK_CORNER slow]
if {![info exists cell_lib($corner)]} { check_fail "no corner $corner in the flow settings" }

check_read_kit $corner
set source [check_read_design]
set clocks [check_read_constraints]
set parasitics [check_read_parasitics]

# Latency counts along the built tree, or is missing before it
set_propagated_clock [all_clocks]

# The targets of the specification's section 8.1 count on-chip variation
# apart, so the figures take nominal delays, as sign-off's clock figures do
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay -net_delay

set report [open [check_env CHECK_REPORT clock_figures.txt] w]
puts $report "# clock figures: corner $corner, parasitics $parasitics, tree [expr {$clocks eq {propagated} ? {built} : {missing}}], design $source, delays nominal"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area > 0} {
  puts $report [format "utilization core_um2 %.1f cells_um2 %.1f macros_um2 %.1f total_pct %.2f cells_pct %.2f" \
                  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
                  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
} else {
  puts $report "utilization none the design has no core area"
}

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

foreach clock {clk_core clk_fabric} {
  if {$clocks ne "propagated"} {
    puts $report "clock $clock none no clock tree in this design"
    continue
  }
  # Flops alone, because a macro's other port may belong to the other clock
  set pins [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins] -filter "lib_pin_name==CLK"]
  set late {}
  set early {}
  set named {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend late $value
      lappend named [list $value [get_full_name $pin]]
    }
    set value [get_property $pin arrival_min_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend early $value }
  }
  if {[llength $late] == 0 || [llength $late] != [llength $pins] || [llength $early] != [llength $pins]} {
    puts $report "clock $clock none [llength $late] arrivals for [llength $pins] register clock pins"
    continue
  }
  set sum 0.0
  foreach value $late { set sum [expr {$sum + $value}] }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set named [lsort -real -index 0 $named]
  puts $report [format "clock %s registers %d insertion_min %.3f insertion_mean %.3f insertion_max %.3f skew_late %.3f skew_early %.3f earliest %s latest %s" \
                  $clock [llength $pins] [lindex $late 0] [expr {$sum / [llength $late]}] [lindex $late end] \
                  [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $early end] - [lindex $early 0]}] \
                  [string map {\\ {}} [lindex $named 0 1]] [string map {\\ {}} [lindex $named end 1]]]
}

puts $report "# end of clock figures"
close $report
puts "clock_figures: corner $corner done"
