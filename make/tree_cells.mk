# ============================================================================
# tree_cells.mk
# Clock tree cells by what each does, and its bad case
# ============================================================================

TREE_OUT      ?= build/tree_cells
TREE_DEF      ?= $(FINAL_DEF)
TREE_POWER    ?=
TREE_CLOCKS   ?= clk_core=7.5 clk_fabric=20.0
TREE_CASE      = tests/cases/tree_cells_bad

# Pin loads at the corner of the power figures
CELL_LIB_TYP   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBS_TYP  = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
TREE_LIBRARY   = $(addprefix --liberty ,$(CELL_LIB_TYP) $(SRAM_LIBS_TYP)) $(addprefix --lef ,$(LEF_FILES))

# Reads a finished layout and, with TREE_POWER, sign-off's power table;
# never starts a stage or sign-off
tree-cells:
	@test -f $(TREE_DEF) || { echo "FAIL tree-cells: no layout $(TREE_DEF)"; exit 1; }
	@mkdir -p $(TREE_OUT)
	@$(PYTHON_EXE) scripts/tree_cells.py --def $(TREE_DEF) $(TREE_LIBRARY) \
	  $(addprefix --clock ,$(TREE_CLOCKS)) $(if $(TREE_POWER),--power $(TREE_POWER)) \
	  --out $(TREE_OUT)/tree_cells.txt --cells $(TREE_OUT)/tree_cells.tsv --gates $(TREE_OUT)/tree_gates.tsv
	@echo "tree-cells: report in $(TREE_OUT)/tree_cells.txt"

# A layout with a tree buffer that drives nothing, a clock that reaches a
# data pin and a power table without one gate must fail
check-tree-cells-case:
	@mkdir -p $(TREE_OUT)
	@$(EXPECT_FAILURE) --expected $(TREE_CASE)/expected.txt --log $(TREE_OUT)/bad_case.log -- \
	  $(PYTHON_EXE) scripts/tree_cells.py --def $(TREE_CASE)/final.def $(TREE_LIBRARY) \
	  --clock clk_core=7.5 --power $(TREE_CASE)/instances.tsv --out $(TREE_OUT)/bad_case.txt

CHECKS += check-tree-cells-case

.PHONY: tree-cells check-tree-cells-case
