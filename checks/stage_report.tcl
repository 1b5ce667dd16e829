# ============================================================================
# stage_report.tcl
# Worst setup path of each lane stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# ----------------------------------------------------------------------------
# Stage table
# ----------------------------------------------------------------------------

# Stage, and the pattern of its registers below u_lane0 or u_lane1. MULT
# stands for the multiplier number. Hierarchy may read as '.' or '/'.
set stage_table {
  records            {u_fetch/(g_field\[\d+\]/g_record\[\d+\]/data_q|wait_dispatch_q|need_landmark_q|need_pose_q|keyframe_odd_q|landmark_odd_q|(g_depth\[\d+\]/)?(current|fill)_q|g_source\[\d+\]/g_drive/view_q)}
  mult.MULT.stage1   {g_mult\[MULT\]/(g_used/)?u_mult/partial_q}
  mult.MULT.stage2   {g_mult\[MULT\]/(g_used/)?u_mult/(product_q|low_mask_q|half_q|high_mask_q|shift_low_q|shift_high_q|rounding_q)}
  transform          {u_transform/u_store/}
  reciprocal         {u_reciprocal/u_store/}
  projection         {u_projection/u_store/}
  weight             {u_weight/u_store/}
  jacobian           {u_jacobian/(u_store|u_flags)/}
  pack.exponent      {u_jacobian/u_pack/(pose_exponent_q|landmark_exponent_q|shift_q)}
  result             {u_jacobian/u_pack/beat[01]}
}

# Stages named by the registers that launch them. Stage 3 of a multiplier
# ends at its accumulator and at every value register that it writes, which
# sit in the units, so it is found from its product register instead.
set launch_table {
  mult.MULT.stage3   {g_mult\[MULT\]/(g_used/)?u_mult/product_q}
}

# Capture rows of the table macros. Their crossing into the operand record
# may be short, because the macros' clock-to-output fills the cycle before
# (Inverell-RJA Specification, section 9.4).
set capture_pattern {^u_(pose|lmk)[01]/q}

set period 7.5

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

check_read_kit slow
set source [check_read_design]
set clocks [check_read_constraints]
set parasitics [check_read_parasitics]

proc plain_name {name} {
  return [string map {. / \\ {}} $name]
}

# Registers by stage, for both lanes
set capture {}
set launchers {}
array set members {}
array set unassigned {}
array set launch_members {}
set multipliers {}
foreach cell [all_registers -cells] {
  set name [plain_name [get_full_name $cell]]
  if {[regexp $capture_pattern $name]} {
    lappend capture $cell
    continue
  }
  lappend launchers $cell
  if {![regexp {^u_lane([01])/(.*)$} $name -> lane rest]} continue
  if {[regexp {^g_mult\[(\d+)\]/} $rest -> mult] && $mult ni $multipliers} {
    lappend multipliers $mult
  }
  foreach {stage pattern} $launch_table {
    set expression "^[string map {MULT (\\d+)} $pattern]"
    if {[regexp $expression $rest -> number]} {
      set stage [string map [list MULT $number] $stage]
      lappend launch_members(lane$lane.$stage) $cell
    }
  }
  set found 0
  foreach {stage pattern} $stage_table {
    set expression "^[string map {MULT (\\d+)} $pattern]"
    if {[regexp $expression $rest -> number]} {
      if {[string match *MULT* $stage]} {
        set stage [string map [list MULT $number] $stage]
      }
      lappend members(lane$lane.$stage) $cell
      set found 1
      break
    }
  }
  if {!$found} {
    regsub {/.*} $rest {} group
    incr unassigned($group)
  }
}
set multipliers [lsort -integer $multipliers]
set expected [check_env CHECK_MULTIPLIERS [llength $multipliers]]

# Stage names in table order
set stages {}
foreach lane {0 1} {
  foreach {stage pattern} [concat $stage_table $launch_table] {
    if {[string match *MULT* $stage]} {
      for {set mult 0} {$mult < $expected} {incr mult} {
        lappend stages lane$lane.[string map [list MULT $mult] $stage]
      }
    } else {
      lappend stages lane$lane.$stage
    }
  }
}

# ----------------------------------------------------------------------------
# Worst path of each stage
# ----------------------------------------------------------------------------

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==D"]
    if {$pin ne ""} { lappend pins $pin }
  }
  return $pins
}

# The path of least slack: find_timing_paths gives the worst path of each
# path group, not the worst of all first
proc worst_end {paths} {
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# Delay from the launching clock pin to the data pin. An ideal clock
# reaches every pin at 0, whatever the pin's own arrival property says.
proc path_line {stage path rule registers} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "lib_pin_name==CLK"]
  set begin 0.0
  if {$::clocks eq "propagated" && $launch ne ""} { set begin [get_property $launch arrival_max_rise] }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set delay [expr {$arrival - $begin}]
  return [format "stage %s registers %d start %s end %s delay %.3f share %.1f slack %.3f rule %s" $stage \
            $registers [plain_name [get_full_name [get_cells -of_objects $start]]] \
            [plain_name [get_full_name [get_cells -of_objects $end]]] \
            $delay [expr {100.0 * $delay / $::period}] [get_property $path slack] $rule]
}

set report [open [check_env CHECK_REPORT stage_report.txt] w]
puts $report "# stage report: corner slow, parasitics $parasitics, clocks $clocks, design $source, multipliers [llength $multipliers] of $expected"
foreach group [lsort [array names unassigned]] {
  puts $report "# outside the stages: $unassigned($group) lane registers under $group"
}
set lines 0
foreach stage $stages {
  if {[info exists launch_members($stage)]} {
    set paths [find_timing_paths -from $launch_members($stage) -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $report "stage $stage none no path from [llength $launch_members($stage)] registers"
    } else {
      puts $report [path_line $stage [worst_end $paths] floor [llength $launch_members($stage)]]
    }
    incr lines
    continue
  }
  if {![info exists members($stage)]} {
    puts $report "stage $stage none no registers match"
    incr lines
    continue
  }
  set pins [data_pins $members($stage)]
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "stage $stage none no path to [llength $pins] data pins"
    incr lines
    continue
  }

  # The record stage has its paths from the capture rows apart
  if {[string match *.records $stage]} {
    set own [find_timing_paths -from $launchers -to $pins -path_delay max -group_path_count 1]
    set captured [find_timing_paths -from $capture -to $pins -path_delay max -group_path_count 1]
    if {[llength $captured]} {
      puts $report [path_line $stage.capture [worst_end $captured] exempt [llength $members($stage)]]
      incr lines
    }
    if {[llength $own]} {
      puts $report [path_line $stage [worst_end $own] floor [llength $members($stage)]]
    } else {
      puts $report "stage $stage none only capture rows feed it"
    }
    incr lines
    continue
  }
  puts $report [path_line $stage [worst_end $paths] floor [llength $members($stage)]]
  incr lines
}
puts $report "# end of stage report, $lines lines"
close $report
puts "stage_report: $lines lines, clocks $clocks, parasitics $parasitics"
