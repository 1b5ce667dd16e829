# ============================================================================
# eco_picture.mk
# Bad case of the highlighted unit map
# ============================================================================

ECO_PICTURE_DIR     = build/eco_picture
ECO_PICTURE_CASE    = tests/cases/eco_picture_bad
ECO_PICTURE_TITLE   = release_1.2_ECO

ECO_PICTURE_LIBRARY = $(addprefix --lef ,$(LEF_FILES)) $(addprefix --liberty ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW))

# A summary that names a cell missing from its DEF and lists no register
# must fail
check-eco-picture-case:
	@mkdir -p $(ECO_PICTURE_DIR)
	@$(EXPECT_FAILURE) --expected $(ECO_PICTURE_CASE)/expected.txt --log $(ECO_PICTURE_DIR)/bad_case.log -- \
	  $(PICTURE_RUN) flow/placement_map.py --def $(ECO_PICTURE_CASE)/final.def --out $(ECO_PICTURE_DIR)/bad_case.png \
	  $(ECO_PICTURE_LIBRARY) $(addprefix --group ,$(MAP_GROUPS)) \
	  --highlight $(ECO_PICTURE_CASE)/eco_summary.json --highlight-key added_cells=added_cells \
	  --highlight-key added_registers=new_registers --title $(ECO_PICTURE_TITLE)

CHECKS += check-eco-picture-case

.PHONY: check-eco-picture-case
