# ============================================================================
# macros.tcl
# Placement of the six SRAMs along the long edges
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

flow_load 1_1_floorplan

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $micron}]
set core_lly [expr {double([$core yMin]) / $micron}]
set core_urx [expr {double([$core xMax]) / $micron}]
set core_ury [expr {double([$core yMax]) / $micron}]

# The wrapper's macro is the one instance of the master below the wrapper path
proc find_macro {path master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {$name eq $path || [string match "$path\[./\]*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master under $path"
  }
  return [lindex $found 0]
}

# Snap to the manufacturing grid
proc on_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# ----------------------------------------------------------------------------
# Rows of macros
# ----------------------------------------------------------------------------

set placed {}
foreach {path kind row column} $macro_plan {
  set inst   [find_macro $path [set $kind]]
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  switch $column {
    west   { set x $core_llx }
    east   { set x [expr {$core_urx - $width}] }
    centre { set x [expr {($core_llx + $core_urx - $width) / 2}] }
  }
  set y [expr {$row eq "north" ? $core_ury - $height : $core_lly}]
  place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] \
    -orientation $macro_orient($row) -exact
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
  puts [format "macros: %-12s %-24s %s at %.3f %.3f" $path [$inst getName] $macro_orient($row) $x $y]
}

# Every macro of the netlist must be in the plan
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "macros: [$inst getName] is not in the macro plan"
  }
}

# No rows in the channels, so that the pin side of each macro stays free for
# its wires and the read registers line up just outside it.
cut_rows -halo_width_x $macro_channel -halo_width_y $macro_channel

flow_save 1_2_macros
