# ============================================================================
# load.tcl
# Libraries, checkpoints and reports shared by the stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
if {[info exists env(FLOW_HOOKS)] && $env(FLOW_HOOKS) ne ""} {
  source $env(FLOW_HOOKS)
}

set out_dir    $env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# A view of an SRAM: the platform's, else the kit's
proc sram_view {sram kind} {
  set own $::platform_dir/$kind/$sram.$kind
  return [expr {[file exists $own] ? $own : "$::kit_dir/sg13g2_sram/$kind/$sram.$kind"}]
}

proc flow_read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach sram $::srams {
    read_lef [sram_view $sram lef]
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach sram $::srams {
      read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${sram}_$::sram_corner($corner).lib
    }
  }
}

# The flow times the func mode with the test pins free, which also covers the
# shift paths for hold. After the tree the port budgets follow its latency.
proc flow_read_sdc {} {
  set ::scan_pins_free 1
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Hold uncertainty of the SRAM clock pins, for the repair alone
proc flow_sram_hold_guard {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {![llength $pins]} {
    error "flow_sram_hold_guard: no SRAM clock pins found"
  }
  set_clock_uncertainty -hold $::sram_hold_uncertainty [get_pins $pins]
}

proc flow_load {stage} {
  flow_read_kit
  read_db $::out_dir/$stage.odb
  flow_read_sdc
}

proc flow_save {stage} {
  write_db $::out_dir/$stage.odb
  flow_report $stage
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total negative slack of each path group at each corner: the
# clocks, recovery and removal (asynchronous), the bounded crossings (path
# delay) and the clock gates
proc flow_slack_table {} {
  set rows [list [format "%-6s %-13s %-5s %10s %12s %6s" corner group check wns tns fails]]
  foreach corner $::corners {
    foreach group [sta::path_group_names] {
      if {$group eq "unconstrained"} continue
      foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -path_group [list $group] -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach end $ends { set tns [expr {$tns + [get_property $end slack]}] }
        set worst [find_timing_paths -path_delay $side -path_group [list $group] -corner $corner -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "-"}]
        lappend rows [format "%-6s %-13s %-5s %10s %12.3f %6d" $corner [string map {" " _} $group] \
                        [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns [llength $ends]]
      }
    }
  }
  return [join $rows \n]
}

proc flow_report {stage} {
  set file $::report_dir/$stage.txt
  set table [flow_slack_table]
  puts $table
  set channel [open $file w]
  puts $channel $table
  close $channel
  report_design_area >> $file
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    report_checks -path_delay max -path_group [list $group] -corner slow -group_path_count 5 \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $file
  }
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
