# ============================================================================
# eco_picture.mk
# Picture of the ECO's cells over the unit map
# ============================================================================

ECO_PICTURE_DIR     = build/eco_picture
ECO_PICTURE_CASE    = tests/cases/eco_picture_bad
ECO_PICTURE_START   = $(BUILD)/6_final.def
ECO_PICTURE_SUMMARY = $(ECO_BUILD)/eco_summary.json
ECO_PICTURE_LISTS   = $(ECO_PICTURE_DIR)/eco_cells.json
ECO_PICTURE_TITLE   = release_1.2_ECO
ECO_PICTURE_WIDTH   = 1000

ECO_PICTURE_LIBRARY = $(addprefix --lef ,$(LEF_FILES)) $(addprefix --liberty ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW))
ECO_PICTURE_KEYS    = --highlight-key edit_cells=netlist_edit --highlight-key stage_cells=placement_stage \
                      --highlight-key added_registers=new_registers --absent-key removed_cells=removed_cells

# The added cells are those of the ECO's DEF that the start DEF lacks, as
# the frozen-layout check counts them. The picture reads both layouts as
# they stand and never starts a stage.
eco-picture:
	@for file in $(ECO_PICTURE_START) $(ECO_BUILD)/6_final.def $(ECO_PICTURE_SUMMARY); do \
	  test -f $$file || { echo "FAIL eco-picture: no $$file"; exit 1; }; \
	done
	@mkdir -p $(ECO_PICTURE_DIR)
	@$(PYTHON_EXE) scripts/eco_cells.py --start $(ECO_PICTURE_START) --eco $(ECO_BUILD)/6_final.def \
	  --summary $(ECO_PICTURE_SUMMARY) --out $(ECO_PICTURE_LISTS)
	@$(PICTURE_RUN) flow/placement_map.py --def $(ECO_BUILD)/6_final.def --out $(ECO_PICTURE_DIR)/eco_cells.png \
	  $(ECO_PICTURE_LIBRARY) $(addprefix --group ,$(MAP_GROUPS)) --width $(ECO_PICTURE_WIDTH) \
	  --highlight $(ECO_PICTURE_LISTS) $(ECO_PICTURE_KEYS) \
	  --title $(ECO_PICTURE_TITLE) > $(ECO_PICTURE_DIR)/eco_picture.log 2>&1 \
	  || { grep "^FAIL" $(ECO_PICTURE_DIR)/eco_picture.log || tail -5 $(ECO_PICTURE_DIR)/eco_picture.log; exit 1; }
	@grep "^placement_map: \(highlight\|removed\)" $(ECO_PICTURE_DIR)/eco_picture.log
	@ls -l $(ECO_PICTURE_DIR)/eco_cells.png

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

.PHONY: eco-picture check-eco-picture-case
