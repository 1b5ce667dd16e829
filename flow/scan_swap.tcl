# ============================================================================
# scan_swap.tcl
# Every flop replaced by its scan twin
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

flow_load 1_4_pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The stock scan insertion crashes here once the grid exists, so the twin is
# made by hand: same name, same nets, test enable on scan_en, SCD left open
# until the chains are stitched by location.
set flops [lmap inst [$block getInsts] {
  if {![info exists scan_twin([[$inst getMaster] getName])]} continue
  set inst
}]
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster $scan_twin([[$inst getMaster] getName])]
  set copy [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$copy findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $copy rename $name
}
global_connect

# No plain register may remain
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} { incr plain }
}
if {$plain} { error "scan_swap: $plain plain registers or latches remain" }
puts "scan_swap: [llength $flops] flops now scan flops"

flow_save 1_5_scan_swap
