# ============================================================================
# floorplan.tcl
# Die and rows of the strip, sized from the netlist
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

flow_read_kit
read_verilog $env(FLOW_NETLIST)
link_design inverell_rja
flow_read_sdc

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

# Cell area counts each flop at the size of its scan twin
set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set rows        [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {round($core_area / $core_height / $site_width)}]

# The frozen outline wins over the netlist's own size
if {[info exists frozen_rows]} {
  set rows        $frozen_rows
  set sites       $frozen_sites
  set core_height [expr {$rows * $row_height}]
}
set core_width  [expr {$sites * $site_width}]
puts [format "floorplan: starting utilization %.1f%%" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um" \
        $cell_area $macro_area $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $report_dir/floorplan_area.txt w]
puts $channel [format "cell_area_um2  %.1f\nmacro_area_um2 %.1f\ncore_area_um2  %.1f\ncore_width_um  %.2f\ncore_height_um %.2f\ndie_width_um   %.2f\ndie_height_um  %.2f" \
                 $cell_area $macro_area [expr {$core_width * $core_height}] $core_width $core_height $die_width $die_height]
close $channel

flow_save 1_1_floorplan
