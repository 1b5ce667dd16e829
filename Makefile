# ============================================================================
# Makefile
# Synthesis and layout of Inverell-RJA, stage by stage
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

LANE_MULTIPLIERS ?= 4
BUILD            ?= build/flow
RTL_DIR          ?= rtl
RTL_FILES        ?= $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
PYTHON_EXE       ?= python3

# Cell views of the flow's platform; SRAM layouts from the platform where it
# has them, else from the kit, and SRAM Liberty from the kit
KIT_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS          = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
sram_view      = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1).$(2)) $(KIT_DIR)/sg13g2_sram/$(2)/$(1).$(2))
CELL_LIB_SLOW  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LEF_FILES      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach sram,$(SRAMS),$(call sram_view,$(sram),lef))
GDS_FILES      = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(call sram_view,$(sram),gds))
LAYER_MAP      = $(PLATFORM_DIR)/sg13g2.map

SDC_FUNC  = constraints/func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)

SYNTH_DIR     = $(BUILD)/synth_m$(LANE_MULTIPLIERS)
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
LOGS          = $(BUILD)/logs
FINAL_NETLIST = $(BUILD)/6_final.v
FINAL_DEF     = $(BUILD)/6_final.def
FINAL_GDS     = $(BUILD)/6_final.gds
VIEWS_DIR     = $(BUILD)/views

all: place

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sum of its inputs' contents and is rewritten only when
# that sum changes, so a stage reruns on a new content and not on a new date.
define refresh_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# Runs one layout stage and keeps its log
define run_stage
	@mkdir -p $(LOGS)
	@echo "stage $(2)"
	@start=$$(date +%s); \
	FLOW_OUT=$(abspath $(BUILD)) FLOW_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_HOOKS=$(abspath $(PNR_HOOKS)) \
	  $(PNR_RUN) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "stage $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call refresh_stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,M=$(LANE_MULTIPLIERS))

# Synthesis reads a copy of the RTL, which the equivalence check takes as
# its reference, since the RTL may move on while the layout runs.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo "synthesis at LANE_MULTIPLIERS=$(LANE_MULTIPLIERS)"
	@rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@$(SYNTH_RUN) $(abspath $(SYNTH_DIR)) $(SDC_FUNC) $(LANE_MULTIPLIERS) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

FLOW_COMMON = flow/load.tcl flow/trees.tcl flow/settings.tcl $(PNR_HOOKS) $(SDC_FILES)

# Stage name, script, stamp and database of the stage before
STAGES = \
  1_1_floorplan:floorplan:$(SYNTH_DIR)/synth.stamp: \
  1_2_macros:macros:$(BUILD)/1_1_floorplan.stamp:$(BUILD)/1_1_floorplan.odb \
  1_3_pins:pins:$(BUILD)/1_2_macros.stamp:$(BUILD)/1_2_macros.odb \
  1_4_pdn:pdn:$(BUILD)/1_3_pins.stamp:$(BUILD)/1_3_pins.odb \
  1_5_scan_swap:scan_swap:$(BUILD)/1_4_pdn.stamp:$(BUILD)/1_4_pdn.odb \
  2_1_global_place:global_place:$(BUILD)/1_5_scan_swap.stamp:$(BUILD)/1_5_scan_swap.odb \
  2_2_scan_stitch:scan_stitch:$(BUILD)/2_1_global_place.stamp:$(BUILD)/2_1_global_place.odb \
  2_3_detail_place:detail_place:$(BUILD)/2_2_scan_stitch.stamp:$(BUILD)/2_2_scan_stitch.odb \
  3_1_cts:cts:$(BUILD)/2_3_detail_place.stamp:$(BUILD)/2_3_detail_place.odb \
  3_2_post_cts:post_cts:$(BUILD)/3_1_cts.stamp:$(BUILD)/3_1_cts.odb \
  4_global_route:global_route:$(BUILD)/3_2_post_cts.stamp:$(BUILD)/3_2_post_cts.odb \
  5_1_detail_route:detail_route:$(BUILD)/4_global_route.stamp:$(BUILD)/4_global_route.odb \
  5_2_antenna:antenna:$(BUILD)/5_1_detail_route.stamp:$(BUILD)/5_1_detail_route.odb \
  6_1_fill:fill:$(BUILD)/5_2_antenna.stamp:$(BUILD)/5_2_antenna.odb \
  6_final:final:$(BUILD)/6_1_fill.stamp:$(BUILD)/6_1_fill.odb

