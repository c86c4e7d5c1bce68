# ---------------------------------------------------------------------------
# Hand-off views of dedisp_tile for chip integration
#
# Included by flow.mk after both levels' rules. Every rule reads the routed
# databases that exist and never runs a layout stage, and its stamp holds the
# hash of those databases, so that a new layout makes the views again.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

$(HANDOFF)/% $(HANDOFF_WORK)/% handoff-refusals: NUM_CORES = $(HANDOFF_THREADS)

handoff_tile_env = env DESIGN_NAME=dedisp_tile RESULTS_DIR=$(abspath $(TILE)) HANDOFF_DIR=$(abspath $(HANDOFF)) \
  SDC_FILE=$(REPO_DIR)/constraints/dedisp_tile.func.sdc \
  ADDITIONAL_LEFS="$(TILE_LEFS)" \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(call TILE_LIBS,slow_1p08V_125C,slow)" \
  TYP_LIB_FILES="$(TYP_LIB_FILES) $(call TILE_LIBS,typ_1p20V_25C,typ)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(call TILE_LIBS,fast_1p32V_m55C,fast)"

handoff_part_env = env DESIGN_NAME=dedisp_part RESULTS_DIR=$(abspath $(PART)) HANDOFF_DIR=$(abspath $(HANDOFF)) \
  SDC_FILE=$(REPO_DIR)/constraints/dedisp_part.func.sdc \
  ADDITIONAL_LEFS="$(PART_SRAM_LEFS)" \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(call PART_LIBS,slow_1p08V_125C)" \
  TYP_LIB_FILES="$(TYP_LIB_FILES) $(call PART_LIBS,typ_1p20V_25C)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(call PART_LIBS,fast_1p32V_m55C)"

# $(call handoff_session,ENVIRONMENT,SCRIPT,LOG)
define handoff_session
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	cd $(REPO_DIR) && $(1) $(call run_pnr,$(2),$(abspath $(HANDOFF_WORK))/logs/$(3).log) \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(3).log; exit 1; }
endef

# $(call handoff_stamp,FILES,WORDS): the flow's stamp, refused while a database is missing
define handoff_stamp
	@for file in $(1); do test -s $$file || { echo "handoff: no $$file; route the level first"; exit 1; }; done
	$(call update_stamp,$(1),$(2))
endef

TILE_DATABASE := $(TILE)/6_final.odb $(TILE)/6_final.spef
PART_DATABASE := $(PART)/6_final.odb $(PART)/6_final.spef
PART_VIEW_FILES := $(PART)/dedisp_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(PART)/dedisp_part_$(corner).lib)

$(HANDOFF_WORK)/tile.stamp: FORCE
	$(call handoff_stamp,$(TILE_DATABASE) $(PART_VIEW_FILES) $(FLOW_DIR)/common/read_platform.tcl \
	  $(FLOW_DIR)/tile/abstract.tcl $(FLOW_DIR)/handoff/sdc.tcl $(wildcard $(REPO_DIR)/constraints/dedisp_tile.*.sdc),$(FLOW_SETTINGS))
$(HANDOFF_WORK)/part.stamp: FORCE
	$(call handoff_stamp,$(PART_DATABASE) $(FLOW_DIR)/common/read_platform.tcl $(FLOW_DIR)/handoff/sdc.tcl \
	  $(wildcard $(REPO_DIR)/constraints/dedisp_part.*.sdc),$(FLOW_SETTINGS))

# Parasitics of each level at each corner, from the nominal extraction with the corner's capacitance
HANDOFF_TILE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dedisp_tile_$(corner).spef)
HANDOFF_PART_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dedisp_part_$(corner).spef)

$(HANDOFF_WORK)/tile_spef.stamp: FORCE
	$(call handoff_stamp,$(TILE)/6_final.spef $(REPO_DIR)/scripts/handoff_spef.py,$(RC_CORNER_SCALE))
$(HANDOFF_WORK)/part_spef.stamp: FORCE
	$(call handoff_stamp,$(PART)/6_final.spef $(REPO_DIR)/scripts/handoff_spef.py,$(RC_CORNER_SCALE))

