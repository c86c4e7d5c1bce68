# The bench's workload in the simulator with the SRAM counters of tests/power_probe.sv bound in

POWER_DIR ?= $(BUILD)/power
POWER_PROBE := tests/power_probe.sv
POWER_PROBE_LINES := 25

# $(POWER_DIR)/probe-PERIOD.log: one workload run at a core period in ns. Its sources come from
# tools/sim.mk, which the Makefile reads after this file, so they are named in the recipe only.
$(POWER_DIR)/probe-%.log: $(POWER_PROBE) rtl/tile.f $(wildcard rtl/*.sv tb/*.sv)
	@test -n "$(SIM_SOURCES)" || { echo "POWER PROBE FAIL: no bench sources, tools/sim.mk not read"; exit 1; }
	mkdir -p $(POWER_DIR)
	printf '%s\n' $(SIM_SOURCES) $(POWER_PROBE) > $(POWER_DIR)/probe.f
	poppy sim -f $(POWER_DIR)/probe.f -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --cache $(POWER_DIR)/poppy --top dedisp_tile_tb \
	  +test=workload +period_ns=$* > $@.run 2>&1; echo "exit $$?" >> $@.run
	@grep -qx 'BENCH PASS' $@.run || { grep 'BENCH\|rror' $@.run | head -n 20; \
	  echo "POWER PROBE FAIL: the workload at $* ns did not pass, log $@.run"; exit 1; }
	@test $$(grep -c '^POWER PROBE ' $@.run) -eq $(POWER_PROBE_LINES) || { \
	  echo "POWER PROBE FAIL: $$(grep -c '^POWER PROBE ' $@.run) probe lines in $@.run, expected $(POWER_PROBE_LINES)"; exit 1; }
	mv $@.run $@
