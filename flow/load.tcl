# ============================================================================
# load.tcl
# Libraries, checkpoints and reports shared by the stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] trees.tcl]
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

# Resistance of each cut layer in the kit's technology LEF, in ohms a cut
proc flow_lef_cuts {} {
  set source [open $::tech_lef r]
  set layer ""
  set type ""
  set cuts {}
  while {[gets $source line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set type "" }
      TYPE { set type [lindex $words 1] }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
      RESISTANCE {
        if {$layer ne "" && $type eq "CUT" && [string is double -strict [lindex $words 1]]} {
          dict set cuts $layer [lindex $words 1]
        }
      }
    }
  }
  close $source
  if {![dict size $cuts]} { error "flow_lef_cuts: no cut resistance in $::tech_lef" }
  return $cuts
}

# The platform's RC script gives each via a tenth of the resistance that the
# kit's technology LEF states, and the database keeps it, so that the
# estimates and the extraction of the flow would see vias ten times too
# light. Sign-off extracts with the LEF's values, and so does the flow: each
# cut layer gets its LEF resistance again. The command takes the Liberty's
# unit of resistance (kohm), so a stage calls it once the Liberty is read.
proc flow_cut_resistance {} {
  dict for {layer ohms} [flow_lef_cuts] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  flow_check_cuts
}

# An extraction without the Liberty sets each cut layer's resistance in ohms
# directly, as sign-off does
proc flow_extraction_cuts {} {
  dict for {layer ohms} [flow_lef_cuts] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  flow_check_cuts
}

# Stops where a cut layer of the database differs from the LEF's resistance
# by more than 0.1%: a wrong unit would give vias a thousandth of it
proc flow_check_cuts {} {
  set faults {}
  dict for {layer ohms} [flow_lef_cuts] {
    set held [[[ord::get_db_tech] findLayer $layer] getResistance]
    if {abs($held - $ohms) > 0.001 * $ohms} { lappend faults "$layer $held ohm (LEF $ohms)" }
  }
  if {[llength $faults]} {
    error "flow_check_cuts: cut resistance differs from the technology LEF: [join $faults {, }]"
  }
  puts "flow_check_cuts: [dict size [flow_lef_cuts]] cut layers at the technology LEF's resistance"
}

# The flow times the func mode with the test pins free, which also covers the
# shift paths for hold. After the tree the port budgets follow its latency.
proc flow_read_sdc {} {
  set ::scan_pins_free 1
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  flow_cut_resistance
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

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Switching inputs other than the clocks
proc flow_switching_inputs {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $::clock_ports || [$bterm getNet] eq "NULL"} continue
    lappend bterms $bterm
  }
  return $bterms
}

# Input pins on a port's net, its antenna diode left out
proc flow_port_loads {bterm} {
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Centre of a port's pin, moved inside the core, in database units
proc flow_port_point {bterm} {
  set block [ord::get_db_block]
  set pin   [$bterm getBBox]
  set core  [$block getCoreArea]
  set inset [expr {5 * [$block getDbUnitsPerMicron]}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $inset)}]
  return [list $x $y]
}

# Why a port's buffer lies beyond the reach of its pin, or ""
proc flow_reach_fault {bterm inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [flow_port_point $bterm] px py
  set box [$inst getBBox]
  set reach [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)) / double($dbu)}]
  if {$reach > $::port_buffer_reach} {
    return [format "buffer %s %.1f um from the pin" [$inst getName] $reach]
  }
  return ""
}

# Why a port's net breaks the rule of one buffer beside the pin, or ""
# (an input that the logic does not read has no load)
proc flow_port_fault {bterm} {
  set loads [flow_port_loads $bterm]
  if {![llength $loads]} {
    return ""
  }
  if {[llength $loads] != 1} {
    return "[llength $loads] loads"
  }
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    return "load [$inst getName] is a $master"
  }
  return [flow_reach_fault $bterm $inst]
}

