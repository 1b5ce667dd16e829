# ============================================================================
# synth.tcl
# Gate-level synthesis of Inverell-RJA with gatesyn
# ============================================================================

# Words: OUT_DIR SDC LANE_MULTIPLIERS RTL_FILES..
lassign $argv out_dir sdc_file lane_multipliers
set rtl_files [lrange $argv 3 end]
set top inverell_rja

# The cells as the flow's platform has them, the SRAMs as the kit has them
set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Scan flops come in after the floorplan, so synthesis maps plain ones. Clock
# gates stand in the RTL and are never inferred. Latches, three-state, delay,
# probe and physical-only cells stay out of the logic.
set dont_use {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
set_dont_use $dont_use

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef -library $kit/sg13g2_sram/lef/$sram.lef
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_fabric_n}

read_rtl -top $top -parameter LANE_MULTIPLIERS=$lane_multipliers {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_estimate -path_count 10
report_cell_usage -flat
report_design_area
write_netlist -flat $out_dir/synth.v