define stage_rule
$(BUILD)/$(1).stamp: $(3) FORCE
	$$(call refresh_stamp,$$@,$(FLOW_COMMON) flow/$(2).tcl $(3),)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp | $(if $(4),$(4),$(SYNTH_NETLIST))
	$$(call run_stage,$(1),$(2))
endef

# A folder that another script fills (the ECO's) takes FLOW_STAGES=no, so
# that its databases are read as they stand and never made by these stages
FLOW_STAGES ?= yes
ifeq ($(FLOW_STAGES),yes)
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))),$(word 4,$(subst :, ,$(stage))))))
endif

$(FINAL_DEF) $(FINAL_NETLIST): $(BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

# Cells coloured by the unit of their logic cone (scripts/unit_map.py), in
# the plan's parts of the strip. The clock tree and the unattributed rest
# get groups of their own.
MAP_GROUPS = lane0_logic=u_lane0 lane0_multipliers=u_lane0.g_mult \
             lane1_logic=u_lane1 lane1_multipliers=u_lane1.g_mult \
             centre=u_dispatcher,u_bank_arbiter,u_camera_regs,u_output_queue,u_fifo_read,u_host_port,u_reset_control \
             fabric=u_ahb_slave,u_fifo_write \
             SRAM_wrappers=u_pose0,u_pose1,u_lmk0,u_lmk1,u_fifo_lo,u_fifo_hi \
             shared=top

$(BUILD)/%.png: $(BUILD)/%.odb flow/placement_map.py scripts/unit_map.py
	@$(PICTURE_RUN) flow/placement_map.py --def $(BUILD)/$*.def --out $@ \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --liberty ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) \
	  $(addprefix --group ,$(MAP_GROUPS)) > $(LOGS)/$*_picture.log 2>&1 \
	  || { tail -5 $(LOGS)/$*_picture.log; exit 1; }
	@ls -l $@

floorplan-check: $(BUILD)/2_3_detail_place.odb
	$(PYTHON_EXE) flow/check_floorplan.py --def $(BUILD)/2_3_detail_place.def \
	  --settings flow/settings.tcl --chains $(BUILD)/reports/scan_chains.txt $(addprefix --lef ,$(LEF_FILES))

# The check must fail on settings that break the plan, with these messages
FLOORPLAN_CASE = tests/cases/floorplan_bad_settings

# and on a layout whose chain 1 ends on what looks like a synchronizer stage
FLOORPLAN_SYNC_CASE = tests/cases/floorplan_sync_end

floorplan-check-case: $(BUILD)/2_3_detail_place.odb
	@! $(PYTHON_EXE) flow/check_floorplan.py --def $(BUILD)/2_3_detail_place.def \
	  --settings $(FLOORPLAN_CASE)/settings.tcl --chains $(BUILD)/reports/scan_chains.txt \
	  $(addprefix --lef ,$(LEF_FILES)) > $(LOGS)/floorplan_case.log 2>&1
	@grep "FAIL setting" $(LOGS)/floorplan_case.log | diff $(FLOORPLAN_CASE)/expected.txt -
	@echo "floorplan-check-case: the bad settings fail as expected"
	@sed -f $(FLOORPLAN_SYNC_CASE)/def.sed $(BUILD)/2_3_detail_place.def > $(LOGS)/floorplan_sync_end.def
	@! cmp -s $(BUILD)/2_3_detail_place.def $(LOGS)/floorplan_sync_end.def \
	  || { echo "floorplan-check-case: def.sed changed nothing"; exit 1; }
	@! $(PYTHON_EXE) flow/check_floorplan.py --def $(LOGS)/floorplan_sync_end.def \
	  --area $(BUILD)/reports/floorplan_area.txt \
	  --settings flow/settings.tcl --chains $(BUILD)/reports/scan_chains.txt \
	  $(addprefix --lef ,$(LEF_FILES)) > $(LOGS)/floorplan_sync_end.log 2>&1
	@grep "FAIL" $(LOGS)/floorplan_sync_end.log | diff $(FLOORPLAN_SYNC_CASE)/expected.txt -
	@echo "floorplan-check-case: the chain that ends on a synchronizer stage fails as expected"

