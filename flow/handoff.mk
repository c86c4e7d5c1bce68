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
HANDOFF_GRADES := 127.5mhz 150mhz

# The 127.5 MHz grade keeps release 1.2.1's names, and the 150 MHz grade's files carry it after the level.
handoff_grade_tag = $(if $(filter 150mhz,$(1)),_150mhz)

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
	  $(FLOW_DIR)/tile/abstract.tcl $(FLOW_DIR)/handoff/sdc.tcl $(REPO_DIR)/constraints/speed_grade.sdc $(REPO_DIR)/constraints/port_reference.sdc \
	  $(wildcard $(REPO_DIR)/constraints/dedisp_tile.*.sdc),$(FLOW_SETTINGS))
$(HANDOFF_WORK)/part.stamp: FORCE
	$(call handoff_stamp,$(PART_DATABASE) $(FLOW_DIR)/common/read_platform.tcl $(FLOW_DIR)/handoff/sdc.tcl \
	  $(REPO_DIR)/constraints/speed_grade.sdc $(REPO_DIR)/constraints/port_reference.sdc $(wildcard $(REPO_DIR)/constraints/dedisp_part.*.sdc),$(FLOW_SETTINGS))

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

# Stand-alone SDC for each grade, level, mode and corner, with the slacks that the committed SDC gives
# in the same session on the corner's parasitics. Names: dedisp_LEVEL.MODE.CORNER.sdc at 127.5 MHz and
# dedisp_LEVEL_150mhz.MODE.CORNER.sdc at 150 MHz. Each session sets its grade, whatever the flow's is.
HANDOFF_SDC := $(foreach grade,$(HANDOFF_GRADES),$(foreach level,tile part,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dedisp_$(level)$(call handoff_grade_tag,$(grade)).$(mode).$(corner).sdc))))

handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))

# $(call handoff_sdc_rules,LEVEL,GRADE)
define handoff_sdc_rules
$(HANDOFF)/dedisp_$(1)$(call handoff_grade_tag,$(2)).%.sdc: $(HANDOFF_WORK)/$(1).stamp $$(HANDOFF_$(call handoff_level_upper,$(1))_SPEF)
	@mkdir -p $(HANDOFF_WORK)/sdc
	$$(call handoff_session,$$(handoff_$(1)_env) SPEED_GRADE=$(2) MODE=$$(call handoff_mode,$$*) CORNERS=$$(call handoff_corner,$$*) \
	  SDC_IN=constraints/dedisp_$(1).$$(call handoff_mode,$$*).sdc SDC_OUT=$$(abspath $$@) \
	  SLACKS=$$(abspath $(HANDOFF_WORK))/sdc/$$(basename $$(@F)).committed.txt,$(FLOW_DIR)/handoff/sdc.tcl,$$(basename sdc_$$(@F)))

# The same database read again with the stand-alone SDC alone, in a session that never read the sign-off procedures
$(HANDOFF_WORK)/sdc/dedisp_$(1)$(call handoff_grade_tag,$(2)).%.standalone.txt: $(HANDOFF)/dedisp_$(1)$(call handoff_grade_tag,$(2)).%.sdc
	$$(call handoff_session,$$(handoff_$(1)_env) SPEED_GRADE=$(2) MODE=$$(call handoff_mode,$$*) CORNERS=$$(call handoff_corner,$$*) \
	  SDC_IN=$$(abspath $$<) SDC_OUT= SLACKS=$$(abspath $$@),$(FLOW_DIR)/handoff/sdc.tcl,sdc_check_$$(basename $$(<F)))
endef
handoff_level_upper = $(subst tile,TILE,$(subst part,PART,$(1)))

$(foreach level,tile part,$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_sdc_rules,$(level),$(grade)))))

handoff_sdc_session = $(1):$(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_WORK)/sdc/%.committed.txt,$(1)):$(patsubst \
  $(HANDOFF)/%.sdc,$(HANDOFF_WORK)/sdc/%.standalone.txt,$(1))

$(HANDOFF_WORK)/sdc_compare.txt: $(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_WORK)/sdc/%.standalone.txt,$(HANDOFF_SDC)) \
  $(REPO_DIR)/scripts/handoff_sdc_compare.py
	$(PYTHON) $(REPO_DIR)/scripts/handoff_sdc_compare.py --report $@ \
	  $(foreach sdc,$(HANDOFF_SDC),$(call handoff_sdc_session,$(sdc))) || { mv $@ $@.failed; exit 1; }

