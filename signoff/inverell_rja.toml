# ============================================================================
# inverell_rja.toml
# Sign-off configuration of the Inverell-RJA block
# ============================================================================

include = "signoff/inverell_rja.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth_m5/synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
