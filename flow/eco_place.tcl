# ============================================================================
# eco_place.tcl
# New cells legalized, clocked and scan-enabled
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
flow_load eco_1_netlist

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set added {}
set source [open $report_dir/eco_added.txt r]
while {[gets $source line] >= 0} {
  if {$line ne ""} { lappend added $line }
}
close $source
array set new {}
foreach name $added { set new($name) 1 }

# ----------------------------------------------------------------------------
# Legal places for the new cells
# ----------------------------------------------------------------------------

# Fill goes now and comes back in the fill stage. Every start cell stays
# locked through the whole stage, the repair's own legalization included, so
# only the new cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[info exists new([$inst getName])]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement

set moved 0
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts "eco_place: $name [[$inst getMaster] getName] at [format %.2f [expr {$x / double($micron)}]] [format %.2f [expr {$y / double($micron)}]]"
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the new registers
# ----------------------------------------------------------------------------

# Clock domain of every flop from the chains: chain 0 is clk_fabric
array set domain {}
set source [open $report_dir/scan_chains.txt r]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) (\S+)} $line -> chain clock]} continue
  if {[string trim $line] ne ""} { set domain([string trim $line]) $clock }
}
close $source

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# Leaf nets of each clock and the scan enable's nets, by the pins they feed
array set leaves {}
set enables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists new($name)] || ![info exists domain($name)]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} { set leaves($domain($name),[$clock_net getName]) $clock_net }
  set enable_net [[$inst findITerm SCE] getNet]
  if {$enable_net ne "NULL"} { dict set enables [$enable_net getName] $enable_net }
}

# The nearest net whose driver has room under the fanout limit of 8
proc eco_nearest {nets inst} {
  lassign [eco_centre $inst] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[eco_loads $net] >= 8} continue
    set driver [flow_tree_driver $net]
    if {$driver eq "NULL"} continue
    lassign [eco_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco_place: no net with room for [$inst getName]" }
  return [list $best $best_distance]
}

set touched {}
foreach name $added {
  set inst [$block findInst $name]
  if {[$inst findITerm CLK] eq "NULL"} continue
  if {![info exists domain($name)]} { error "eco_place: $name is in no chain" }
  set clock_nets {}
  foreach key [array names leaves $domain($name),*] { lappend clock_nets $leaves($key) }
  lassign [eco_nearest $clock_nets $inst] net distance
  [$inst findITerm CLK] connect $net
  lappend touched [$net getName]
  puts "eco_place: $name clocked from [$net getName], [format %.1f [expr {$distance / double($micron)}]] um from its buffer"
  lassign [eco_nearest [dict values $enables] $inst] net distance
  [$inst findITerm SCE] connect $net
  lappend touched [$net getName]
  puts "eco_place: $name scan enable from [$net getName], [format %.1f [expr {$distance / double($micron)}]] um"
}

puts "eco_place: [llength [lsort -unique $touched]] clock and scan enable nets touched"

# ----------------------------------------------------------------------------
# Repair confined to the touched nets and the new cells
# ----------------------------------------------------------------------------

# Every other net and cell is kept from the repair, so that it may buffer a
# touched net and size a new cell but change nothing of the start. The new
# cones come from synthesis unbuffered and unsized for their wires, and the
# macro enables and the port buffers' nets gained loads.
set open_nets {}
set source [open $report_dir/eco_touched_nets.txt r]
while {[gets $source line] >= 0} {
  if {$line ne ""} { dict set open_nets $line 1 }
}
close $source
foreach name $touched { dict set open_nets $name 1 }
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $open_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[info exists new([$inst getName])] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend kept_insts $inst
}
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

# The reset and tie trees stay as built too: the new loads took tree nets
# with room, and a repair there would lengthen a reset's string
flow_hold_trees 1
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
flow_sram_hold_guard
repair_timing -hold -hold_margin $hold_margin
flow_hold_trees 0

foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_insts { $inst setDoNotTouch 0 }

# The repair's buffers join the new cells, and are legalized with the start
# locked
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} { lappend repaired [$inst getName] }
}
puts "eco_place: the repair added [llength $repaired] cells"
foreach name $repaired { set new($name) 1 }
detailed_placement
check_placement

set channel [open $report_dir/eco_added_place.txt w]
foreach name $repaired { puts $channel $name }
close $channel