$(HANDOFF)/dedisp_tile_%.spef: $(HANDOFF_WORK)/tile_spef.stamp
	@mkdir -p $(HANDOFF)
	$(PYTHON) $(REPO_DIR)/scripts/handoff_spef.py --corner $* --scales "$(RC_CORNER_SCALE)" $(TILE)/6_final.spef $@
$(HANDOFF)/dedisp_part_%.spef: $(HANDOFF_WORK)/part_spef.stamp
	@mkdir -p $(HANDOFF)
	$(PYTHON) $(REPO_DIR)/scripts/handoff_spef.py --corner $* --scales "$(RC_CORNER_SCALE)" $(PART)/6_final.spef $@

# The tile's abstract: one session for each corner, the LEF from the slow one
$(HANDOFF)/dedisp_tile_%.lib: $(HANDOFF_WORK)/tile.stamp
	$(call handoff_session,$(handoff_tile_env) CORNERS=$* ABSTRACT_LEF=$(if $(filter slow,$*),1),$(FLOW_DIR)/tile/abstract.tcl,abstract_$*)
$(HANDOFF)/dedisp_tile.lef: $(HANDOFF)/dedisp_tile_slow.lib

# Pins by side, the power straps and the outline, checked against the floorplan's sides
HANDOFF_PIN_SIDES := --side west 'ch_.*' --side east 'so_.*' --side south '.*'

$(HANDOFF)/dedisp_tile_pins.rst: $(HANDOFF)/dedisp_tile.lef $(REPO_DIR)/scripts/handoff_lef.py
	$(PYTHON) $(REPO_DIR)/scripts/handoff_lef.py $< $(HANDOFF_PIN_SIDES) --supply-layer TopMetal2 --table $@

# Stand-alone SDC for each level, mode and corner, with the slacks that the committed SDC gives
# in the same session on the corner's parasitics. Names: dedisp_LEVEL.MODE.CORNER.sdc.
HANDOFF_SDC := $(foreach level,tile part,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/dedisp_$(level).$(mode).$(corner).sdc)))

handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))

$(HANDOFF)/dedisp_tile.%.sdc: $(HANDOFF_WORK)/tile.stamp $(HANDOFF_TILE_SPEF)
	@mkdir -p $(HANDOFF_WORK)/sdc
	$(call handoff_session,$(handoff_tile_env) MODE=$(call handoff_mode,$*) CORNERS=$(call handoff_corner,$*) \
	  SDC_IN=constraints/dedisp_tile.$(call handoff_mode,$*).sdc SDC_OUT=$(abspath $@) \
	  SLACKS=$(abspath $(HANDOFF_WORK))/sdc/dedisp_tile.$*.committed.txt,$(FLOW_DIR)/handoff/sdc.tcl,sdc_tile_$*)

$(HANDOFF)/dedisp_part.%.sdc: $(HANDOFF_WORK)/part.stamp $(HANDOFF_PART_SPEF)
	@mkdir -p $(HANDOFF_WORK)/sdc
	$(call handoff_session,$(handoff_part_env) MODE=$(call handoff_mode,$*) CORNERS=$(call handoff_corner,$*) \
	  SDC_IN=constraints/dedisp_part.$(call handoff_mode,$*).sdc SDC_OUT=$(abspath $@) \
	  SLACKS=$(abspath $(HANDOFF_WORK))/sdc/dedisp_part.$*.committed.txt,$(FLOW_DIR)/handoff/sdc.tcl,sdc_part_$*)

# The same database read again with the stand-alone SDC alone, in a session that never read the sign-off procedures
$(HANDOFF_WORK)/sdc/dedisp_tile.%.standalone.txt: $(HANDOFF)/dedisp_tile.%.sdc
	$(call handoff_session,$(handoff_tile_env) MODE=$(call handoff_mode,$*) CORNERS=$(call handoff_corner,$*) \
	  SDC_IN=$(abspath $<) SDC_OUT= SLACKS=$(abspath $@),$(FLOW_DIR)/handoff/sdc.tcl,sdc_check_tile_$*)

