# ============================================================================
# settings.tcl
# Layout settings of Inverell-RJA, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# Cell views of the flow's platform, as sign-off reads them
set kit_dir      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set rc_rules     $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set corners {slow fast}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM layouts come from the platform where it has them, else from the kit.
# Their Liberty always comes from the kit, because the platform's copy of the
# single-port view limits A_DOUT to 6.4e-14 pF, which no load meets.
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

set single_port RM_IHPSG13_1P_256x64_c2_bm_bist
set dual_port   RM_IHPSG13_2P_256x32_c2_bm_bist
set srams       [list $single_port $dual_port]

set site         CoreSite
set row_height   3.78
set site_width   0.48

set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_*
}

# Inputs that set_max_delay bounds instead of an input delay
set async_inputs {rst_core_n}

# Inputs that a mode holds by case analysis, and so carry no bound there
set held_inputs(shift) {rst_core_n rst_fabric_n}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization 0.54
set aspect_ratio       4.0

# Outline frozen at RTL freeze from the frozen netlist: 1,406,659 um2 of
# cells with scan flops and 565,255 um2 of macros at 54.0% give a core of
# 3818.40 x 956.34 um
set frozen_rows        253
set frozen_sites       7955

# Release 1.3's gated banks replaced about 3,100 hold multiplexers, so its
# netlist starts at 52.8% in the frozen outline (1,364,296 um2 of cells with
# scan flops). A start below this floor would mean a netlist that lost
# function, which the outline must not hide.
set start_utilization_floor 0.52

# Whole sites across and whole rows up
set core_margin_x      10.08
set core_margin_y      11.34

# Scan twin of each flop that synthesis maps
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Track grid of the cells rather than the technology file's offsets
set track_pitch_x 0.48
set track_pitch_y 0.42

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Instance, master, row and position along the row
set macro_plan {
  u_pose0   single_port north west
  u_fifo_lo dual_port   north centre
  u_pose1   single_port north east
  u_lmk0    single_port south west
  u_fifo_hi dual_port   south centre
  u_lmk1    single_port south east
}
set macro_orient(north) R0
set macro_orient(south) MX
set macro_channel       40.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_h        Metal3
set pin_layer_v        Metal2
set pin_spacing_tracks 4

# West edge: clocks, resets and scan, inside the middle band
set west_pins {clk_core clk_fabric rst_core_n rst_fabric_n scan_en scan_mode scan_in* scan_out*}

# North edge: AHB, beside u_fifo_lo
set north_west_pins {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}
set north_east_pins {ahb_hreadyout ahb_hresp ahb_hrdata*}

