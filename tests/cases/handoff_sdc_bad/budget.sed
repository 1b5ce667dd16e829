# ============================================================================
# budget.sed
# Result link output budget of res_valid raised from 3.0 to 6.5 ns, which
# leaves its path less slack than the worst of clk_core at both corners
# ============================================================================

s/^set_output_delay 3\.000000 \(-clock \[get_clocks {clk_core}\] -max .*\[get_ports {res_valid}\]\)$/set_output_delay 6.500000 \1/
