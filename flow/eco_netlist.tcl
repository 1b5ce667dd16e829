# ============================================================================
# eco_netlist.tcl
# New cones copied into the start layout
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
flow_read_kit
read_db $env(ECO_START)
flow_read_sdc

set db     [ord::get_db]
set block  [ord::get_db_block]
set ::eco_touched {}
set ::eco_removed {}
set ::eco_added   {}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco_netlist: no instance $name" }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_netlist: $name has no pin $pin" }
  return $iterm
}

proc eco_touch {net} {
  if {$net ne "NULL"} { lappend ::eco_touched [$net getName] }
}

proc eco_cut {name pin} {
  set iterm [eco_iterm $name $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
}

proc eco_remove {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

# New cells start where their connections pull them; the placement stage
# legalizes them with every other cell locked
proc eco_add_cell {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco_netlist: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} { error "eco_netlist: $name exists already" }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_added $name
}

proc eco_connect {name pin net} {
  if {$net eq "NULL"} { error "eco_netlist: no net for $name/$pin" }
  set iterm [eco_iterm $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# A net that lost its driver and every load but antenna diodes goes, with
# its diodes; any other net without a driver stops the stage
proc eco_sweep_nets {} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driven [llength [$net getBTerms]]
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr driven
      } elseif {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driven} continue
    if {$loads} { error "eco_netlist: net $name has $loads loads and no driver" }
    foreach diode $diodes {
      lappend ::eco_removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
  }
}

# Output net of a cell, made where it has none yet
proc eco_output_net {name pin} {
  set iterm [eco_iterm $name $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_[string map {[ _ ] _ . _ $ _} $name]_$pin]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# The flop whose output reaches a net through repeaters, or ""
proc eco_chain_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [flow_tree_driver $net]
    if {$driver eq "NULL"} { return "" }
    if {[[$driver getMaster] findMTerm SCD] ne "NULL"} { return [$driver getName] }
    if {![flow_tree_is_repeater $driver]} { return "" }
    set net [[flow_tree_input $driver] getNet]
  }
  return ""
}

# Each flop's scan input follows the one before it in the new chain order;
# a link that already holds, with its hold buffers, is kept
proc eco_stitch {file} {
  set chains {}
  set source [open $file r]
  while {[gets $source line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} {
      dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
      dict lappend chains $chain [string trim $line]
    }
  }
  close $source
  set links 0
  dict for {chain flops} $chains {
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set before [lindex $flops [expr {$index - 1}]]
      set flop [lindex $flops $index]
      set scan_in [eco_iterm $flop SCD]
      if {[$scan_in getNet] ne "NULL" && [eco_chain_source [$scan_in getNet]] eq $before} continue
      eco_connect $flop SCD [eco_output_net $before Q]
      incr links
    }
  }
  puts "eco_stitch: [dict size $chains] chains, $links links made"
}

source $env(ECO_EDIT)
eco_stitch $env(ECO_CHAINS)
eco_sweep_nets
global_connect
file copy -force $env(ECO_CHAINS) $report_dir/scan_chains.txt

# Lists for the next stages and for the frozen check
proc eco_write_list {file items} {
  set channel [open $file w]
  foreach item [lsort -unique $items] { puts $channel $item }
  close $channel
}
eco_write_list $report_dir/eco_removed.txt $::eco_removed
eco_write_list $report_dir/eco_added.txt   $::eco_added
set live {}
foreach name $::eco_touched {
  if {[$block findNet $name] ne "NULL"} { lappend live $name }
}
eco_write_list $report_dir/eco_touched_nets.txt $live
puts "eco_netlist: [llength [lsort -unique $::eco_removed]] cells removed, [llength $::eco_added] added, [llength [lsort -unique $live]] nets touched"

flow_save eco_1_netlist
