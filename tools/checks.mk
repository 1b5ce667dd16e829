# ============================================================================
# checks.mk
# Command lines of the project's own checks
# ============================================================================

CHECK_THREADS ?= 4

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Words filled by the checks: {top}, {files} and {plusargs}. FUNCTIONAL selects
# the kit's zero-delay SRAM models, which -nospecify needs.
CHECK_SIM      = poppy sim -D FUNCTIONAL -nospecify --threads $(CHECK_THREADS) --top {top} {files} {plusargs}
CHECK_GATE_SIM = poppy sim -D FUNCTIONAL -nospecify --threads $(CHECK_THREADS) --top {top} {files} {plusargs}

# ----------------------------------------------------------------------------
# Layout sessions
# ----------------------------------------------------------------------------

# Word filled by the checks: {script}
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit {script}