# The tile's exceptions on the pins of its instance at the chip, for each grade, from the functional
# stand-alone SDC of the grade and the slow Liberty view, whose clock insertion the bounds allow for
HANDOFF_CHIP_SDC := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/dedisp_tile.chip.$(grade).sdc)

# $(call handoff_chip_rule,GRADE)
define handoff_chip_rule
$(HANDOFF)/dedisp_tile.chip.$(1).sdc: $(HANDOFF)/dedisp_tile_slow.lib $(HANDOFF)/dedisp_tile$(call handoff_grade_tag,$(1)).func.slow.sdc \
  $(REPO_DIR)/scripts/handoff_chip_sdc.py
	$$(PYTHON) $(REPO_DIR)/scripts/handoff_chip_sdc.py --grade $(1) --liberty $$< --sdc $$(word 2,$$^) --out $$@ \
	  > $(HANDOFF_WORK)/chip_$(1).txt || { cat $(HANDOFF_WORK)/chip_$(1).txt; rm -f $$@; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_chip_rule,$(grade))))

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
# Load test, as a chip would read the tile, at both grades: the abstract under a wrapper at each corner
# with the grade's chip fragment, and flat timing from the hand-off files alone in both modes at every corner

handoff_sc_lib = $(firstword $($(call handoff_upper,$(1))_LIB_FILES))
handoff_upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))
KIT_TECH_LEF := $(STDCELL)/lef/sg13g2_tech.lef
KIT_SC_LEF := $(STDCELL)/lef/sg13g2_stdcell.lef

# $(call macro_load,CORNER,TILE_LEF,REPORT,GRADE,CHIP SDC)
macro_load = SPEED_GRADE=$(4) CHIP_SDC=$(5) CORNER=$(1) WORK_DIR=$(abspath $(HANDOFF_WORK))/load THREADS=$(HANDOFF_THREADS) \
  TECH_LEF=$(KIT_TECH_LEF) SC_LEF=$(KIT_SC_LEF) TILE_LEF=$(2) SC_LIB=$(call handoff_sc_lib,$(1)) \
  TILE_LIB=$(HANDOFF)/dedisp_tile_$(1).lib REPORT=$(3) $(call run_pnr,$(FLOW_DIR)/handoff/macro_load.tcl,$(3:.txt=.log))

# $(call handoff_load_rules,GRADE): reports load/macroTAG_CORNER.txt and load/flatTAG_MODE.CORNER.txt
define handoff_load_rules
$(HANDOFF_WORK)/load/macro$(call handoff_grade_tag,$(1))_%.txt: $(HANDOFF)/dedisp_tile_%.lib $(HANDOFF)/dedisp_tile.lef \
  $(HANDOFF)/dedisp_tile.chip.$(1).sdc $(FLOW_DIR)/handoff/macro_load.tcl $(REPO_DIR)/constraints/speed_grade.sdc $(REPO_DIR)/constraints/port_reference.sdc
	@mkdir -p $$(@D)
	$$(call macro_load,$$*,$(HANDOFF)/dedisp_tile.lef,$$@,$(1),$(HANDOFF)/dedisp_tile.chip.$(1).sdc) \
	  || { tail -3 $$(@:.txt=.log); exit 1; }

$(HANDOFF_WORK)/load/flat$(call handoff_grade_tag,$(1))_%.txt: $(HANDOFF_WORK)/copies.done $(HANDOFF_SDC) $(HANDOFF_TILE_SPEF) \
  $(HANDOFF_PART_SPEF) $(FLOW_DIR)/handoff/flat.tcl
	@mkdir -p $$(@D)
	$$(call handoff_flat,$$(call handoff_mode,$$*),$$(call handoff_corner,$$*),$(abspath $(HANDOFF)),$$@,$(1)) \
	  || { tail -3 $$(@:.txt=.log); exit 1; }
endef

handoff_sram_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m55C))
handoff_flat_libs = $(call handoff_sc_lib,$(1)) $(foreach sram,$(SRAM_CELLS) $(TABLE_SRAM),\
  $(SRAM)/lib/$(sram)_$(call handoff_sram_corner,$(1)).lib)

