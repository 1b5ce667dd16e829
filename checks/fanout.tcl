# ============================================================================
# fanout.tcl
# Loads of every lane register through buffers
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set lane_pattern {^u_lane[01][./]}
set listed [check_env CHECK_LISTED 10]
set limit 24

check_read_kit slow
set source [check_read_design]
set block [ord::get_db_block]

# Buffers and inverters by their Liberty function
array set passes {}
proc passes_through {master} {
  set name [$master getName]
  if {![info exists ::passes($name)]} {
    set cell [get_lib_cells -quiet $name]
    set ::passes($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::passes($name)
}

proc is_register {master} {
  set cell [get_lib_cells -quiet [$master getName]]
  if {$cell eq ""} { return 0 }
  foreach pin [get_lib_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return 1 }
  }
  return 0
}

# Final sinks of one net, following buffers and inverters
proc count_sinks {net} {
  set sinks 0
  set scan 0
  set stages 0
  set nets [list $net]
  array set seen [list [$net getId] 1]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes_through [$inst getMaster]]} {
        incr stages
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen([$next getId])]} {
            set seen([$next getId]) 1
            lappend nets $next
          }
        }
      } else {
        incr sinks
        if {[[$iterm getMTerm] getName] eq "SCD"} { incr scan }
      }
    }
    incr sinks [llength [$current getBTerms]]
  }
  return [list $sinks $scan $stages]
}

# ----------------------------------------------------------------------------
# Lane registers
# ----------------------------------------------------------------------------

array set register_master {}
set rows {}
set registers 0
foreach inst [$block getInsts] {
  if {![regexp $lane_pattern [$inst getName]]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists register_master($name)]} { set register_master($name) [is_register $master] }
  if {!$register_master($name)} continue
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [count_sinks [$iterm getNet]] sinks scan stages
    lappend rows [list $sinks $scan $stages "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}

set rows [lsort -integer -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} { incr over }
}

set report [open [check_env CHECK_REPORT fanout_report.txt] w]
puts $report "# fanout report: design $source, $registers lane registers, [llength $rows] outputs, $over above $limit"
set lines 0
foreach row [lrange $rows 0 [expr {$listed - 1}]] {
  lassign $row sinks scan stages pin
  puts $report [format "output %s loads %d scan %d buffers %d" [string map {\\ {}} $pin] $sinks $scan $stages]
  incr lines
}
puts $report "# end of fanout report, $lines lines"
close $report
puts "fanout: $registers lane registers, worst [lindex [lindex $rows 0] 0] loads, $over above $limit"
