# ============================================================================
# ci_check.tcl
# Constraint, macro and supply checks of the placed block
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set stage $env(FLOW_STAGE)
set mode  [file rootname [file tail $env(FLOW_SDC)]]
flow_read_kit
read_db $out_dir/$stage.odb

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "ci_check: FAIL $text"
}

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------

with_output_to_variable sdc_log { read_sdc $env(FLOW_SDC) }
source $platform_dir/setRC.tcl
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR|Error|not found} $line]} { fail "$mode: $line" }
}

# Inputs that set_max_delay bounds carry no input delay on purpose, and the
# registers that sample them count as bounded, as sign-off counts them.
proc bounded {pin} {
  set from [get_ports $::async_inputs]
  return [expr {[llength [get_pins -quiet $pin]] &&
                [llength [find_timing_paths -from $from -to [get_pins $pin] -path_delay max -group_path_count 1]]}]
}
with_output_to_variable setup_log { check_setup -verbose }
set listed ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
    set listed inputs
    continue
  }
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set listed endpoints
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    if {$listed eq "inputs" && $name in $async_inputs} continue
    if {$listed eq "endpoints" && [bounded $name]} continue
    fail "$mode: check_setup: $listed $name"
    continue
  }
  set listed ""
  if {[string trim $line] ne ""} { fail "$mode: check_setup: [string trim $line]" }
}

# Every exception must have paths to act on
foreach {label from to} [list \
    "fabric to core" [get_clocks clk_fabric] [get_clocks clk_core] \
    "core to fabric" [get_clocks clk_core] [get_clocks clk_fabric]] {
  if {![llength [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]]} {
    fail "$mode: no path $label for the crossing bound"
  }
}
foreach name $async_inputs {
  if {[info exists held_inputs($mode)] && $name in $held_inputs($mode)} continue
  if {![llength [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]]} {
    fail "$mode: no path from $name for its bound"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fail "macro $name lies outside the core" }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { fail "macros $name and $other overlap" }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 2 * [llength $macro_plan] / 4} { fail "[expr {[llength $boxes] / 2}] macros placed" }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} { fail "power grid of $net is not connected" }
}

if {[llength $failures]} {
  puts "ci_check: $mode: [llength $failures] failures"
  exit 1
}
puts "ci_check: $mode: constraints, macros and supplies pass"