# Gives every input that breaks the rule a new buffer at its pin, driving
# all of the net's loads; returns the ports so mended
proc flow_rebuffer_port {bterm fault} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::antenna_cell} {
      lappend pins $pin
    }
  }
  lassign [flow_port_point $bterm] x y
  puts "port buffer: [$bterm getName] ($fault) gets a buffer at its pin"
  insert_buffer -buffer_cell $::port_buffer -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_buffer
}

proc flow_rebuffer_ports {} {
  set mended {}
  foreach bterm [flow_switching_inputs] {
    set fault [flow_port_fault $bterm]
    if {$fault eq ""} continue
    flow_rebuffer_port $bterm $fault
    lappend mended [$bterm getName]
  }
  return $mended
}

# Driven outputs
proc flow_driven_outputs {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lappend bterms $bterm
  }
  return $bterms
}

# Why an output breaks the rule of one output buffer beside its pin, or ""
proc flow_output_fault {bterm} {
  set net [$bterm getNet]
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {$master ne $::output_buffer} {
    return "driver [$inst getName] is a $master"
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
    return "its net has other loads"
  }
  return [flow_reach_fault $bterm $inst]
}

# Gives every output that breaks the rule a new buffer at its pin, which
# drives the port alone: the driver and any loads inside the block move to a
# net of their own. Each output buffer is kept from the repair. Returns the
# ports so mended.
proc flow_rebuffer_outputs {} {
  set block [ord::get_db_block]
  set mended {}
  foreach bterm [flow_driven_outputs] {
    set fault [flow_output_fault $bterm]
    if {$fault ne ""} {
      set net  [$bterm getNet]
      set name output_buffer_[string map {[ _ ] {}} [$bterm getName]]
      for {set index 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_in] ne "NULL"} {incr index} {
        set name output_buffer_[string map {[ _ ] {}} [$bterm getName]]_$index
      }
      puts "output buffer: [$bterm getName] ($fault) gets a buffer at its pin"
      set inner [odb::dbNet_create $block ${name}_in]
      foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $inner
      }
      set inst [flow_tree_cell $::output_buffer $name [flow_port_point $bterm]]
      [flow_tree_input $inst] connect $inner
      [flow_tree_output $inst] connect $net
      lappend mended [$bterm getName]
    }
    [[[$bterm getNet] getFirstOutput] getInst] setDoNotTouch 1
  }
  return $mended
}

# Stops the stage where an input or output still breaks its rule
proc flow_port_guard {} {
  set faults {}
  foreach bterm [flow_switching_inputs] {
    set fault [flow_port_fault $bterm]
    if {$fault ne ""} { lappend faults "[$bterm getName]: $fault" }
  }
  foreach bterm [flow_driven_outputs] {
    set fault [flow_output_fault $bterm]
    if {$fault ne ""} { lappend faults "[$bterm getName]: $fault" }
  }
  if {[llength $faults]} {
    error "flow_port_guard: [llength $faults] ports without one buffer beside the pin: [join $faults {; }]"
  }
  puts "flow_port_guard: [llength [flow_switching_inputs]] inputs and [llength [flow_driven_outputs]] outputs, each with one buffer beside its pin"
}

# Stops the stage where a cell drives only antenna diodes, as a repair can
# leave one that buffers diodes off their net
proc flow_idle_driver_guard {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads 0
      set diodes 0
      foreach other [[$iterm getNet] getITerms] {
        if {$other eq $iterm} continue
        incr loads
        if {[[[$other getInst] getMaster] getName] eq $::antenna_cell} { incr diodes }
      }
      if {$loads && $loads == $diodes} { lappend idle [$inst getName] }
    }
  }
  if {[llength $idle]} {
    error "flow_idle_driver_guard: [llength $idle] cells drive only antenna diodes: [join [lrange $idle 0 9] {, }]"
  }
  puts "flow_idle_driver_guard: no cell drives only antenna diodes"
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
