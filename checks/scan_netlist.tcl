# ============================================================================
# scan_netlist.tcl
# Logic netlist of a placed or routed layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
}
read_db $env(CHECK_ODB)

# Cells without logic have no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]
        || [string match sg13g2_antenna* $name] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $env(CHECK_NETLIST)
puts "scan_netlist: [llength [[ord::get_db_block] getInsts]] instances written"
