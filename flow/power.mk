# Power breakdown of the signed-off configurations

include $(REPO_DIR)/tools/power.mk

POWER_PART ?= $(BUILD)/signoff/dedisp_part
POWER_PART_150 ?= $(BUILD)/signoff/dedisp_part_150mhz
POWER_TILE ?= $(BUILD)/signoff/dedisp_tile
POWER_TILE_150 ?= $(BUILD)/signoff/dedisp_tile_150mhz
POWER_PART_SYNTH ?= $(BUILD)/part/synth.v
POWER_TILE_SYNTH ?= $(BUILD)/tile/synth.v
POWER_PERIOD ?= 7.84
POWER_PERIOD_150 ?= 6.667

# $(call power_config,NAME,FOLDER,PARTITION FOLDER,SYNTHESIZED NETLIST,PERIOD)
define power_config
$(POWER_DIR)/$(1)/clock_pins.tsv: $(2)/layout/final.odb $(2)/activity/activity.tcl $(2)/power/instances.tsv \
  $(REPO_DIR)/scripts/clock_pin_power.tcl
	mkdir -p $$(@D)
	LIBERTY="$(TYP_LIB_FILES) $$(wildcard $(2)/power/macro*.lib)" DATABASE=$(2)/layout/final.odb \
	  PARASITICS=$(2)/parasitics/typ_1p20V_25C.spef PORTS=$(2)/power/ports.sdc \
	  ACTIVITY=$(2)/activity/activity.tcl TABLE=$$@.new \
	  openroad -no_splash -no_init -threads 1 -exit $(REPO_DIR)/scripts/clock_pin_power.tcl > $$@.log 2>&1
	@grep -q '^CLOCK PIN POWER:' $$@.log || { tail -n 3 $$@.log; exit 1; }
	mv $$@.new $$@

.PHONY: power-breakdown-$(1)
power-breakdown-$(1): $(POWER_DIR)/$(1)/clock_pins.tsv $(POWER_DIR)/probe-$(5).log
	$(PYTHON) $(REPO_DIR)/scripts/power_breakdown.py $(2) $(if $(3),--part $(3)) --clock-pins $$< \
	  --synth $(4) --probe $(POWER_DIR)/probe-$(5).log \
	  --report $(POWER_DIR)/$(1)/breakdown.txt --table $(POWER_DIR)/$(1)/breakdown.tsv
endef

$(eval $(call power_config,part,$(POWER_PART),,$(POWER_PART_SYNTH),$(POWER_PERIOD)))
$(eval $(call power_config,part_150mhz,$(POWER_PART_150),,$(POWER_PART_SYNTH),$(POWER_PERIOD_150)))
$(eval $(call power_config,tile,$(POWER_TILE),$(POWER_PART),$(POWER_TILE_SYNTH),$(POWER_PERIOD)))
$(eval $(call power_config,tile_150mhz,$(POWER_TILE_150),$(POWER_PART_150),$(POWER_TILE_SYNTH),$(POWER_PERIOD_150)))

# the square-slot derivative, at 127.5 MHz only
POWER_PART_SQUARE ?= $(BUILD)/signoff/dedisp_part_square
POWER_TILE_SQUARE ?= $(BUILD)/signoff/dedisp_tile_square
$(eval $(call power_config,part_square,$(POWER_PART_SQUARE),,$(POWER_PART_SYNTH),$(POWER_PERIOD)))
$(eval $(call power_config,tile_square,$(POWER_TILE_SQUARE),$(POWER_PART_SQUARE),$(POWER_TILE_SYNTH),$(POWER_PERIOD)))

.PHONY: power-breakdown check-power-breakdown-refuses
power-breakdown: power-breakdown-part power-breakdown-part_150mhz power-breakdown-tile power-breakdown-tile_150mhz \
  power-breakdown-part_square power-breakdown-tile_square

# The partition's folder twice more, linked but for instances.tsv: once without its SRAM rows, which
# takes the total 38% below sign-off's, and once with a row whose power is not a number. Both must
# end in exit 1 and a FAIL line.
POWER_REFUSED := $(POWER_DIR)/refuses

check-power-breakdown-refuses: $(POWER_DIR)/part/clock_pins.tsv
	rm -rf $(POWER_REFUSED)
	for case in cut unparsed; do \
	  mkdir -p $(POWER_REFUSED)/$$case/power; \
	  for item in report.json layout activity parasitics; do ln -s $(abspath $(POWER_PART))/$$item $(POWER_REFUSED)/$$case/; done; \
	  for item in $(POWER_PART)/power/*; do ln -s $(abspath $(POWER_PART))/power/$$(basename $$item) $(POWER_REFUSED)/$$case/power/; done; \
	  rm $(POWER_REFUSED)/$$case/power/instances.tsv; \
	done
	grep -v 'RM_IHPSG13_1P_' $(POWER_PART)/power/instances.tsv > $(POWER_REFUSED)/cut/power/instances.tsv
	sed '3s/\t[^\t]*$$/\tabout 1e-9/' $(POWER_PART)/power/instances.tsv > $(POWER_REFUSED)/unparsed/power/instances.tsv
	@for case in cut unparsed; do \
	  $(PYTHON) $(REPO_DIR)/scripts/power_breakdown.py $(POWER_REFUSED)/$$case --clock-pins $< \
	    --report $(POWER_REFUSED)/$$case/breakdown.txt --table $(POWER_REFUSED)/$$case/breakdown.tsv \
	    > $(POWER_REFUSED)/$$case.log 2>&1; echo "exit $$?" >> $(POWER_REFUSED)/$$case.log; done
	grep -qx 'exit 1' $(POWER_REFUSED)/cut.log
	grep -q "^POWER BREAKDOWN FAIL: dedisp_part .* against sign-off's power_mw .*limit 2%" $(POWER_REFUSED)/cut.log
	grep -qx 'exit 1' $(POWER_REFUSED)/unparsed.log
	grep -q '^POWER BREAKDOWN FAIL: .*instances.tsv:3: not a number' $(POWER_REFUSED)/unparsed.log
	@echo "POWER BREAKDOWN REFUSES: instances.tsv without its SRAM rows and with an unparsed row both fail"
