# ============================================================================
# lib.sed
# Setup of res_ready ten times too large
# ============================================================================

# Every constraint of the arc loses its decimal point after the first digit
/^    pin("res_ready") {$/,/^    }$/ {
  /timing_type : setup_rising;/,/^      }$/ s/\([",]\)\([0-9]\)\.\([0-9]\)/\1\2\3./g
}
