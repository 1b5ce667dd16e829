# ============================================================================
# budget.sed
# Result link output budget of res_valid raised
# ============================================================================

s/^set_output_delay 3\.000000 \(-clock \[get_clocks {clk_core}\] -max .*\[get_ports {res_valid}\]\)$/set_output_delay 4.500000 \1/
