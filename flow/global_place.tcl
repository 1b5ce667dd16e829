# ============================================================================
# global_place.tcl
# Global placement in the columns of the strip
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

flow_load 1_5_scan_swap

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# A first placement inside fences for the three columns of the plan sets the
# order of the strip. The timed placement then goes on from it without the
# fences, which would leave no room for the buffers that repair adds later.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_fifo_lo*" [$inst getName]]} {
    set centre [$inst getBBox]
  }
}
set bounds(west)   [list [$core xMin] [$centre xMin]]
set bounds(centre) [list [$centre xMin] [$centre xMax]]
set bounds(east)   [list [$centre xMax] [$core xMax]]

# Seeds by module
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set path [$inst getName]
  foreach {column modules} $placement_columns {
    foreach module $modules {
      if {[string match "$module.*" $path]} { set side($path) $column; break }
    }
    if {[info exists side($path)]} break
  }
  if {![info exists side($path)]} { lappend free $inst }
}

# The rest by the majority of their neighbours, the centre by default
for {set pass 0} {$pass < $column_passes && [llength $free]} {incr pass} {
  set left {}
  foreach inst $free {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[info exists side($name)]} { incr votes($side($name)) }
      }
    }
    set best {}
    set most 0
    foreach column {centre west east} {
      if {[info exists votes($column)] && $votes($column) > $most} { set best $column; set most $votes($column) }
    }
    if {$best eq ""} { lappend left $inst } else { set next([$inst getName]) $best }
  }
  array set side [array get next]
  array unset next
  set free $left
}
foreach inst $free { set side([$inst getName]) centre }

foreach {column modules} $placement_columns {
  lassign $bounds($column) x0 x1
  set region($column) [odb::dbRegion_create $block $column]
  odb::dbBox_create $region($column) $x0 [$core yMin] $x1 [$core yMax]
  set group($column) [odb::dbGroup_create $region($column) $column]
}
foreach inst [$block getInsts] {
  if {[info exists side([$inst getName])]} { $group($side([$inst getName])) addInst $inst }
}
foreach column {west centre east} {
  puts "global_place: column $column holds [llength [$group($column) getInsts]] cells"
}

global_placement -density $place_density -pad_left $place_pad_global -pad_right $place_pad_global

foreach column {west centre east} {
  odb::dbGroup_destroy $group($column)
  odb::dbRegion_destroy $region($column)
}

# ----------------------------------------------------------------------------
# Timed placement
# ----------------------------------------------------------------------------

global_placement -skip_initial_place -timing_driven -density $place_density \
  -pad_left $place_pad_global -pad_right $place_pad_global

estimate_parasitics -placement
flow_save 2_1_global_place