$(HANDOFF_WORK)/sdc/dedisp_part.%.standalone.txt: $(HANDOFF)/dedisp_part.%.sdc
	$(call handoff_session,$(handoff_part_env) MODE=$(call handoff_mode,$*) CORNERS=$(call handoff_corner,$*) \
	  SDC_IN=$(abspath $<) SDC_OUT= SLACKS=$(abspath $@),$(FLOW_DIR)/handoff/sdc.tcl,sdc_check_part_$*)

handoff_sdc_session = $(1):$(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_WORK)/sdc/%.committed.txt,$(1)):$(patsubst \
  $(HANDOFF)/%.sdc,$(HANDOFF_WORK)/sdc/%.standalone.txt,$(1))

$(HANDOFF_WORK)/sdc_compare.txt: $(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_WORK)/sdc/%.standalone.txt,$(HANDOFF_SDC)) \
  $(REPO_DIR)/scripts/handoff_sdc_compare.py
	$(PYTHON) $(REPO_DIR)/scripts/handoff_sdc_compare.py --report $@ \
	  $(foreach sdc,$(HANDOFF_SDC),$(call handoff_sdc_session,$(sdc))) || { mv $@ $@.failed; exit 1; }

# Layout views as they are, by content like the rest
HANDOFF_COPIES := $(TILE)/6_final.gds:dedisp_tile.gds $(TILE)/6_final.def:dedisp_tile.def $(TILE)/6_final.v:dedisp_tile.v \
  $(PART)/6_final.gds:dedisp_part.gds $(PART)/6_final.v:dedisp_part.v $(PART)/dedisp_part.lef:dedisp_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(PART)/dedisp_part_$(corner).lib:dedisp_part_$(corner).lib)

$(HANDOFF_WORK)/copies.stamp: FORCE
	$(call handoff_stamp,$(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair)))),)
$(HANDOFF_WORK)/copies.done: $(HANDOFF_WORK)/copies.stamp
	@mkdir -p $(HANDOFF)
	@for pair in $(HANDOFF_COPIES); do cp $${pair%%:*} $(HANDOFF)/$${pair##*:} || exit 1; done
	touch $@

# Clock insertion at the tile's clock ports, from its Liberty
$(HANDOFF)/dedisp_tile_clocks.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dedisp_tile_$(corner).lib) \
  $(REPO_DIR)/scripts/handoff_clocks.py
	$(PYTHON) $(REPO_DIR)/scripts/handoff_clocks.py --pins clk hclk --out $@ $(filter %.lib,$^)

# ---------------------------------------------------------------------------
# Load test, as a chip would read the tile: the abstract under a wrapper at each corner, and flat
# timing from the hand-off files alone in both modes at every corner

handoff_sc_lib = $(firstword $($(call handoff_upper,$(1))_LIB_FILES))
handoff_upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))
KIT_TECH_LEF := $(STDCELL)/lef/sg13g2_tech.lef
KIT_SC_LEF := $(STDCELL)/lef/sg13g2_stdcell.lef

# $(call macro_load,CORNER,TILE_LEF,REPORT)
macro_load = CORNER=$(1) WORK_DIR=$(abspath $(HANDOFF_WORK))/load THREADS=$(HANDOFF_THREADS) \
  TECH_LEF=$(KIT_TECH_LEF) SC_LEF=$(KIT_SC_LEF) TILE_LEF=$(2) SC_LIB=$(call handoff_sc_lib,$(1)) \
  TILE_LIB=$(HANDOFF)/dedisp_tile_$(1).lib REPORT=$(3) $(call run_pnr,$(FLOW_DIR)/handoff/macro_load.tcl,$(3:.txt=.log))

$(HANDOFF_WORK)/load/macro_%.txt: $(HANDOFF)/dedisp_tile_%.lib $(HANDOFF)/dedisp_tile.lef $(FLOW_DIR)/handoff/macro_load.tcl
	@mkdir -p $(@D)
	$(call macro_load,$*,$(HANDOFF)/dedisp_tile.lef,$@) || { tail -3 $(@:.txt=.log); exit 1; }

