# ============================================================================
# layout_hooks.tcl
# Options of laypnr that OpenROAD lacks
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a limit bounds it,
# and sign-off holds the registers on port paths near the mean latency.
set cts_tool_args {-max_skew 0.15}
