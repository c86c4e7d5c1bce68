# ---------------------------------------------------------------------------
# Top level dedisp_tile, over four dedisp_part partitions
#
# Included by flow.mk after the partition's rules, whose PART folder holds
# the abstract. TILE_PART_VIEWS points elsewhere to try the floorplan on
# other views of the partition.

TILE ?= $(BUILD)/tile
TILE_NETLIST ?= $(TILE)/synth.v
TILE_SDC ?= $(REPO_DIR)/constraints/dedisp_tile.func.sdc
TILE_SDC_MODES := func $(TILE_SDC) shift $(REPO_DIR)/constraints/dedisp_tile.shift.sdc
TILE_PART_VIEWS ?= $(PART)
TABLE_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist

# Settings of the top's own
# The top's hold margin covers the paths from ports straight into the partitions, on which the
# partitions' timing views and the flat layout can differ by a few tens of picoseconds.
TILE_CTS_BUF_LIST := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
TILE_HOLD_SLACK_MARGIN := 0.05
# The top holds the control logic that late changes reach, so it gets twice the partition's spares.
TILE_SPARE_CELLS_PER_GROUP := 300
TILE_SPARE_MAX_DISTANCE := 400

# Signal wires keep this far inside the outline, pin stubs aside, so that chip-level wires along the
# edges have room (Wexford-DEDISP integration notes, Placement and pins).
OUTLINE_BAND := 5
# The partitions' clock links may start at the clk port, ahead of every tree net
TILE_MACRO_PORT_TAPS := 1

# pins of the release that the tile replaces, which the drop-in check also reads, and the east edge
# of that release's partition stack, which south pins east of the stack keep their distance from
RELEASE_PINS := $(REPO_DIR)/tests/reference/dedisp_tile_1.2.1_pins.txt
RELEASE_STACK_EAST := 1817.76

# table SRAMs in one column against the east edge, or in two
TILE_TABLE_COLUMNS := 1

TILE_LEFS := $(PLATFORM_DIR)/lef/$(TABLE_SRAM).lef $(TILE_PART_VIEWS)/dedisp_part.lef
TILE_GDS := $(SRAM)/gds/$(TABLE_SRAM).gds $(PART)/6_final.gds
TILE_LIBS = $(SRAM)/lib/$(TABLE_SRAM)_$(1).lib $(TILE_PART_VIEWS)/dedisp_part_$(2).lib

$(TILE)/%: level_env = env DESIGN_NAME=dedisp_tile RESULTS_DIR=$(abspath $(TILE)) \
  SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) SDC_FILE=$(abspath $(TILE_SDC)) SDC_MODES="$(TILE_SDC_MODES)" CTS_BUF_LIST="$(TILE_CTS_BUF_LIST)" HOLD_SLACK_MARGIN=$(TILE_HOLD_SLACK_MARGIN) SPARE_CELLS_PER_GROUP=$(TILE_SPARE_CELLS_PER_GROUP) SPARE_MAX_DISTANCE=$(TILE_SPARE_MAX_DISTANCE) OUTLINE_BAND=$(OUTLINE_BAND) RELEASE_PINS=$(RELEASE_PINS) RELEASE_STACK_EAST=$(RELEASE_STACK_EAST) TABLE_COLUMNS=$(TILE_TABLE_COLUMNS) MACRO_PORT_TAPS=$(TILE_MACRO_PORT_TAPS) \
  ADDITIONAL_LEFS="$(TILE_LEFS)" ADDITIONAL_GDS="$(TILE_GDS)" \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(call TILE_LIBS,slow_1p08V_125C,slow)" \
  TYP_LIB_FILES="$(TYP_LIB_FILES) $(call TILE_LIBS,typ_1p20V_25C,typ)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(call TILE_LIBS,fast_1p32V_m55C,fast)"

TILE_COMMON := $(FLOW_DIR)/common/read_platform.tcl $(FLOW_DIR)/common/cut_resistance.tcl $(FLOW_DIR)/common/extract.tcl $(PNR_HOOKS) $(filter %.sdc,$(TILE_SDC_MODES)) \
  $(REPO_DIR)/constraints/dedisp_tile.common.sdc $(REPO_DIR)/constraints/speed_grade.sdc \
  $(REPO_DIR)/constraints/port_reference.sdc