# Repeater and spacing of the reset ports' chains (settings reset_chain_*),
# from the slow corner's cells and the wire of a routed layout
RESET_CHAIN_WIRE = --length 2200 --r 0.438 --c 0.164 --slew-limit 2.5074 --slew-margin 20

reset-chain:
	$(PYTHON_EXE) scripts/reset_chain.py --liberty $(CELL_LIB_SLOW) $(RESET_CHAIN_WIRE)

# ----------------------------------------------------------------------------
# Main targets
# ----------------------------------------------------------------------------

place: $(BUILD)/2_3_detail_place.odb $(BUILD)/2_3_detail_place.png floorplan-check

cts: $(BUILD)/3_2_post_cts.odb

route: $(BUILD)/5_2_antenna.odb

$(FINAL_GDS): $(BUILD)/6_final.odb flow/merge_gds.py
	$(GDS_RUN) --def $(FINAL_DEF) --map $(LAYER_MAP) --top inverell_rja --out $@ \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES))

gds: $(FINAL_GDS) $(BUILD)/6_final.png

# One session a corner, so that each view holds its own corner's delays,
# timed with the parasitics that sign-off reads at that corner
views: $(BUILD)/6_final.odb flow/views.tcl flow/corner_spef.tcl
	@mkdir -p $(VIEWS_DIR)
	@for corner in slow typ fast; do \
	  FLOW_OUT=$(abspath $(BUILD)) FLOW_CORNER=$$corner FLOW_HOOKS=$(abspath $(PNR_HOOKS)) \
	  SPEF_DIR=$(abspath $(VIEWS_DIR)) SPEF_WORK=$(abspath $(VIEWS_DIR))/work \
	    $(PNR_RUN) flow/corner_spef.tcl > $(LOGS)/views_spef_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_spef_$$corner.log; exit 1; }; \
	  FLOW_OUT=$(abspath $(BUILD)) FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_CORNER=$$corner \
	  FLOW_HOOKS=$(abspath $(PNR_HOOKS)) \
	    $(PNR_RUN) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Checked on the legal placement, where supply pins meet the rails
ci-flow: $(BUILD)/2_3_detail_place.odb
	@for sdc in $(SDC_FUNC) constraints/shift.sdc; do \
	  mode=$$(basename $$sdc .sdc); \
	  FLOW_OUT=$(abspath $(BUILD)) FLOW_SDC=$(abspath $$sdc) FLOW_STAGE=2_3_detail_place \
	    $(PNR_RUN) flow/ci_check.tcl > $(LOGS)/ci_check_$$mode.log 2>&1; status=$$?; \
	  grep "^ci_check" $(LOGS)/ci_check_$$mode.log || tail -5 $(LOGS)/ci_check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	$(PYTHON_EXE) flow/check_floorplan.py --def $(BUILD)/2_3_detail_place.def \
	  --settings flow/settings.tcl --chains $(BUILD)/reports/scan_chains.txt $(addprefix --lef ,$(LEF_FILES))

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# Further targets (bench, signoff, the project's own checks) come from
# make/*.mk and may add to CHECKS.
CHECKS = floorplan-check floorplan-check-case
-include $(wildcard make/*.mk)

check: $(CHECKS)

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.stamp $(BUILD)/reports $(LOGS)

.PHONY: all synth place cts route gds views reset-chain ci-flow floorplan-check floorplan-check-case check clean-flow FORCE
