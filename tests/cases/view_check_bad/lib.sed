# ============================================================================
# lib.sed
# Setup of res_ready ten times too large, hold of rst_fabric_n far too small
# ============================================================================

# Every constraint of the arc loses its decimal point after the first digit
/^    pin("res_ready") {$/,/^    }$/ {
  /timing_type : setup_rising;/,/^      }$/ s/\([",]\)\([0-9]\)\.\([0-9]\)/\1\2\3./g
}

# The hold arcs of rst_fabric_n, whose paths end at reset pins and at data
# pins, ask about 90 ns less hold than the block needs
/^    pin("rst_fabric_n") {$/,/^    }$/ {
  /timing_type : hold_rising;/,/^      }$/ s/\([",]\)-\{0,1\}\([0-9]\)/\1-9\2/g
}
