# Long-bus record of the routed top

BUSES ?= $(BUILD)/buses
RECORD_THREADS := 4
BUS_SESSIONS := func_slow func_fast shift_slow shift_fast

.PHONY: bus-record

# The record reads the routed layouts as they stand and never asks for a layout stage, which
# would run again after any change of its inputs.
bus-record:
	@for file in $(TILE)/6_final.odb $(TILE)/6_final.v $(PART)/6_final.v; do \
	  test -f $$file || { echo "BUS RECORD FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(BUSES)/flat
	@for session in $(BUS_SESSIONS); do \
	  rm -f $(BUSES)/flat/$$session.txt; \
	  MODE=$${session%_*} CORNER=$${session#*_} REPORT=$(BUSES)/flat/$$session.txt THREADS=$(RECORD_THREADS) \
	    PDK_ROOT=$(PDK_ROOT) PART_NETLIST=$(PART)/6_final.v PART_SPEF=$(PART)/6_final.spef \
	    TILE_NETLIST=$(TILE)/6_final.v TILE_SPEF=$(TILE)/6_final.spef \
	    $(PNR) -no_init -no_splash -threads $(RECORD_THREADS) -exit $(REPO_DIR)/scripts/flat_timing.tcl \
	    > $(BUSES)/flat/$$session.log 2>&1; \
	  grep -h '^FLAT TIMING' $(BUSES)/flat/$$session.log || echo "flat timing $$session stopped"; \
	done
	DATABASE=$(TILE)/6_final.odb FLAT_REPORTS=$(BUSES)/flat RECORD=$(BUSES)/record.txt TABLE=$(BUSES)/table.rst \
	  WIRES=$(BUSES)/wires.txt THREADS=$(RECORD_THREADS) \
	  $(PNR) -no_init -no_splash -threads $(RECORD_THREADS) -exit $(REPO_DIR)/scripts/bus_record.tcl \
	  > $(BUSES)/record.log 2>&1; grep -h '^BUS RECORD' $(BUSES)/record.log
	@grep -q '^BUS RECORD:' $(BUSES)/record.log || { tail -3 $(BUSES)/record.log; exit 1; }