TILE_SETTINGS := $(FLOW_SETTINGS) $(RELEASE_STACK_EAST) $(TILE_TABLE_COLUMNS) $(TILE_MACRO_PORT_TAPS) $(TILE_CTS_BUF_LIST) $(TILE_HOLD_SLACK_MARGIN) $(TILE_SPARE_CELLS_PER_GROUP) $(TILE_SPARE_MAX_DISTANCE) $(OUTLINE_BAND)
TILE_VIEWS := $(TILE_PART_VIEWS)/dedisp_part.lef $(TILE_PART_VIEWS)/dedisp_part_slow.lib \
  $(TILE_PART_VIEWS)/dedisp_part_fast.lib

$(TILE)/2_floorplan.stamp: $(TILE_NETLIST) $(TILE_VIEWS) FORCE
	$(call update_stamp,$(TILE_COMMON) $(TILE_NETLIST) $(TILE_VIEWS) $(FLOW_DIR)/tile/floorplan.tcl \
	  $(FLOW_DIR)/tile/pins.tcl $(RELEASE_PINS) $(FLOW_DIR)/tile/pdn.tcl $(FLOW_DIR)/tile/outline_band.tcl $(FLOW_DIR)/common/scan_swap.tcl,$(TILE_SETTINGS))
$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp
	$(call stage,$(FLOW_DIR)/tile/floorplan.tcl,2_floorplan)
$(TILE)/2_floorplan.def: $(TILE)/2_floorplan.odb

$(TILE)/3_place.stamp: $(TILE)/2_floorplan.stamp FORCE
	$(call update_stamp,$< $(TILE_COMMON) $(FLOW_DIR)/tile/place.tcl $(FLOW_DIR)/tile/reset_tree.tcl $(FLOW_DIR)/tile/place_checks.tcl \
	  $(FLOW_DIR)/tile/report.tcl $(FLOW_DIR)/common/scan_stitch.tcl,$(TILE_SETTINGS))
$(TILE)/3_place.odb: $(TILE)/3_place.stamp | $(TILE)/2_floorplan.odb
	$(call stage,$(FLOW_DIR)/tile/place.tcl,3_place)
$(TILE)/3_place.def: $(TILE)/3_place.odb

$(TILE)/3_spares.stamp: $(TILE)/3_place.stamp FORCE
	$(call update_stamp,$< $(TILE_COMMON) $(FLOW_DIR)/common/spares.tcl,$(TILE_SETTINGS))
$(TILE)/3_spares.odb: $(TILE)/3_spares.stamp | $(TILE)/3_place.odb
	$(call stage,$(FLOW_DIR)/common/spares.tcl,3_spares)
$(TILE)/3_spares.def: $(TILE)/3_spares.odb

$(TILE)/4_cts.stamp: $(TILE)/3_spares.stamp FORCE
	$(call update_stamp,$< $(TILE_COMMON) $(FLOW_DIR)/common/cts.tcl $(FLOW_DIR)/common/macro_clock.tcl \
	  $(FLOW_DIR)/common/sram_clock.tcl $(FLOW_DIR)/tile/cts.tcl \
	  $(FLOW_DIR)/tile/report.tcl $(FLOW_DIR)/tile/clock_balance.tcl $(FLOW_DIR)/tile/place_checks.tcl,$(TILE_SETTINGS))
$(TILE)/4_cts.odb: $(TILE)/4_cts.stamp | $(TILE)/3_spares.odb
	$(call stage,$(FLOW_DIR)/tile/cts.tcl,4_cts)
$(TILE)/4_cts.def: $(TILE)/4_cts.odb

$(TILE)/5_1_grt.stamp: $(TILE)/4_cts.stamp FORCE
	$(call update_stamp,$< $(TILE_COMMON) $(FLOW_DIR)/tile/global_route.tcl $(FLOW_DIR)/tile/report.tcl,$(TILE_SETTINGS))
