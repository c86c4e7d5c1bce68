# Layout stages of each level, each from the database of the stage before

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
include $(REPO_DIR)/tools/pnr.mk

BUILD ?= build
NUM_CORES ?= 8

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL := $(KIT_REF)/sg13g2_stdcell
SRAM := $(KIT_REF)/sg13g2_sram
SRAM_CELLS := RM_IHPSG13_1P_512x32_c2_bm_bist

# The platform's technology, cell views and cell timing, and the kit's extraction rules, which
# sign-off also reads: the kit's own technology LEF names a via rule that the platform's lacks, and
# the kit's copy of the cells' Liberty differs from the platform's by 9 to 54 ps on a path.
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_GDS := $(STDCELL)/gds/sg13g2_stdcell.gds
SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_*
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KLAYOUT_TECH_FILE := $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# Extraction runs in OpenROAD, as sign-off's does (flow/common/read_platform.tcl)
EXTRACTOR ?= openroad

# One layout serves both speed grades, so it is built at the faster one (constraints/speed_grade.sdc).
SPEED_GRADE ?= 150mhz

# Settings by stage
# Sign-off extracts once and times the slow corner with 12% more capacitance and the fast corner
# with 12% less (maximum and minimum RC), and the flow's scenes do the same.
CORNERS ?= slow fast
RC_CORNER_SCALE ?= slow 1.12 typ 1.0 fast 0.88
CORE_UTILIZATION ?= 62
# 99 logic rows give the partition the outline of 1719.36 x 582.12 um that the top is drawn around
PART_LOGIC_ROWS ?= 99
# empty: the core is as wide as the SRAM row
PART_CORE_WIDTH ?=
PLACE_DENSITY ?= 0.68
CTS_CLUSTER_SIZE ?= 8
# buffers only, since the macro clock taps follow the tree through buffers
PART_CTS_BUF_LIST := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_MAX_SKEW ?= 0.15
SRAM_CLOCK_ADVANCE ?= 0.7 1.5
# One group of spare cells for every 600 standard cells, and every standard cell within
# SPARE_MAX_DISTANCE um of a group (Wexford-DEDISP plan, Spare cells)
SPARE_CELLS_PER_GROUP ?= 600
SPARE_MAX_DISTANCE ?= 200
# Repair keeps 30 ps of setup slack, because the flow's timing and sign-off's differ by a few
# picoseconds, and a repair that stops at zero leaves paths that sign-off can read as failing.
SETUP_SLACK_MARGIN ?= 0.03
HOLD_SLACK_MARGIN ?= 0.0
SRAM_HOLD_SLACK_MARGIN ?= 0.1
MIN_ROUTING_LAYER ?= Metal2
MAX_ROUTING_LAYER ?= Metal5
ROUTING_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

export SPEED_GRADE FLOW_DIR PLATFORM_DIR NUM_CORES CORNERS RC_CORNER_SCALE TECH_LEF SC_LEF SC_GDS DONT_USE_CELLS FILL_CELLS
export SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES RCX_RULES KLAYOUT_TECH_FILE KLAYOUT_LAYER_MAP EXTRACTOR
export CORE_UTILIZATION PART_LOGIC_ROWS PART_CORE_WIDTH PLACE_DENSITY CTS_CLUSTER_SIZE CTS_MAX_SKEW SRAM_CLOCK_ADVANCE SPARE_CELLS_PER_GROUP SPARE_MAX_DISTANCE
export SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SRAM_HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS

FLOW_SETTINGS := $(SPEED_GRADE) $(SLOW_LIB_FILES) $(RCX_RULES) $(PLATFORM_DIR) $(PDK_ROOT) $(CORNERS) $(RC_CORNER_SCALE) $(DONT_USE_CELLS) $(FILL_CELLS) \
  $(CORE_UTILIZATION) $(PART_LOGIC_ROWS) $(PART_CORE_WIDTH) $(PLACE_DENSITY) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) $(SRAM_CLOCK_ADVANCE) $(SPARE_CELLS_PER_GROUP) $(SPARE_MAX_DISTANCE) \
  $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SRAM_HOLD_SLACK_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
  $(ROUTING_LAYER_ADJUSTMENTS)

