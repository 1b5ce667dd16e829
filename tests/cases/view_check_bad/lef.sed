# ============================================================================
# lef.sed
# One pin moved to the west edge, one on TopMetal2
# ============================================================================

# ahb_hready leaves the north edge for the middle of the west edge
/^  PIN ahb_hready$/,/^  END ahb_hready$/ s/RECT .*;/RECT  0 500 0.72 500.2 ;/

# res_valid is drawn on TopMetal2
/^  PIN res_valid$/,/^  END res_valid$/ s/^\( *\)LAYER Metal[0-9] ;/\1LAYER TopMetal2 ;/
