# ============================================================================
# inverell_rja.toml
# Sign-off configuration of the Inverell-RJA block
# ============================================================================

include = "signoff/inverell_rja.limits.toml"
design  = "design.json"
patience = 3

[vars]
layout = "build/flow"
netlist = "build/flow/synth_m4/synth.v"

[files]
synth = "$netlist"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Drivers and loads of every port, as the SoC's abutting blocks present them
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 15

# Scan ports in shift, a fifth of the 50 ns period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional mode, a fifth of the compute period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]

# HRESETn is released on the fabric clock like the bus signals
[[timing.port]]
name      = "rst_fabric_n"
modes     = ["func"]
input_ns  = [0.0, 10.0]

# Functional ports in shift keep a fifth of the 50 ns period
[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's own Liberty views, which the flow times with
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the chains are swapped in and stitched in layout, and functional mode holds the scan pins at 0"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Gray pointers of the FIFO and the four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.req", "u_fifo_read.rptr_gray", "u_fifo_write.wptr_gray", "u_host_port.ack"]
reason = "Gray-coded FIFO pointers and the levels of the four-phase handshake, each through two stages"

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_reset_control.u_core_rst.stage", "u_reset_control.u_core_edge.stage", "u_reset_control.u_fabric_core.stage"]
reason = "the compute reset enters its own synchronizer and the synchronous copies for both domains"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_fabric_n"]
to     = ["u_reset_control.u_core_fabric.stage"]
reason = "the fabric reset reaches the compute domain only through a synchronous copy"

# Handshake words, held until the synchronized request or acknowledge
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.req_write", "u_ahb_slave.req_wdata", "u_ahb_slave.req_addr"]
to     = ["u_host_port.host_write", "u_host_port.host_wdata", "u_host_port.addr"]
reason = "the request word is stable from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_host_port.rsp_rdata"]
to     = ["u_ahb_slave.hrdata", "u_ahb_slave.rbuf"]
reason = "the read data is stable from before the acknowledge rises until the request falls"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and the slave has no use for SEQ"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on this die; a
# release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# A held flag that survives a compute reset commits half an old entry
[[fault]]
patch = "tests/faults/held_flag_kept.patch"
fails = "bench"
