# ============================================================================
# pins.tcl
# Block pins by edge, beside the centre macros
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

flow_load 1_2_macros

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc macro_box {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && ($name eq $path || [string match "$path\[./\]*" $name])} {
      set box [$inst getBBox]
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }]
    }
  }
  error "pins: no macro under $path"
}

# Port names that match the patterns, in bit order within each bus
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]
    if {![llength $matched]} { error "pins: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

lassign [macro_box u_pose0]   - pose0_y0 pose0_x1 -
lassign [macro_box u_fifo_lo] fifo_lo_x0 fifo_lo_y0 fifo_lo_x1 -
lassign [macro_box u_pose1]   pose1_x0 pose1_y0 - -
lassign [macro_box u_lmk0]    - - lmk0_x1 lmk0_y1
lassign [macro_box u_fifo_hi] fifo_hi_x0 - fifo_hi_x1 fifo_hi_y1
lassign [macro_box u_lmk1]    lmk1_x0 - - lmk1_y1
set north_y0 [expr {min($pose0_y0, $fifo_lo_y0, $pose1_y0)}]
set south_y1 [expr {max($lmk0_y1, $fifo_hi_y1, $lmk1_y1)}]

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

set ch $macro_channel

set_io_pin_constraint -pin_names [port_names $west_pins] \
  -region left:[span [expr {$south_y1 + $ch}] [expr {$north_y0 - $ch}]]

set_io_pin_constraint -pin_names [port_names $north_west_pins] \
  -region top:[span [expr {$pose0_x1 + $ch}] [expr {$fifo_lo_x0 - $ch}]]
set_io_pin_constraint -pin_names [port_names $north_east_pins] \
  -region top:[span [expr {$fifo_lo_x1 + $ch}] [expr {$pose1_x0 - $ch}]]

# The result link is split evenly between the spans beside u_fifo_hi
set south_pins [port_names $south_pins]
set half [expr {([llength $south_pins] + 1) / 2}]
set_io_pin_constraint -pin_names [lrange $south_pins 0 [expr {$half - 1}]] \
  -region bottom:[span [expr {$lmk0_x1 + $ch}] [expr {$fifo_hi_x0 - $ch}]]
set_io_pin_constraint -pin_names [lrange $south_pins $half end] \
  -region bottom:[span [expr {$fifo_hi_x1 + $ch}] [expr {$lmk1_x0 - $ch}]]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

flow_save 1_3_pins
