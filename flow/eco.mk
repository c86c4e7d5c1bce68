# ---------------------------------------------------------------------------
# ECO 1 of release 1.2: the search engine's credit check, on the routed top of
# release 1.1
#
# The released RTL, bench and model stay as they are. The patches in eco/ are
# applied to copies under ECO_SRC, and every later step reads those copies.

ECO ?= $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard $(REPO_DIR)/eco/*.patch)
ECO_COPIED := rtl tb model

$(ECO_SRC)/copy.stamp: FORCE
	$(call update_stamp,$(ECO_PATCHES) $(REPO_DIR)/design.json $(REPO_DIR)/scripts/eco_design.py \
	  $(shell cd $(REPO_DIR) && find $(ECO_COPIED) -type f | sort),copy)

# One copy for all: each patch names the files it changes, from the project's root.
$(ECO_SRC)/design.json: $(ECO_SRC)/copy.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cd $(REPO_DIR) && cp -r $(ECO_COPIED) $(abspath $(ECO_SRC))/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) $(REPO_DIR)/scripts/eco_design.py $(REPO_DIR)/design.json $(ECO_SRC) > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# The patch: the changed registers' cones, from the new synthesis into release 1.1's routed top.
# RELEASE_TILE stays the release's folder when a sub-make points TILE at the ECO's layout to
# write its hand-off views, and the ECO's own layout rules are then left out.
RELEASE_TILE := $(BUILD)/tile
ECO_LAYOUT := $(ECO)/layout
ECO_PATCH := $(ECO)/patch
ECO_ANCHOR := u_sequencer.credits[0]
SIGNOFF_LIB_DIR := $(PLATFORM_DIR)/lib
ECO_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(TABLE_SRAM).lef $(PART)/dedisp_part.lef $(PART_SRAM_LEFS)

ECO_PATCH_INPUTS = --routed $(RELEASE_TILE)/6_final.v --def $(RELEASE_TILE)/6_final.def --synth $(ECO)/synth.v \
  --liberty $(SIGNOFF_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --lef $(ECO_MACRO_LEFS) --anchor '$(ECO_ANCHOR)'

$(ECO_PATCH)/edits.tcl: $(ECO)/synth.v $(RELEASE_TILE)/6_final.v $(RELEASE_TILE)/6_final.def $(REPO_DIR)/scripts/eco_patch.py \
  $(REPO_DIR)/scripts/scan_shift.py
	mkdir -p $(@D)
	$(PYTHON) $(REPO_DIR)/scripts/eco_patch.py $(ECO_PATCH_INPUTS) --tcl $@ --summary $(@D)/summary.json \
	  > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; rm -f $@; exit 1; }
	cat $(@D)/patch.log

# The patch left without the STATUS bit's cone must fail its own comparison, on that register.
eco-patch-refuses: $(ECO)/synth.v $(RELEASE_TILE)/6_final.v $(RELEASE_TILE)/6_final.def
	mkdir -p $(ECO)/refuses
	! $(PYTHON) $(REPO_DIR)/scripts/eco_patch.py $(ECO_PATCH_INPUTS) --leave 'u_command.response[2]' \
	  --tcl $(ECO)/refuses/edits.tcl --summary $(ECO)/refuses/summary.json > $(ECO)/refuses/patch.log 2>&1
	grep -F "differs from the new one at 1 points: ['register u_command.response[2]']" $(ECO)/refuses/patch.log

# The layout stage times with sign-off's Liberty and extraction rules.
ECO_LIBS = $(SIGNOFF_LIB_DIR)/sg13g2_stdcell_$(1).lib $(SIGNOFF_LIB_DIR)/$(TABLE_SRAM)_$(2).lib $(PART)/dedisp_part_$(3).lib
ECO_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Repair aims at release 1.1's worst setup slack (signoff-tile-7, 1.022 ns) less the 0.05 ns
# that the ECO may lose.
ECO_SETUP_SLACK := 0.98

ifneq ($(abspath $(TILE)),$(abspath $(ECO_LAYOUT)))
$(ECO_LAYOUT)/%: level_env = env DESIGN_NAME=dedisp_tile RESULTS_DIR=$(abspath $(ECO_LAYOUT)) \
  ECO_START=$(abspath $(RELEASE_TILE)/6_final.odb) ECO_EDITS=$(abspath $(ECO_PATCH)/edits.tcl) ECO_SETUP_SLACK=$(ECO_SETUP_SLACK) \
  SDC_FILE=$(abspath $(TILE_SDC)) SDC_MODES="$(TILE_SDC_MODES)" RCX_RULES=$(ECO_RCX_RULES) \
  ADDITIONAL_LEFS="$(TILE_LEFS)" ADDITIONAL_GDS="$(TILE_GDS)" \
  SLOW_LIB_FILES="$(call ECO_LIBS,slow_1p08V_125C,slow_1p08V_125C,slow)" \
  TYP_LIB_FILES="$(call ECO_LIBS,typ_1p20V_25C,typ_1p20V_25C,typ)" \
  FAST_LIB_FILES="$(call ECO_LIBS,fast_1p32V_m40C,fast_1p32V_m55C,fast)"

$(ECO_LAYOUT)/6_final.stamp: $(RELEASE_TILE)/6_final.stamp $(ECO_PATCH)/edits.tcl FORCE
	$(call update_stamp,$(RELEASE_TILE)/6_final.stamp $(ECO_PATCH)/edits.tcl $(TILE_COMMON) $(FLOW_DIR)/eco/eco1.tcl \
	  $(FLOW_DIR)/common/merge_gds.py,$(TILE_SETTINGS) $(ECO_RCX_RULES) $(ECO_SETUP_SLACK))
$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_final.stamp
	$(call stage,$(FLOW_DIR)/eco/eco1.tcl,eco1)
$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef: $(ECO_LAYOUT)/6_final.odb
endif

.PHONY: eco-patch eco-patch-refuses eco-layout
eco-patch: $(ECO_PATCH)/edits.tcl
eco-layout: $(ECO_LAYOUT)/6_final.odb

# Picture of the ECO's corner of the top, with the added cells in red
ifneq ($(abspath $(TILE)),$(abspath $(ECO_LAYOUT)))
$(ECO)/eco1.png: $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.def $(ECO_PATCH)/summary.json $(FLOW_DIR)/eco/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(FLOW_DIR)/eco/picture.py $(ECO_LAYOUT)/6_final.gds \
	  $(ECO_LAYOUT)/6_final.def $(ECO_PATCH)/summary.json $@ 500

.PHONY: eco-picture
eco-picture: $(ECO)/eco1.png
endif
