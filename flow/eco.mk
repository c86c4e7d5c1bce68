# ---------------------------------------------------------------------------
# ECO 2 of release 2.1: STATUS bit 2 write-one-to-clear, in the metal layers of the base's
# routed top
#
# The base's RTL, bench, model and interface document stay as they are. The patches in eco/
# are applied to copies under ECO_SRC, and every later step reads those copies.

ECO ?= $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard $(REPO_DIR)/eco/*.patch)
ECO_COPIED := rtl tb model doc

$(ECO_SRC)/copy.stamp: FORCE
	$(call update_stamp,$(ECO_PATCHES) $(REPO_DIR)/design.json $(REPO_DIR)/designs/dedisp_tile_150mhz.json \
	  $(REPO_DIR)/scripts/eco_design.py $(shell cd $(REPO_DIR) && find $(ECO_COPIED) -type f | sort),copy)

# One copy for all: each patch names the files it changes, from the project's root.
$(ECO_SRC)/design.json: $(ECO_SRC)/copy.stamp
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cd $(REPO_DIR) && cp -r $(ECO_COPIED) $(abspath $(ECO_SRC))/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) $(REPO_DIR)/scripts/eco_design.py $(REPO_DIR)/designs/dedisp_tile_150mhz.json $(ECO_SRC) \
	  > $(ECO_SRC)/design_150mhz.json
	$(PYTHON) $(REPO_DIR)/scripts/eco_design.py $(REPO_DIR)/design.json $(ECO_SRC) > $@
$(ECO_SRC)/design_150mhz.json: $(ECO_SRC)/design.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# The patch: the changed registers' cones, from the new synthesis into the base's routed top.
# BASE_TILE stays the base's folder when a sub-make points TILE at the ECO's layout to write
# its hand-off views, and the ECO's own layout rules are then left out.
BASE_TILE := $(BUILD)/tile
ECO_LAYOUT := $(ECO)/layout
ECO_PATCH := $(ECO)/patch
ECO_ANCHOR := u_sequencer.credit_error
ECO_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(TABLE_SRAM).lef $(PART)/dedisp_part.lef $(PART_SRAM_LEFS)

# Word transfers to every register address and two table words, in the address phase and in the
# data phase, in a quarter of the patterns: random patterns alone almost never meet one address.
# Reads and writes stay random.
ECO_REGISTER_ADDRESSES := 0x2000|0x2004|0x2008|0x200c|0x2010|0x2014|0x2018|0x201c|0x0000|0x0804|0x2020
ECO_DIRECTED := ahb_addr=$(ECO_REGISTER_ADDRESSES) ahb_size=2 ahb_sel=1 ahb_trans=2|3 ahb_ready=1 \
  u_ahb.phase_address=0x800|0x801|0x802|0x803|0x804|0x805|0x806|0x807|0x000|0x201

ECO_PATCH_INPUTS = --routed $(BASE_TILE)/6_final.v --def $(BASE_TILE)/6_final.def --synth $(ECO)/synth.v \
  --liberty $(firstword $(SLOW_LIB_FILES)) --lef $(ECO_MACRO_LEFS) --anchor '$(ECO_ANCHOR)' \
  --directed $(foreach item,$(ECO_DIRECTED),'$(item)')

$(ECO_PATCH)/edits.tcl: $(ECO)/synth.v $(BASE_TILE)/6_final.v $(BASE_TILE)/6_final.def $(REPO_DIR)/scripts/eco_patch.py
	mkdir -p $(@D)
	$(PYTHON) $(REPO_DIR)/scripts/eco_patch.py $(ECO_PATCH_INPUTS) --tcl $@ --summary $(@D)/summary.json \
	  > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; rm -f $@; exit 1; }
	cat $(@D)/patch.log

# The patch left without the STATUS bit's cone must fail its own comparison, on that register.
ECO_LEFT_OUT := u_sequencer.credit_error

eco-patch-refuses: $(ECO)/synth.v $(BASE_TILE)/6_final.v $(BASE_TILE)/6_final.def
	mkdir -p $(ECO)/refuses
	! $(PYTHON) $(REPO_DIR)/scripts/eco_patch.py $(ECO_PATCH_INPUTS) --leave '$(ECO_LEFT_OUT)' \
	  --tcl $(ECO)/refuses/edits.tcl --summary $(ECO)/refuses/summary.json > $(ECO)/refuses/patch.log 2>&1
	grep -F "differs from the new one at" $(ECO)/refuses/patch.log
	grep -F "'register $(ECO_LEFT_OUT)'" $(ECO)/refuses/patch.log

ifneq ($(abspath $(TILE)),$(abspath $(ECO_LAYOUT)))
$(ECO_LAYOUT)/%: level_env = env DESIGN_NAME=dedisp_tile RESULTS_DIR=$(abspath $(ECO_LAYOUT)) \
  ECO_START=$(abspath $(BASE_TILE)/6_final.odb) ECO_EDITS=$(abspath $(ECO_PATCH)/edits.tcl) \
  SDC_FILE=$(abspath $(TILE_SDC)) SDC_MODES="$(TILE_SDC_MODES)" \
  ADDITIONAL_LEFS="$(TILE_LEFS)" ADDITIONAL_GDS="$(TILE_GDS)" \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(call TILE_LIBS,slow_1p08V_125C,slow)" \
  TYP_LIB_FILES="$(TYP_LIB_FILES) $(call TILE_LIBS,typ_1p20V_25C,typ)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(call TILE_LIBS,fast_1p32V_m55C,fast)"

$(ECO_LAYOUT)/6_final.stamp: $(BASE_TILE)/6_final.stamp $(ECO_PATCH)/edits.tcl FORCE
	$(call update_stamp,$(BASE_TILE)/6_final.stamp $(ECO_PATCH)/edits.tcl $(TILE_COMMON) $(FLOW_DIR)/eco/eco2.tcl \
	  $(FLOW_DIR)/common/merge_gds.py,$(TILE_SETTINGS))
$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_final.stamp
	$(call stage,$(FLOW_DIR)/eco/eco2.tcl,eco2)
$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef: $(ECO_LAYOUT)/6_final.odb

# Final timing at each grade, as for the base
$(ECO_LAYOUT)/reports/6_final_timing_%_scenes.txt: $(ECO_LAYOUT)/6_final.stamp | $(ECO_LAYOUT)/6_final.odb
	$(call stage,$(FLOW_DIR)/common/grade_timing.tcl,6_final_timing_$*,SPEED_GRADE=$*)
endif

.PHONY: eco-patch eco-patch-refuses eco-layout
eco-patch: $(ECO_PATCH)/edits.tcl
eco-layout: $(ECO_LAYOUT)/6_final.odb

# Layers that differ between the base's and the ECO's GDS: metal and vias alone
.PHONY: check-mask-changes
check-mask-changes: $(ECO_LAYOUT)/6_final.gds
	$(MAKE) mask-changes BASE_GDS=$(BASE_TILE)/6_final.gds ECO_GDS=$(ECO_LAYOUT)/6_final.gds TOP=dedisp_tile

# Picture of the ECO's spares over the base's layout
ifneq ($(abspath $(TILE)),$(abspath $(ECO_LAYOUT)))
$(ECO)/eco2.png: $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/reports/eco2_summary.txt $(FLOW_DIR)/eco/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(FLOW_DIR)/eco/picture.py $(ECO_LAYOUT)/6_final.gds \
	  $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/reports/eco2_summary.txt $@ 500

.PHONY: eco-picture
eco-picture: $(ECO)/eco2.png
endif