# $(call handoff_flat,MODE,CORNER,FOLDER,REPORT,GRADE)
handoff_flat = MODE=$(1) CORNER=$(2) HANDOFF_DIR=$(3) SPEED_GRADE=$(5) \
  SDC_NAME=dedisp_tile$(call handoff_grade_tag,$(5)).$(1).$(2).sdc THREADS=$(HANDOFF_THREADS) \
  LIB_FILES="$(call handoff_flat_libs,$(2))" \
  LEF_FILES="$(KIT_TECH_LEF) $(KIT_SC_LEF) $(foreach sram,$(SRAM_CELLS) $(TABLE_SRAM),$(SRAM)/lef/$(sram).lef)" \
  REPORT=$(4) $(call run_pnr,$(FLOW_DIR)/handoff/flat.tcl,$(4:.txt=.log))

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_load_rules,$(grade))))

HANDOFF_LOAD := $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/load/macro$(call handoff_grade_tag,$(grade))_$(corner).txt) $(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/load/flat$(call handoff_grade_tag,$(grade))_$(mode).$(corner).txt)))

# Each check refuses its bad case first, so that a check that has stopped checking shows.
HANDOFF_CASES := $(REPO_DIR)/tests/cases

# Bad SPEF cases, made from the good views at each run: the tile's SPEF at the slow corner missing, cut
# halfway, cut after 1000 nets, or the partition's file in its place
HANDOFF_SPEF_CASES := $(HANDOFF_WORK)/refusals/spef
HANDOFF_SPEF_GOOD := dedisp_part.v dedisp_tile.v dedisp_part_slow.spef dedisp_tile.func.slow.sdc

# $(call spef_refusal,CASE,MESSAGE)
define spef_refusal
	! ( $(call handoff_flat,func,slow,$(abspath $(HANDOFF_SPEF_CASES))/$(1),$(abspath $(HANDOFF_SPEF_CASES))/$(1).txt,127.5mhz) )
	grep -q 'HANDOFF FLAT FAIL: .*$(2)' $(HANDOFF_SPEF_CASES)/$(1).log
endef

# A chip fragment that bounds rst_n towards hclk instead of clk
HANDOFF_CHIP_BAD := $(HANDOFF_CASES)/handoff_chip_bad.sdc

# Release 1.2.1's pins, supply straps and outline, which every later LEF must keep, and the edit that
# moves ch_valid and renames so_credit in a copy of the new LEF, which the comparison must refuse
HANDOFF_DROPIN_REFERENCE := $(REPO_DIR)/tests/reference/dedisp_tile_1.2.1_pins.txt
HANDOFF_DROPIN_CASE := $(HANDOFF_CASES)/lef_dropin_moved_renamed.sed

# Integration notes that must hold the LEF's pin table, and the name on the check's summary
HANDOFF_PIN_DOC := $(REPO_DIR)/doc/integration.rst
HANDOFF_CONFIG := dedisp_tile

# The chip fragment's refusal runs at the fastest grade handed off
HANDOFF_CHIP_BAD_GRADE = $(lastword $(HANDOFF_GRADES))