# ----------------------------------------------------------------------------
# Port buffers of the AHB inputs
# ----------------------------------------------------------------------------

# The pin buffers of the AHB inputs came out of the start's placement as the
# smallest buffer, and the setup repair strung buf_1 and buf_2 cells behind
# some, which cost up to 1.8 ns of the input's budget. Those repair buffers
# went with the old cones of the FIFO and handshake words, so the pin
# buffers now drive the new cones. Each pin buffer that is a buf_1 or buf_2
# takes the largest of buf_4 and buf_2 that fits where it stands, with the
# placement's padding to its neighbour, and keeps its corner, so that no
# start cell moves. The repair has already run, so
# nothing sizes them back.
set port_sizes {}
foreach bterm [flow_switching_inputs] {
  if {![string match ahb_* [$bterm getName]]} continue
  set loads [flow_port_loads $bterm]
  if {![llength $loads]} continue
  if {[llength $loads] != 1} { error "eco_place: [$bterm getName] has [llength $loads] loads" }
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    lappend port_sizes [$inst getName] {sg13g2_buf_4 sg13g2_buf_2}
  }
}

# Right edge of the free span beside a cell, fill counted as free
proc eco_free_right {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set right -1
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] == [$box yMin] && [$rbox xMin] <= [$box xMin] && [$box xMax] <= [$rbox xMax]} {
      set right [$rbox xMax]
    }
  }
  if {$right < 0} { error "eco_place: [$inst getName] stands in no row" }
  foreach other [$block getInsts] {
    if {$other eq $inst || [string match sg13g2_fill_* [[$other getMaster] getName]]} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax] || [$obox xMin] < [$box xMax]} continue
    set right [expr {min($right, [$obox xMin])}]
  }
  return $right
}

# Whether a cell overlaps another one, fill aside
proc eco_overlaps {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [string match sg13g2_fill_* [[$other getMaster] getName]]} continue
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] &&
        [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set resized 0
foreach {name masters} $port_sizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_place: no port buffer $name" }
  set right [eco_free_right $inst]
  set from [[$inst getMaster] getName]
  foreach master $masters {
    set cell [[ord::get_db] findMaster $master]
    set pad [expr {$place_pad_detail * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    if {[[$inst getBBox] xMin] + [$cell getWidth] + $pad > $right} continue
    if {$master ne $from} {
      $inst swapMaster $cell
      if {[eco_overlaps $inst]} {
        $inst swapMaster [[ord::get_db] findMaster $from]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      incr resized
      puts "eco_place: $name from $from to $master in place"
    }
    break
  }
}
puts "eco_place: $resized port buffers resized"

# A pin buffer that stays small drives the new cones through a buffer of
# its own beside it, as the start's repair buffers did before they went
# with the old cones: the short wire is all that the small cell drives.
set repeated 0
foreach {name masters} $port_sizes {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1" && [[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
  set net [[flow_tree_output $inst] getNet]
  if {![dict exists $open_nets [$net getName]]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $antenna_cell} continue
    lappend pins [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  if {![llength $pins]} continue
  lassign [eco_centre $inst] x y
  set before [llength [$block getInsts]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  incr repeated
}
puts "eco_place: $repeated small pin buffers given a buffer beside them"

# The new buffers are legalized with every start cell still locked
set buffers {}
foreach inst [$block getInsts] {
  if {[string match eco_port_buffer* [$inst getName]]} {
    lappend buffers [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
detailed_placement
check_placement
set channel [open $report_dir/eco_added_place.txt a]
foreach name $buffers { puts $channel $name }
close $channel

# ----------------------------------------------------------------------------
# Spacing of the scan-mode net
# ----------------------------------------------------------------------------

# The buffered scan_mode net runs 2.1 mm beside switching data wires and
# selects the reset bypass muxes. Its estimated coupling noise reaches half
# the supply, so it is routed again at twice the spacing, which the
# extraction rules couple to nothing.
create_ndr -name reset_noise_space -spacing *2 -width *1
foreach name {port_buffer28601} {
  if {[$block findNet $name] eq "NULL"} { error "eco_place: no net $name" }
  assign_ndr -ndr reset_noise_space -net $name
  lappend touched $name
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set channel [open $report_dir/eco_touched_place.txt w]
foreach name [lsort -unique $touched] { puts $channel $name }
close $channel

flow_save eco_2_place