# $(call update_stamp,FILES,WORDS): a stage's stamp holds the hash of its scripts, settings and the
# stamp of the stage before, and is rewritten only when that hash changes, so that a stage runs
# again when the content of its inputs changes and never for a date alone.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(call stage,SCRIPT,LOG[,SETTINGS]): run one stage script with the level's settings
define stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(notdir $(1)) -> $(2)"
	cd $(REPO_DIR) && $(level_env) $(3) $(call run_pnr,$(1),$(abspath $(@D))/logs/$(2).log)
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Partition dedisp_part

PART := $(BUILD)/part
PART_NETLIST ?= $(PART)/synth.v
PART_SDC ?= $(REPO_DIR)/constraints/dedisp_part.func.sdc
PART_SDC_MODES := func $(PART_SDC) shift $(REPO_DIR)/constraints/dedisp_part.shift.sdc
PART_SRAM_LEFS := $(foreach cell,$(SRAM_CELLS),$(SRAM)/lef/$(cell).lef)
PART_SRAM_GDS := $(foreach cell,$(SRAM_CELLS),$(SRAM)/gds/$(cell).gds)
PART_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM)/lib/$(cell)_$(1).lib)

$(PART)/%: level_env = env DESIGN_NAME=dedisp_part RESULTS_DIR=$(abspath $(PART)) \
  SYNTH_NETLIST_FILES=$(abspath $(PART_NETLIST)) SDC_FILE=$(abspath $(PART_SDC)) SDC_MODES="$(PART_SDC_MODES)" \
  CTS_BUF_LIST="$(PART_CTS_BUF_LIST)" \
  ADDITIONAL_LEFS="$(PART_SRAM_LEFS)" ADDITIONAL_GDS="$(PART_SRAM_GDS)" \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(call PART_LIBS,slow_1p08V_125C)" \
  TYP_LIB_FILES="$(TYP_LIB_FILES) $(call PART_LIBS,typ_1p20V_25C)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(call PART_LIBS,fast_1p32V_m55C)"

PART_COMMON := $(FLOW_DIR)/common/read_platform.tcl $(FLOW_DIR)/common/cut_resistance.tcl \
  $(FLOW_DIR)/common/extract.tcl $(PNR_HOOKS) $(filter %.sdc,$(PART_SDC_MODES)) \
  $(REPO_DIR)/constraints/dedisp_part.common.sdc $(REPO_DIR)/constraints/speed_grade.sdc \
  $(REPO_DIR)/constraints/port_reference.sdc

$(PART)/2_floorplan.stamp: $(PART_NETLIST) FORCE
	$(call update_stamp,$(PART_COMMON) $(PART_NETLIST) $(FLOW_DIR)/part/floorplan.tcl \
	  $(FLOW_DIR)/part/pins.tcl $(FLOW_DIR)/part/pdn.tcl $(FLOW_DIR)/common/scan_swap.tcl,$(FLOW_SETTINGS))
$(PART)/2_floorplan.odb: $(PART)/2_floorplan.stamp
	$(call stage,$(FLOW_DIR)/part/floorplan.tcl,2_floorplan)

$(PART)/3_place.stamp: $(PART)/2_floorplan.stamp FORCE
	$(call update_stamp,$< $(PART_COMMON) $(FLOW_DIR)/common/place.tcl $(FLOW_DIR)/common/scan_stitch.tcl,$(FLOW_SETTINGS))
$(PART)/3_place.odb: $(PART)/3_place.stamp | $(PART)/2_floorplan.odb
	$(call stage,$(FLOW_DIR)/common/place.tcl,3_place)

$(PART)/3_spares.stamp: $(PART)/3_place.stamp FORCE
	$(call update_stamp,$< $(PART_COMMON) $(FLOW_DIR)/common/spares.tcl,$(FLOW_SETTINGS))
$(PART)/3_spares.odb: $(PART)/3_spares.stamp | $(PART)/3_place.odb
	$(call stage,$(FLOW_DIR)/common/spares.tcl,3_spares)
$(PART)/3_spares.def: $(PART)/3_spares.odb

$(PART)/4_cts.stamp: $(PART)/3_spares.stamp FORCE
	$(call update_stamp,$< $(PART_COMMON) $(FLOW_DIR)/common/cts.tcl $(FLOW_DIR)/common/macro_clock.tcl \
	  $(FLOW_DIR)/common/sram_clock.tcl,$(FLOW_SETTINGS) $(PART_CTS_BUF_LIST))
