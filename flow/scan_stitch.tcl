# ============================================================================
# scan_stitch.tcl
# Eight scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

flow_load 2_1_global_place

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# {port BTERM}, {pin ITERM} or nothing
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# The clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} break
    if {$kind eq "port"} { return [$driver getName] }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan_stitch: no clock port found behind [$inst getName]"
}

# A first synchronizer stage takes its data straight from a register of the
# other clock, from a reset pin or from a constant, and must never end a
# chain. Buffers on the way count as wire.
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} { return 0 }
    if {$kind eq "port"} { return [expr {[$driver getName] in $::sync_sources}] }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[is_scan_flop $source]} { return [expr {[clock_port $source] ne $domain}] }
    if {![string match sg13g2_buf_* $master]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Bands of rows, each walked the other way from the one before
proc serpentine {insts band} {
  set keyed [lmap inst $insts {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

set fabric {}
set core {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  switch [clock_port $inst] {
    clk_fabric { lappend fabric $inst }
    clk_core   { lappend core $inst }
    default    { error "scan_stitch: [$inst getName] is clocked by neither clock" }
  }
}

# Chain 0 holds clk_fabric, the others share clk_core in slices from west to east
set chains [dict create $scan_fabric_chain [serpentine $fabric $scan_band]]
set core_chains [expr {$scan_chains - 1}]
set by_x [lmap item [lsort -real -index 0 [lmap inst $core { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
set length [expr {double([llength $by_x]) / $core_chains}]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set first [expr {round(($chain - 1) * $length)}]
  set last  [expr {round($chain * $length) - 1}]
  dict set chains $chain [serpentine [lrange $by_x $first $last] $scan_band]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $report_dir/scan_chains.txt w]
dict for {chain flops} $chains {
  set domain [expr {$chain == $scan_fabric_chain ? "clk_fabric" : "clk_core"}]

  # Move a first stage off the end of the chain
  set end [expr {[llength $flops] - 1}]
  for {set index $end} {$index >= 0 && [is_first_stage [lindex $flops $index] $domain]} {incr index -1} {}
  if {$index < 0} { error "scan_stitch: chain $chain holds only first stages" }
  if {$index != $end} {
    set flop [lindex $flops $index]
    set flops [linsert [lreplace $flops $index $index] end $flop]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [net_of [$flop findITerm Q] "[$flop getName]__scan_q"]
  }

  # The port keeps its own buffer, which RTL tied low
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [driver_of $scan_out] kind driver
  if {$kind eq "pin" && [[$driver getInst] findITerm A] ne "NULL"} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    if {$kind eq "pin"} { $driver disconnect }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $scan_out
  }
  puts $report [format "chain %d %-10s %5d flops  first %s  last %s" $chain $domain [llength $flops] \
                  [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  foreach flop $flops { puts $report "  [$flop getName]" }
}
close $report

# Tie cells left without a load go
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
global_connect

flow_save 2_2_scan_stitch