$(TILE)/5_1_grt.odb: $(TILE)/5_1_grt.stamp | $(TILE)/4_cts.odb
	$(call stage,$(FLOW_DIR)/tile/global_route.tcl,5_1_grt)

$(TILE)/5_route.stamp: $(TILE)/5_1_grt.stamp FORCE
	$(call update_stamp,$< $(TILE_COMMON) $(FLOW_DIR)/tile/route.tcl $(FLOW_DIR)/tile/report.tcl,$(TILE_SETTINGS))
$(TILE)/5_route.odb: $(TILE)/5_route.stamp | $(TILE)/5_1_grt.odb
	$(call stage,$(FLOW_DIR)/tile/route.tcl,5_route)
$(TILE)/5_route.def $(TILE)/5_route.spef: $(TILE)/5_route.odb

$(TILE)/5_eco.stamp: $(TILE)/5_route.stamp FORCE
	$(call update_stamp,$< $(TILE_COMMON) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/macro_clock.tcl \
	  $(FLOW_DIR)/tile/eco.tcl,$(TILE_SETTINGS))
$(TILE)/5_eco.odb: $(TILE)/5_eco.stamp | $(TILE)/5_route.odb
	$(call stage,$(FLOW_DIR)/tile/eco.tcl,5_eco)

# The merged GDS takes in the partition's own, so a new partition layout finishes the top again.
$(TILE)/6_final.stamp: $(TILE)/5_eco.stamp $(PART)/6_final.stamp FORCE
	$(call update_stamp,$(TILE)/5_eco.stamp $(PART)/6_final.stamp $(TILE_COMMON) $(FLOW_DIR)/common/finish.tcl \
	  $(FLOW_DIR)/common/sram_clock.tcl $(FLOW_DIR)/common/merge_gds.py $(FLOW_DIR)/tile/finish.tcl $(FLOW_DIR)/tile/report.tcl \
	  $(FLOW_DIR)/tile/clock_balance.tcl $(FLOW_DIR)/tile/place_checks.tcl,$(TILE_SETTINGS))
$(TILE)/6_final.odb: $(TILE)/6_final.stamp | $(TILE)/5_eco.odb
	$(call stage,$(FLOW_DIR)/tile/finish.tcl,6_final)
$(TILE)/6_final.def $(TILE)/6_final.gds $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb

# Final timing at each grade as sign-off times it, for the comparison with sign-off
$(TILE)/grade_timing.stamp: $(TILE)/6_final.stamp FORCE
	$(call update_stamp,$< $(TILE_COMMON) $(FLOW_DIR)/common/grade_timing.tcl,$(TILE_SETTINGS))
$(TILE)/reports/6_final_timing_%_scenes.txt: $(TILE)/grade_timing.stamp | $(TILE)/6_final.odb
	$(call stage,$(FLOW_DIR)/common/grade_timing.tcl,6_final_timing_$*,SPEED_GRADE=$*)

# Static drop of the top's grid, fed at the chip's bumps
$(TILE)/ir.done: $(TILE)/3_place.odb $(FLOW_DIR)/tile/ir.tcl
	$(call stage,$(FLOW_DIR)/tile/ir.tcl,ir)
	touch $@

# Picture, from the DEF that a stage wrote
$(TILE)/%.png: $(TILE)/%.def $(FLOW_DIR)/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(abspath $@) TECH_LEF=$(TECH_LEF) \
	  LEF_FILES="$(SC_LEF) $(TILE_LEFS)" openroad -no_init -no_splash -exit $(FLOW_DIR)/tile/picture.tcl > $@.log 2>&1

.PHONY: tile-floorplan tile-place tile-spares tile-cts tile-global-route tile-route tile-eco tile-final tile-ir tile-pictures
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-spares: $(TILE)/3_spares.odb
tile-cts: $(TILE)/4_cts.odb
tile-global-route: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_route.odb
tile-eco: $(TILE)/5_eco.odb
tile-final: $(TILE)/6_final.odb
tile-ir: $(TILE)/ir.done
tile-pictures: $(TILE)/2_floorplan.png $(TILE)/3_place.png $(TILE)/6_final.png