handoff_sram_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m55C))
handoff_flat_libs = $(call handoff_sc_lib,$(1)) $(foreach sram,$(SRAM_CELLS) $(TABLE_SRAM),\
  $(SRAM)/lib/$(sram)_$(call handoff_sram_corner,$(1)).lib)

# $(call handoff_flat,MODE,CORNER,FOLDER,REPORT)
handoff_flat = MODE=$(1) CORNER=$(2) HANDOFF_DIR=$(3) THREADS=$(HANDOFF_THREADS) \
  LIB_FILES="$(call handoff_flat_libs,$(2))" \
  LEF_FILES="$(KIT_TECH_LEF) $(KIT_SC_LEF) $(foreach sram,$(SRAM_CELLS) $(TABLE_SRAM),$(SRAM)/lef/$(sram).lef)" \
  REPORT=$(4) $(call run_pnr,$(FLOW_DIR)/handoff/flat.tcl,$(4:.txt=.log))

$(HANDOFF_WORK)/load/flat_%.txt: $(HANDOFF_WORK)/copies.done $(HANDOFF_SDC) $(HANDOFF_TILE_SPEF) $(HANDOFF_PART_SPEF) \
  $(FLOW_DIR)/handoff/flat.tcl
	@mkdir -p $(@D)
	$(call handoff_flat,$(call handoff_mode,$*),$(call handoff_corner,$*),$(abspath $(HANDOFF)),$@) \
	  || { tail -3 $(@:.txt=.log); exit 1; }

HANDOFF_LOAD := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/load/macro_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/load/flat_$(mode).$(corner).txt))

# Each check refuses its bad case first, so that a check that has stopped checking shows.
HANDOFF_CASES := $(REPO_DIR)/tests/cases

# Bad SPEF cases, made from the good views at each run: the tile's SPEF at the slow corner missing, cut
# halfway, cut after 1000 nets, or the partition's file in its place
HANDOFF_SPEF_CASES := $(HANDOFF_WORK)/refusals/spef
HANDOFF_SPEF_GOOD := dedisp_part.v dedisp_tile.v dedisp_part_slow.spef dedisp_tile.func.slow.sdc

# $(call spef_refusal,CASE,MESSAGE)
define spef_refusal
	! ( $(call handoff_flat,func,slow,$(abspath $(HANDOFF_SPEF_CASES))/$(1),$(abspath $(HANDOFF_SPEF_CASES))/$(1).txt) )
	grep -q 'HANDOFF FLAT FAIL: .*$(2)' $(HANDOFF_SPEF_CASES)/$(1).log
endef

