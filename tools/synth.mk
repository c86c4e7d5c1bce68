# Synthesis with gatesyn, one netlist per level

BUILD ?= build
SYNTH_THREADS = 4

PART_SOURCES := $(shell cat rtl/part.f)
TILE_SOURCES := $(shell cat rtl/tile.f)

.PHONY: synth
synth: $(BUILD)/part/synth.v $(BUILD)/tile/synth.v

# The stage folder beside each netlist guides the equivalence check.
# Redone when the content of a source changes, as the layout stages are.
$(BUILD)/part/synth.stamp: FORCE
	$(call update_stamp,tools/synth.tcl rtl/part.f $(PART_SOURCES) $(wildcard constraints/dedisp_part.*.sdc) constraints/speed_grade.sdc constraints/port_reference.sdc,$(SYNTH_THREADS) $(SPEED_GRADE))
$(BUILD)/tile/synth.stamp: FORCE
	$(call update_stamp,tools/synth.tcl rtl/tile.f $(TILE_SOURCES) $(wildcard constraints/dedisp_tile.*.sdc) constraints/speed_grade.sdc constraints/port_reference.sdc,$(SYNTH_THREADS) $(SPEED_GRADE))

$(BUILD)/part/synth.v: $(BUILD)/part/synth.stamp
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	gatesyn tools/synth.tcl part $(@D) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep FLOW-040 $(@D)/synth.log

$(BUILD)/tile/synth.v: $(BUILD)/tile/synth.stamp
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	gatesyn tools/synth.tcl tile $(@D) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep FLOW-040 $(@D)/synth.log