handoff-refusals: $(HANDOFF)/dedisp_tile_slow.lib $(HANDOFF)/dedisp_tile.lef $(HANDOFF_WORK)/copies.done \
  $(HANDOFF)/dedisp_tile.func.slow.sdc \
  $(HANDOFF)/dedisp_tile_slow.spef $(HANDOFF)/dedisp_part_slow.spef
	@mkdir -p $(HANDOFF_WORK)/refusals $(HANDOFF_WORK)/load
	! $(PYTHON) $(REPO_DIR)/scripts/handoff_lef.py $(HANDOFF_CASES)/handoff_bad_tile.lef $(HANDOFF_PIN_SIDES) \
	  --supply-layer TopMetal2 > $(HANDOFF_WORK)/refusals/lef.txt
	grep -q 'HANDOFF LEF FAIL' $(HANDOFF_WORK)/refusals/lef.txt
	! $(PYTHON) $(REPO_DIR)/scripts/handoff_sdc_compare.py --report $(HANDOFF_WORK)/refusals/sdc.txt \
	  $(HANDOFF_CASES)/handoff_bad.sdc:$(HANDOFF_CASES)/handoff_slacks_committed.txt:$(HANDOFF_CASES)/handoff_slacks_standalone.txt \
	  > /dev/null
	grep -q 'HANDOFF SDC FAIL' $(HANDOFF_WORK)/refusals/sdc.txt
	! ( $(call macro_load,slow,$(HANDOFF_CASES)/handoff_bad_tile.lef,$(abspath $(HANDOFF_WORK))/refusals/macro.txt,127.5mhz,) )
	grep -q 'MACRO LOAD FAIL' $(HANDOFF_WORK)/refusals/macro.log
	! ( $(call macro_load,slow,$(HANDOFF)/dedisp_tile.lef,$(abspath $(HANDOFF_WORK))/refusals/chip.txt,$(HANDOFF_CHIP_BAD_GRADE),$(HANDOFF_CHIP_BAD)) )
	grep -q 'MACRO LOAD FAIL: .*handoff_chip_bad.sdc leaves the setup of rst_n into clk at .* ns, as without it' \
	  $(HANDOFF_WORK)/refusals/chip.log
	sed -f $(HANDOFF_DROPIN_CASE) $(HANDOFF)/dedisp_tile.lef > $(HANDOFF_WORK)/refusals/dropin.lef
	! $(PYTHON) $(REPO_DIR)/scripts/lef_dropin.py --reference $(HANDOFF_DROPIN_REFERENCE) \
	  $(HANDOFF_WORK)/refusals/dropin.lef > $(HANDOFF_WORK)/refusals/dropin.txt
	grep -q '^pin ch_valid: shape .* not in the reference' $(HANDOFF_WORK)/refusals/dropin.txt
	grep -q '^pin so_credit: missing' $(HANDOFF_WORK)/refusals/dropin.txt
	grep -q '^LEF DROP-IN FAIL' $(HANDOFF_WORK)/refusals/dropin.txt
	! ( $(call handoff_flat,func,slow,$(HANDOFF_CASES),$(abspath $(HANDOFF_WORK))/refusals/flat.txt,127.5mhz) )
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
	@echo "HANDOFF REFUSALS PASS: the LEF, SDC, macro, chip fragment, drop-in and flat checks each refuse their" \
	  "bad case, the flat check a tile SPEF that is missing, cut, short of nets or the partition's"

handoff-check: handoff-refusals $(HANDOFF_WORK)/sdc_compare.txt $(HANDOFF_CHIP_SDC) $(HANDOFF_LOAD)
	$(PYTHON) $(REPO_DIR)/scripts/handoff_lef.py $(HANDOFF)/dedisp_tile.lef $(HANDOFF_PIN_SIDES) \
	  --supply-layer TopMetal2 --doc $(HANDOFF_PIN_DOC) > $(HANDOFF_WORK)/lef_doc.txt \
	  || { tail -3 $(HANDOFF_WORK)/lef_doc.txt; exit 1; }
	$(PYTHON) $(REPO_DIR)/scripts/lef_dropin.py --reference $(HANDOFF_DROPIN_REFERENCE) $(HANDOFF)/dedisp_tile.lef \
	  > $(HANDOFF_WORK)/lef_dropin.txt || { tail -5 $(HANDOFF_WORK)/lef_dropin.txt; exit 1; }
	@cat $(HANDOFF_LOAD) > $(HANDOFF_WORK)/load.txt
	@grep -h -e '^MACRO LOAD' -e '^HANDOFF FLAT' -e '^HANDOFF SDC' -e '^HANDOFF LEF' -e '^LEF DROP-IN' $(HANDOFF_LOAD) \
	  $(HANDOFF_WORK)/sdc_compare.txt $(HANDOFF_WORK)/lef_doc.txt $(HANDOFF_WORK)/lef_dropin.txt
	@if git -C $(REPO_DIR) rev-parse -q --verify HEAD > /dev/null 2>&1; then \
	  tree=$$(git -C $(REPO_DIR) rev-parse --short HEAD); \
	  git -C $(REPO_DIR) diff --quiet HEAD -- constraints flow scripts || tree="$$tree with local changes"; \
	else tree="a copy outside git"; fi; \
	echo "HANDOFF CHECK PASS: $(HANDOFF_CONFIG), $$tree, tile database $$(sha256sum $(TILE)/6_final.odb | cut -c1-12)," \
	  "partition database $$(sha256sum $(PART)/6_final.odb | cut -c1-12)"

.PHONY: handoff-views handoff-sdc handoff-refusals handoff-check
handoff-views: $(HANDOFF_WORK)/copies.done $(HANDOFF)/dedisp_tile.lef $(HANDOFF_TILE_SPEF) $(HANDOFF_PART_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dedisp_tile_$(corner).lib) $(HANDOFF)/dedisp_tile_pins.rst \
  $(HANDOFF)/dedisp_tile_clocks.txt
handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_WORK)/sdc_compare.txt $(HANDOFF_CHIP_SDC)