$(PART)/4_cts.odb: $(PART)/4_cts.stamp | $(PART)/3_spares.odb
	$(call stage,$(FLOW_DIR)/common/cts.tcl,4_cts)

$(PART)/5_route.stamp: $(PART)/4_cts.stamp FORCE
	$(call update_stamp,$< $(PART_COMMON) $(FLOW_DIR)/common/route.tcl,$(FLOW_SETTINGS))
$(PART)/5_route.odb: $(PART)/5_route.stamp | $(PART)/4_cts.odb
	$(call stage,$(FLOW_DIR)/common/route.tcl,5_route)

$(PART)/5_eco.stamp: $(PART)/5_route.stamp FORCE
	$(call update_stamp,$< $(PART_COMMON) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/macro_clock.tcl,$(FLOW_SETTINGS))
$(PART)/5_eco.odb: $(PART)/5_eco.stamp | $(PART)/5_route.odb
	$(call stage,$(FLOW_DIR)/common/eco.tcl,5_eco)

$(PART)/6_final.stamp: $(PART)/5_eco.stamp FORCE
	$(call update_stamp,$< $(PART_COMMON) $(FLOW_DIR)/common/finish.tcl $(FLOW_DIR)/common/sram_clock.tcl \
	  $(FLOW_DIR)/common/merge_gds.py,$(FLOW_SETTINGS))
$(PART)/6_final.odb: $(PART)/6_final.stamp | $(PART)/5_eco.odb
	$(call stage,$(FLOW_DIR)/common/finish.tcl,6_final)
$(PART)/6_final.def $(PART)/6_final.gds $(PART)/6_final.v: $(PART)/6_final.odb

# Abstract for the top: one session for each corner
$(PART)/abstract.stamp: $(PART)/6_final.stamp FORCE
	$(call update_stamp,$< $(PART_COMMON) $(FLOW_DIR)/common/abstract.tcl,$(FLOW_SETTINGS))
$(PART)/dedisp_part_%.lib: $(PART)/abstract.stamp | $(PART)/6_final.odb
	$(call stage,$(FLOW_DIR)/common/abstract.tcl,abstract_$*,CORNERS=$* ABSTRACT_LEF=$(if $(filter slow,$*),1))
$(PART)/dedisp_part.lef: $(PART)/dedisp_part_slow.lib

# Final timing at each grade as sign-off times it, for the comparison with sign-off
$(PART)/grade_timing.stamp: $(PART)/6_final.stamp FORCE
	$(call update_stamp,$< $(PART_COMMON) $(FLOW_DIR)/common/grade_timing.tcl,$(FLOW_SETTINGS))
$(PART)/reports/6_final_timing_%_scenes.txt: $(PART)/grade_timing.stamp | $(PART)/6_final.odb
	$(call stage,$(FLOW_DIR)/common/grade_timing.tcl,6_final_timing_$*,SPEED_GRADE=$*)

# Picture from the DEF that a stage wrote, and the floorplan check of the placed DEF
$(PART)/%.png: $(PART)/%.def $(FLOW_DIR)/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ TECH_LEF=$(TECH_LEF) \
	  LEF_FILES="$(SC_LEF) $(PART_SRAM_LEFS)" openroad -no_init -exit $(FLOW_DIR)/common/picture.tcl > $@.log 2>&1

part-check: $(PART)/3_place.odb
	python3 $(REPO_DIR)/scripts/check_floorplan.py part $(PART)

.PHONY: part-floorplan part-place part-spares part-cts part-route part-final part-abstract part-check
part-floorplan: $(PART)/2_floorplan.odb
part-place: $(PART)/3_place.odb
part-spares: $(PART)/3_spares.odb
part-cts: $(PART)/4_cts.odb
part-route: $(PART)/5_route.odb
part-final: $(PART)/6_final.odb
part-abstract: $(PART)/dedisp_part.lef $(PART)/dedisp_part_slow.lib $(PART)/dedisp_part_typ.lib $(PART)/dedisp_part_fast.lib

include $(FLOW_DIR)/tile.mk
include $(FLOW_DIR)/handoff.mk
include $(FLOW_DIR)/records.mk
include $(FLOW_DIR)/power.mk
