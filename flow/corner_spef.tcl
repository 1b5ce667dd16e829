# ============================================================================
# corner_spef.tcl
# Parasitics of the final layout at one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set corner   $env(FLOW_CORNER)
set spef_dir $env(SPEF_DIR)
set work     $env(SPEF_WORK)
file mkdir $spef_dir $work

# Wire capacitance of each corner against the extraction rules, as sign-off
# times the layout (settings.tcl, repair margins)
array set cap_scale {
  slow 1.12
  typ  1.00
  fast 0.88
}
if {![info exists cap_scale($corner)]} { error "corner_spef: no corner $corner" }

# ----------------------------------------------------------------------------
# Rules of the corner
# ----------------------------------------------------------------------------

# The kit's rules hold one model and the router cannot scale an extraction,
# so the coupling and ground columns of every table row are scaled instead.
# A row is distance, coupling, ground and resistance.
set rules $rc_rules
if {$cap_scale($corner) != 1.0} {
  set rules $work/rcx_$corner.rules
  set source [open $rc_rules r]
  set target [open $rules w]
  while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
      lassign $words distance coupling ground resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $cap_scale($corner)}] \
                  [expr {$ground * $cap_scale($corner)}] $resistance]
    }
    puts $target $line
  }
  close $source
  close $target
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef [sram_view $sram lef]
}
read_db $out_dir/6_final.odb
flow_extraction_cuts

extract_parasitics -ext_model_file $rules
write_spef $spef_dir/inverell_rja_$corner.spef