handoff-refusals: $(HANDOFF)/dedisp_tile_slow.lib $(HANDOFF_WORK)/copies.done $(HANDOFF)/dedisp_tile.func.slow.sdc \
  $(HANDOFF)/dedisp_tile_slow.spef $(HANDOFF)/dedisp_part_slow.spef
	@mkdir -p $(HANDOFF_WORK)/refusals $(HANDOFF_WORK)/load
	! $(PYTHON) $(REPO_DIR)/scripts/handoff_lef.py $(HANDOFF_CASES)/handoff_bad_tile.lef $(HANDOFF_PIN_SIDES) \
	  --supply-layer TopMetal2 > $(HANDOFF_WORK)/refusals/lef.txt
	grep -q 'HANDOFF LEF FAIL' $(HANDOFF_WORK)/refusals/lef.txt
	! $(PYTHON) $(REPO_DIR)/scripts/handoff_sdc_compare.py --report $(HANDOFF_WORK)/refusals/sdc.txt \
	  $(HANDOFF_CASES)/handoff_bad.sdc:$(HANDOFF_CASES)/handoff_slacks_committed.txt:$(HANDOFF_CASES)/handoff_slacks_standalone.txt \
	  > /dev/null
	grep -q 'HANDOFF SDC FAIL' $(HANDOFF_WORK)/refusals/sdc.txt
	! ( $(call macro_load,slow,$(HANDOFF_CASES)/handoff_bad_tile.lef,$(abspath $(HANDOFF_WORK))/refusals/macro.txt) )
	grep -q 'MACRO LOAD FAIL' $(HANDOFF_WORK)/refusals/macro.log
	! ( $(call handoff_flat,func,slow,$(HANDOFF_CASES),$(abspath $(HANDOFF_WORK))/refusals/flat.txt) )
	grep -q 'HANDOFF FLAT FAIL' $(HANDOFF_WORK)/refusals/flat.log
	@rm -rf $(HANDOFF_SPEF_CASES)
	@for name in missing cut short foreign; do mkdir -p $(HANDOFF_SPEF_CASES)/$$name; \
	  for file in $(HANDOFF_SPEF_GOOD); do ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_SPEF_CASES)/$$name/$$file; done; done
	head -c $$(( $$(stat -c %s $(HANDOFF)/dedisp_tile_slow.spef) / 2 )) $(HANDOFF)/dedisp_tile_slow.spef \
	  > $(HANDOFF_SPEF_CASES)/cut/dedisp_tile_slow.spef
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(HANDOFF)/dedisp_tile_slow.spef \
	  > $(HANDOFF_SPEF_CASES)/short/dedisp_tile_slow.spef
	ln -s $(abspath $(HANDOFF))/dedisp_part_slow.spef $(HANDOFF_SPEF_CASES)/foreign/dedisp_tile_slow.spef
	$(call spef_refusal,missing,missing file .*dedisp_tile_slow.spef)
	$(call spef_refusal,cut,dedisp_tile_slow.spef not read)
	$(call spef_refusal,short,loaded drivers lack parasitics)
	$(call spef_refusal,foreign,dedisp_tile_slow.spef: [0-9]* warnings)
	@echo "HANDOFF REFUSALS PASS: the LEF, SDC, macro and flat checks each refuse their bad case, the flat" \
	  "check a tile SPEF that is missing, cut, short of nets or the partition's"

handoff-check: handoff-refusals $(HANDOFF_WORK)/sdc_compare.txt $(HANDOFF_LOAD)
	$(PYTHON) $(REPO_DIR)/scripts/handoff_lef.py $(HANDOFF)/dedisp_tile.lef $(HANDOFF_PIN_SIDES) \
	  --supply-layer TopMetal2 --doc $(REPO_DIR)/doc/integration.rst > $(HANDOFF_WORK)/lef_doc.txt \
	  || { tail -3 $(HANDOFF_WORK)/lef_doc.txt; exit 1; }
	@cat $(HANDOFF_LOAD) > $(HANDOFF_WORK)/load.txt
	@grep -h -e '^MACRO LOAD' -e '^HANDOFF FLAT' -e '^HANDOFF SDC' $(HANDOFF_LOAD) $(HANDOFF_WORK)/sdc_compare.txt
	@if git -C $(REPO_DIR) rev-parse -q --verify HEAD > /dev/null 2>&1; then \
	  tree=$$(git -C $(REPO_DIR) rev-parse --short HEAD); \
	  git -C $(REPO_DIR) diff --quiet HEAD -- constraints flow scripts || tree="$$tree with local changes"; \
	else tree="a copy outside git"; fi; \
	echo "HANDOFF CHECK PASS: $$tree, tile database $$(sha256sum $(TILE)/6_final.odb | cut -c1-12)," \
	  "partition database $$(sha256sum $(PART)/6_final.odb | cut -c1-12)"

.PHONY: handoff-views handoff-sdc handoff-refusals handoff-check
handoff-views: $(HANDOFF_WORK)/copies.done $(HANDOFF)/dedisp_tile.lef $(HANDOFF_TILE_SPEF) $(HANDOFF_PART_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dedisp_tile_$(corner).lib) $(HANDOFF)/dedisp_tile_pins.rst \
  $(HANDOFF)/dedisp_tile_clocks.txt
handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_WORK)/sdc_compare.txt
