# ============================================================================
# inverell_rja_150.limits.toml
# Specification limits of the 150 MHz speed grade
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the planned size of about 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

# TopMetal2 belongs to the chip grid
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Compute clock of the 150 MHz grade
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 6.667
uncertainty_ns = [0.05, 0.25]

# Fabric clock
[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 20 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# AHB-Lite slave, north edge
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
against   = "mean"

# Result link, south edge
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
against   = "mean"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained random-order workload, 90% of one observation per 12 cycles
[[goal]]
figure = "bench_obs_per_kcycle"
min    = 75.0

# Outline fixed at RTL freeze from a starting utilization of 54%:
# die 3,838.56 x 979.02 um
[[goal]]
figure = "die_area_um2"
max    = 3758100
