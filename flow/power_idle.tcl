# ============================================================================
# power_idle.tcl
# Typical-corner power of the final layout from simulated activity
# ============================================================================

foreach name {POWER_LIBERTY POWER_LEF POWER_DEF POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_idle.tcl: $name is not set" }
}
set reports $::env(POWER_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Typical corner and layout
# ----------------------------------------------------------------------------

foreach liberty $::env(POWER_LIBERTY) { read_liberty $liberty }
foreach lef $::env(POWER_LEF) { read_lef $lef }
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# The functional mode's clocks, drivers and loads. Up to the clock gates the
# timer takes each clock's own activity, which equals the simulated one while
# both clocks run at their periods. Behind a gate the simulated activity holds.
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ----------------------------------------------------------------------------
# Activity of the simulated window
# ----------------------------------------------------------------------------

# Lines of 'net NAME DENSITY DUTY' and 'port NAME DENSITY DUTY', density in
# transitions a nanosecond. The simulator counts nets, and each net's value
# is given to every pin on it.
set source [open $::env(POWER_ACTIVITY) r]
set given 0
set absent 0
set first_absent ""
array set annotated {}
while {[gets $source line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line " "] kind name density duty
  incr given
  if {$kind eq "port"} {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    if {$kind eq "net"} {
      incr absent
      if {$first_absent eq ""} { set first_absent $name }
    }
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
  set annotated([get_full_name $net]) 1
}
close $source

set layout_nets 0
set without 0
set first_without ""
foreach net [get_nets *] {
  if {![llength [get_pins -quiet -of_objects $net]]} continue
  incr layout_nets
  if {![info exists annotated([get_full_name $net])]} {
    incr without
    if {$first_without eq ""} { set first_without [get_full_name $net] }
  }
}

set summary [open $reports/nets.txt w]
puts $summary "activity entries $given absent_from_layout $absent first_absent {$first_absent}"
puts $summary "layout nets $layout_nets without_activity $without first_without {$first_without}"
close $summary

report_activity_annotation > $reports/annotation.txt

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 6 > $reports/power.txt

set cells [get_cells *]
report_power -instances $cells -digits 6 > $reports/instances.txt

set table [open $reports/cells.txt w]
foreach cell $cells {
  puts $table "[get_full_name $cell] [get_property $cell ref_name]"
}
close $table

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Density in transitions a second, as the breakdown of the power reads it
set table [open $reports/gates.txt w]
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin direction] ni {input output}} continue
    lassign [get_property $pin activity] density duty origin
    puts $table "[get_full_name $pin] $density $duty $origin"
  }
}
close $table

puts "power_idle.tcl: [llength $cells] cells, $given activity entries, $without of $layout_nets nets without activity"
