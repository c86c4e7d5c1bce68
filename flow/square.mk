# Square-slot derivative: dedisp_part_square and dedisp_tile_square, the same stages over
# build/square at 127.5 MHz, in the outline of Wexford-DEDISP plan, Square-slot derivative

SQUARE := $(BUILD)/square

# Hand-off at its one grade. The pins are compared with the derivative's first hand-off LEF, since
# release 1.2.1's no longer fit its outline, and the drop-in refusal moves ch_valid where it now is.
SQUARE_HANDOFF := HANDOFF_GRADES=127.5mhz HANDOFF_CONFIG=dedisp_tile_square \
  HANDOFF_DROPIN_REFERENCE=$(REPO_DIR)/tests/reference/dedisp_tile_square_pins.txt \
  HANDOFF_DROPIN_CASE=$(REPO_DIR)/tests/cases/lef_dropin_square_moved_renamed.sed

SQUARE_FLOW := BUILD=$(SQUARE) SPEED_GRADE=127.5mhz PYTHON=$(PYTHON) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) \
  PART_NETLIST=$(abspath $(BUILD)/part/synth.v) TILE_NETLIST=$(abspath $(BUILD)/tile/synth.v) \
  PART_LOGIC_ROWS=90 PART_CORE_WIDTH=1824.00 TILE_TABLE_COLUMNS=2 $(SQUARE_HANDOFF) \
  BUS_GRADES=127.5mhz PICTURE_TAG=_square

# square-TARGET runs the flow's TARGET for the derivative, e.g. square-part-place or square-tile-final
square-%: $(BUILD)/part/synth.v $(BUILD)/tile/synth.v FORCE
	$(MAKE) -f $(FLOW_DIR)/flow.mk $(SQUARE_FLOW) $*

$(SQUARE)/%: $(BUILD)/part/synth.v $(BUILD)/tile/synth.v FORCE
	$(MAKE) -f $(FLOW_DIR)/flow.mk $(SQUARE_FLOW) $@

.PHONY: square-place square-route square-gds
square-place: square-part-place square-tile-place
square-route: square-tile-final
square-gds: square-tile-final
