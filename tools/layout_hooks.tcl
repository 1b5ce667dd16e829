# ============================================================================
# layout_hooks.tcl
# Options of laypnr that OpenROAD lacks
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a limit bounds it,
# and sign-off holds the registers on port paths near the mean latency.
# Its leaves aim at 84 ps of slew at the slow corner unless told otherwise;
# at 150 ps they take smaller buffers, and on the baseline layout of release
# 1.3 the tree drew a fifth less with 103 ps at the registers' clock pins at
# the typical corner, where sign-off allows 150 ps.
set cts_tool_args {-max_skew 0.15 -max_slew 0.15}