# South edge: result link, beside u_fifo_hi
set south_pins {res_valid res_ready res_last res_data*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.44

# Metal5 straps lie on rails of their own net: VDD rails sit at odd
# multiples of the row height, so both offset and half pitch are odd rows.
set m5_strap_width    2.0
set m5_strap_pitch    68.04
set m5_strap_offset   13.23
# The cells' current reaches TopMetal1 only along the rails, so the strap
# pitch sets the static drop: at 75.6 um the rails of lane 0's multipliers
# dropped 2.4% at the slow corner under default activity.
set tm1_strap_width   4.0
set tm1_strap_pitch   50.4
set tm1_strap_offset  13.6
set sram_strap_width  2.0
set sram_strap_pitch  10.0
set sram_strap_offset 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        8
set scan_fabric_chain  0
set scan_band          40.0
set scan_out_buffer    sg13g2_buf_2

# Ports whose registers are synchronizer stages
set sync_sources       {rst_core_n rst_fabric_n}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62

# Columns of the strip and the modules whose registers seed them. The lanes
# share all four banks through the arbiter, so nothing else keeps lane 0
# west and lane 1 east. Synthesis names only registers by module: the other
# cells join the column of most of their neighbours.
set placement_columns {
  west   {u_lane0 u_pose0 u_lmk0}
  centre {u_dispatcher u_bank_arbiter u_camera_regs u_output_queue u_host_port u_fifo_read
          u_fifo_lo u_fifo_hi u_ahb_slave u_fifo_write u_reset_control}
  east   {u_lane1 u_pose1 u_lmk1}
}
set column_passes      12

set place_pad_global   1
set place_pad_detail   0

# ----------------------------------------------------------------------------
# Reset and tie trees (trees.tcl)
# ----------------------------------------------------------------------------

# Nets with this many reset pins and more get a tree of their own: the
# compute reset (about 2,000 loads) and the tie net of the registers without
# a reset (about 11,800). The fanout is the kit's limit.
set tree_min_sinks   64
set tree_fanout      8
# Repeaters by level from the leaves; the last also serves every higher
# level and the root
set tree_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_inverter    sg13g2_inv_4

# A tree of 2,000 loads takes four levels, and the repair may add repeaters
# on its longest wires; the strings of the timed placement took up to 31.
# The bound holds for the resets from ports as well.
set tree_max_depth   12

# Chain of a reset port across the strip (flow_build_port_trees). At the slow
# corner a routed wire of the block has 0.438 ohm and 0.164 fF per micron
# (the 2.1 mm scan_mode net of run 21, slow-corner extraction). With those,
# scripts/reset_chain.py finds sg13g2_buf_16 the fastest repeater and 1,400 um
# its stage of least delay per micron (0.238 ns per mm, far-end slew
# 0.21 ns against 2.0 ns allowed), so the fabric reset's 2.2 mm take two
# stages of about 1,100 um (make reset-chain prints the table).
set reset_chain_buffer  sg13g2_buf_16
set reset_chain_spacing 1400

# Mode ports with the same chain (flow_build_mode_chains). The baseline layout
# of release 1.3 left scan_mode's 3.2 mm net on its pin's buf_2, which the
# flow read at 1.15 ns as a constant and sign-off at 2.58 ns at the slow
# corner, over the limit of 2.507 ns.
set mode_chain_ports    {scan_mode}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A gate's registers lie among those of other gates over a few hundred
# microns, so clusters of 60 um held 3.4 sinks on average behind the gates
# of release 1.2, whose trees took 4,054 cells for 9,736 registers. At 150 um
# a cluster holds about six. Every gated tree gets a root buffer of the root
# cell, and the 191 sg13g2_buf_16 there drew 1.1 mW of the workload.
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_cluster_diameter 150

# Options of a particular tool, which its hook file sets
set cts_tool_args        {}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give, and read setup 0.26 ns worse than the flow on the
# first routed layout, so repair aims 0.3 ns above zero.
set setup_margin       0.3

# Hold repaired to 0.1 ns at global route ended at 0.021 ns in sign-off at
# the fast corner, because the routed wires and sign-off's 12% lower wire
# capacitance there take about 80 ps from the estimate. The worst paths end
# at SRAM data and address pins, whose hold figure is the least certain.
set hold_margin        0.15

# The SRAMs' own hold figures are the least certain of the kit's, so their
# data, address and enable pins are repaired against 0.20 ns of hold
# uncertainty at the macro clock pins instead of the clock's 0.05 ns, which
# keeps at least 0.1 ns of hold slack there at sign-off without raising the
# margin on every other path. With the vias at the technology LEF's
# resistance, 0.15 ns left an address pin of u_pose0 at +0.097 ns (run 19);
# 0.20 ns left no SRAM pin among sign-off's worst (+0.117 ns, run 21).
set sram_hold_uncertainty 0.20
set slew_margin        20

# Sign-off times the slow corner with 12% more wire capacitance than the
# repair sees, and routing lengthens some long nets by as much again: at 20%
# a mux that drives the records of both lanes read 311.7 fF against the
# limit of 300 fF in sign-off.
set cap_margin         30
set port_buffer        sg13g2_buf_2

# Each switching input meets one buffer within this many microns of its pin,
# so that the chip's driver sees one gate and a short wire. Repair moved
# three host data buffers up to 928 um into the block, and the buffer of a
# port under case analysis 1,743 um, which gave those pins up to 318 fF.
# The clock ports keep the root buffers of their trees.
set port_buffer_reach  50
set clock_ports        {clk_core clk_fabric}

# Each output is driven by a buffer of this cell within the same reach of its
# pin, kept from the repair. The hold repair had turned the output buffers of
# the result link into delay cells, whose clock-to-output the timing views
# gave up to 36 ps below the block's.
set output_buffer      sg13g2_buf_4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers      Metal2-Metal5
set clock_layers       Metal2-Metal5
set min_layer          Metal1
set max_layer          Metal5

# Capacity kept back from the global router, most on the crowded low layers.
# With 0.55 and 0.45 on Metal2 and Metal3 the routes of the M = 5 netlist
# still exceeded the kept-back capacity by 234 tracks, half of them on
# Metal3 in lane 0, although every edge had free tracks.
array set route_adjust {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}

set antenna_cell       sg13g2_antennanp
set antenna_iterations 5
set antenna_margin     30

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
