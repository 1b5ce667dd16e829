# ============================================================================
# units.mk
# Size table of the design units and its bad case
# ============================================================================

UNIT_MAP_OUT     ?= build/unit_map
UNIT_MAP_CASE     = tests/cases/unit_map_bad
UNIT_MAP_LIBRARY  = $(addprefix --liberty ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) $(addprefix --lef ,$(LEF_FILES))

# The table reads the netlist as it stands and never starts synthesis
unit-table:
	@test -f $(SYNTH_NETLIST) || { echo "FAIL unit-table: no netlist $(SYNTH_NETLIST)"; exit 1; }
	@$(PYTHON_EXE) scripts/unit_map.py $(SYNTH_NETLIST) $(UNIT_MAP_LIBRARY) \
	  --multipliers $(LANE_MULTIPLIERS) --table

# A netlist without lane 1's weight unit and with a stray unit must fail
check-unit-map-case:
	@mkdir -p $(UNIT_MAP_OUT)
	@! $(PYTHON_EXE) scripts/unit_map.py $(UNIT_MAP_CASE)/netlist.v $(UNIT_MAP_LIBRARY) \
	  --multipliers 4 --table > $(UNIT_MAP_OUT)/bad_case.log 2>&1
	@grep "^FAIL" $(UNIT_MAP_OUT)/bad_case.log | diff $(UNIT_MAP_CASE)/expected.txt -
	@echo "check-unit-map-case: the bad netlist fails as expected"

CHECKS += check-unit-map-case

.PHONY: unit-table check-unit-map-case
