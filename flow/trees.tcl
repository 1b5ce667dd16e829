# ============================================================================
# trees.tcl
# Distribution trees of the resets and of the tie cells that hold the reset
# pins of the registers without a reset
# ============================================================================

# Every register of the kit has a reset pin. A reset reaches its registers
# through one net from its synchronizer or its port, and the registers without a reset
# hold the pin through one net from a tie cell. The timed placement buffers
# both nets as it meets them, in strings of up to 18 repeaters, and the
# timing repair later lengthens the reset's strings to 31 across the strip.
# These procedures give each such net a tree instead: its loads are split by
# position into clusters of at most $tree_fanout, each cluster gets a
# repeater at its centre, and the repeaters are clustered again up to one
# root repeater beside the driver's net. A tie net gets a tie cell at the
# centre of each cluster and no repeater. The trees' cells and nets are kept
# from the repair, which would else string them again, until the timing
# repair at global routing is done; the antenna repair may then add diodes.

# Buffers, inverters and the delay cells of the hold repair
proc flow_tree_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
        [string match sg13g2_dlygate* $master]}
}

proc flow_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc flow_tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc flow_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Nets that drive reset pins through repeaters, walked back to the first net
# that a cell other than a repeater drives, or with ports set also to an
# input port's net
proc flow_tree_roots {{ports 0}} {
  set block [ord::get_db_block]
  array set root {}
  set roots {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "RESET_B" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set walked {}
      while {![info exists root([$net getName])]} {
        lappend walked [$net getName]
        set driver [flow_tree_driver $net]
        if {$driver eq "NULL" || ![flow_tree_is_repeater $driver]} {
          set rooted [expr {$driver ne "NULL" || ($ports && [llength [$net getBTerms]])}]
          set root([$net getName]) [expr {$rooted ? [$net getName] : ""}]
          if {$rooted} { lappend roots [$net getName] }
          break
        }
        set net [[flow_tree_input $driver] getNet]
      }
      foreach name $walked { set root($name) $root([$net getName]) }
    }
  }
  return [lsort -unique $roots]
}

# Loads of a root net below its repeaters: a list of {iterm parity}, the
# repeaters and their nets; an error where a port or a fixed cell hangs on
# the repeaters
proc flow_tree_walk {net} {
  set sinks {}
  set repeaters {}
  set nets {}
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] here parity
    set stack [lrange $stack 0 end-1]
    if {$here ne $net} {
      lappend nets $here
      if {[llength [$here getBTerms]]} {
        error "flow_tree_walk: port on [$here getName] below [$net getName]"
      }
    }
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[flow_tree_is_repeater $inst] && [$inst isPlaced] && ![$inst isFixed] && ![$inst isDoNotTouch]} {
        lappend repeaters $inst
        set next $parity
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set next [expr {1 - $parity}] }
        lappend stack [list [[flow_tree_output $inst] getNet] $next]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  return [list $sinks $repeaters $nets]
}

# Splits nodes {x y object name} across their longer side until each part
# holds at most $limit, with whole clusters of $limit on the first side of
# each cut so that the parts come out full; the order of equal positions
# follows the names
proc flow_tree_split {nodes limit} {
  if {[llength $nodes] <= $limit} { return [list $nodes] }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -index 3 $nodes]]
  set clusters [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {$limit * (($clusters + 1) / 2)}]
  return [concat [flow_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [flow_tree_split [lrange $sorted $half end] $limit]]
}

proc flow_tree_centre {nodes} {
  set x 0
  set y 0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# A new cell at a point of the core, placed for the legaliser
proc flow_tree_cell {master name point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "flow_tree_cell: cannot create $name" }
  set core [$block getCoreArea]
  set x [expr {min(max([lindex $point 0], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([lindex $point 1], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc flow_tree_node {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Builds the tree of one polarity: returns the input of its root repeater,
# or connects tie cells where the root is a constant
proc flow_tree_build {prefix nodes tie} {
  set block [ord::get_db_block]
  set level 0
  while {1} {
    set groups [flow_tree_split $nodes $::tree_fanout]
    set next {}
    set index 0
    foreach group $groups {
      set name ${prefix}_${level}_$index
      if {$tie ne ""} {
        set master $tie
      } else {
        set master [lindex $::tree_buffers [expr {min($level, [llength $::tree_buffers] - 1)}]]
        if {[llength $groups] == 1} { set master [lindex $::tree_buffers end] }
      }
      set inst [flow_tree_cell $master $name [flow_tree_centre $group]]
      set net [odb::dbNet_create $block ${name}_net]
      [flow_tree_output $inst] connect $net
      foreach node $group { [lindex $node 2] connect $net }
      if {$tie eq ""} { lappend next [flow_tree_node [flow_tree_input $inst]] }
      incr index
    }
    puts [format "tree %s: level %d, %d cells of %s" $prefix $level [llength $groups] $master]
    if {$tie ne "" || [llength $next] == 1} { return [lindex $next 0 2] }
    set nodes $next
    incr level
  }
}

# Takes the loads of a root net off its repeaters, which go; returns the
# loads of each parity as tree nodes
proc flow_tree_strip {net} {
  lassign [flow_tree_walk $net] sinks repeaters nets
  set nodes(0) {}
  set nodes(1) {}
  foreach sink $sinks {
    lassign $sink iterm parity
    lappend nodes($parity) [flow_tree_node $iterm]
    $iterm disconnect
  }
  foreach inst $repeaters { odb::dbInst_destroy $inst }
  foreach other $nets { odb::dbNet_destroy $other }
  puts "tree: net [$net getName], [llength $sinks] loads, [llength $repeaters] repeaters removed"
  return [list $nodes(0) $nodes(1)]
}

# Hangs the trees of both polarities on a net
proc flow_tree_attach {prefix net nodes0 nodes1} {
  set block [ord::get_db_block]
  if {[llength $nodes0]} {
    [flow_tree_build ${prefix}_0 $nodes0 ""] connect $net
  }
  if {![llength $nodes1]} return
  # Loads that saw the inverted reset get an inverter, with a tree of their
  # own behind it where they are more than one cluster
  set inst [flow_tree_cell $::tree_inverter ${prefix}_invert [flow_tree_centre $nodes1]]
  set inverted [odb::dbNet_create $block ${prefix}_invert_net]
  [flow_tree_output $inst] connect $inverted
  [flow_tree_input $inst] connect $net
  if {[llength $nodes1] <= $::tree_fanout} {
    foreach node $nodes1 { [lindex $node 2] connect $inverted }
  } else {
    [flow_tree_build ${prefix}_1 $nodes1 ""] connect $inverted
  }
}

# Rebuilds every root net with at least $tree_min_sinks loads
proc flow_build_trees {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [flow_tree_roots] {
    set net [$block findNet $name]
    lassign [flow_tree_walk $net] sinks
    if {[llength $sinks] < $::tree_min_sinks} continue
    set driver [flow_tree_driver $net]
    set master [[$driver getMaster] getName]
    set constant [string match sg13g2_tie* $master]
    set prefix [expr {$constant ? "tie_tree" : "reset_tree"}][incr count]
    puts "tree $prefix: net $name of $master"
    lassign [flow_tree_strip $net] nodes(0) nodes(1)
    if {$constant} {
      # Each cluster gets its own tie cell of the value that it sees
      set value [expr {$master eq "sg13g2_tiehi"}]
      foreach parity {0 1} {
        if {![llength $nodes($parity)]} continue
        flow_tree_build ${prefix}_$parity $nodes($parity) \
          [expr {($value ^ $parity) ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      continue
    }
    flow_tree_attach $prefix $net $nodes(0) $nodes(1)
  }
  set ::tree_count $count
  flow_hold_trees 1
  puts "flow_build_trees: $count nets rebuilt"
}

# Chain of $reset_chain_buffer repeaters from a port's buffer to the centre
# of its loads' points, at most $reset_chain_spacing apart: east at the
# height of the buffer, then north or south. With lead 0 the first repeater
# stands beside the buffer, with lead 1 the repeaters split the path evenly.
# Returns the net that the last repeater drives, the stages and the length.
proc flow_build_chain {prefix port_buffer start points lead} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$port_buffer getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [flow_tree_centre $points] x1 y1
  set run  [expr {abs($x1 - $x0)}]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {($run + $rise) / double($dbu)}]
  set stages [expr {max(1, int(ceil($length / $::reset_chain_spacing)))}]
  set driven $start
  for {set index 0} {$index < $stages} {incr index} {
    set along [expr {($index + $lead) * ($run + $rise) / double($stages + $lead)}]
    if {$along <= $run} {
      set point [list [expr {round($x0 + ($x1 >= $x0 ? 1 : -1) * $along)}] $y0]
    } else {
      set point [list $x1 [expr {round($y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run))}]]
    }
    set inst [flow_tree_cell $::reset_chain_buffer ${prefix}_chain_$index $point]
    set next [odb::dbNet_create $block ${prefix}_chain_${index}_net]
    [flow_tree_input $inst] connect $driven
    [flow_tree_output $inst] connect $next
    set driven $next
  }
  return [list $driven $stages $length]
}

# A reset that enters at a port crosses the strip from the west edge. Behind
# the buffer at its pin it gets a chain of $reset_chain_buffer repeaters, at
# most $reset_chain_spacing apart along the band (scripts/reset_chain.py
# derives both), to the centre of its loads, and there a tree as above. The
# chain runs east at the height of the pin, then north or south to the
# centre; its first repeater stands beside the port's buffer, the last
# drives the tree's root. Called after the ports' buffers are in place.
proc flow_build_port_trees {} {
  set block [ord::get_db_block]
  set count [expr {[info exists ::tree_count] ? $::tree_count : 0}]
  set built 0
  foreach name [flow_tree_roots 1] {
    set net [$block findNet $name]
    set bterms [$net getBTerms]
    if {![llength $bterms]} continue
    set bterm [lindex $bterms 0]
    set loads [flow_port_loads $bterm]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "flow_build_port_trees: [$bterm getName] has no single buffer at its pin"
    }
    set port_buffer [[lindex $loads 0] getInst]
    set start [[flow_tree_output $port_buffer] getNet]
    set prefix reset_tree[incr count]
    puts "tree $prefix: port [$bterm getName]"
    lassign [flow_tree_strip $start] nodes0 nodes1
    set all [concat $nodes0 $nodes1]
    if {![llength $all]} { error "flow_build_port_trees: [$bterm getName] has no loads" }

    lassign [flow_build_chain $prefix $port_buffer $start $all 0] driven stages length
    puts [format "tree %s: chain of %d %s over %.0f um" $prefix $stages $::reset_chain_buffer $length]
    flow_tree_attach $prefix $driven $nodes0 $nodes1
    incr built
  }
  set ::tree_count $count
  flow_hold_trees 1
  puts "flow_build_port_trees: $built ports"
}

# A mode port that sign-off holds constant by case analysis (scan_mode) is
# never repaired by the flow, which reads no slew on a constant net, while
# sign-off still times the transition of its long wire. Behind the buffer
# at its pin it gets the same chain as a reset port, to the centre of its
# loads, and the last repeater drives them all. The buffer at the pin is
# inserted here where the port has none yet.
proc flow_build_mode_chains {} {
  set block [ord::get_db_block]
  set count 0
  foreach name $::mode_chain_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "flow_build_mode_chains: no port $name" }
    set fault [flow_port_fault $bterm]
    if {$fault ne ""} { flow_rebuffer_port $bterm $fault }
    set loads [flow_port_loads $bterm]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "flow_build_mode_chains: $name has no single buffer at its pin"
    }
    set port_buffer [[lindex $loads 0] getInst]
    set start [[flow_tree_output $port_buffer] getNet]
    set sinks {}
    set points {}
    foreach iterm [$start getITerms] {
      if {[$iterm getInst] eq $port_buffer} continue
      lappend sinks $iterm
      lappend points [flow_tree_node $iterm]
    }
    if {![llength $sinks]} { error "flow_build_mode_chains: $name has no loads" }

    set prefix mode_tree[incr count]
    lassign [flow_build_chain $prefix $port_buffer $start $points 1] driven stages length
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $driven
    }
    puts [format "tree %s: port %s, chain of %d %s over %.0f um to %d loads" \
      $prefix $name $stages $::reset_chain_buffer $length [llength $sinks]]
  }
  flow_hold_trees 1
}

# Depth of the deepest repeater string below each root net
proc flow_tree_depth {net} {
  set deepest 0
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] here depth
    set stack [lrange $stack 0 end-1]
    set deepest [expr {max($deepest, $depth)}]
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[flow_tree_is_repeater $inst]} {
        lappend stack [list [[flow_tree_output $inst] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $deepest
}

# Stops the stage where a reset or tie net, from a cell or from a port,
# reaches its reset pins through more than $tree_max_depth repeaters; a
# port's own buffer counts as one
proc flow_tree_guard {} {
  set block [ord::get_db_block]
  set faults {}
  set worst 0
  foreach name [flow_tree_roots 1] {
    set depth [flow_tree_depth [$block findNet $name]]
    set worst [expr {max($worst, $depth)}]
    if {$depth > $::tree_max_depth} { lappend faults "$name $depth" }
  }
  if {[llength $faults]} {
    error "flow_tree_guard: [llength $faults] reset nets reach their pins through more than $::tree_max_depth repeaters: [join $faults {, }]"
  }
  puts "flow_tree_guard: every reset net within $::tree_max_depth repeaters (deepest $worst)"
}

# Keeps the trees' cells and nets from the repair (1), or frees them for the
# antenna repair and later edits (0)
proc flow_hold_trees {held} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(reset|tie|mode)_tree\d} [$inst getName]]} { $inst setDoNotTouch $held; incr count }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(reset|tie|mode)_tree\d} [$net getName]]} { $net setDoNotTouch $held; incr count }
  }
  puts "flow_hold_trees: $count cells and nets of the trees [expr {$held ? {held} : {freed}}]"
}
