# Testbench runs: Verilator builds the bench as sign-off does, Poppy runs it in four states

BUILD ?= build
SIM_DIR = $(BUILD)/sim
SIM_THREADS ?= 3
SIM_PERIOD_NS ?= 7.84
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SIM_SOURCES = $(shell cat rtl/tile.f) \
  tb/models/sg13g2_slgcp_1.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/dedisp_tile_tb_pkg.sv \
  tb/dedisp_tile_tb.sv

# one entry per run, with the plusargs sign-off gives it
SIM_RUNS = workload jitter_8 jitter_4 resets framing tables reload vectors
sim_args_workload = +test=workload
sim_args_jitter_8 = +test=jitter +credits=8
sim_args_jitter_4 = +test=jitter +credits=4
sim_args_resets = +test=resets
sim_args_framing = +test=framing
sim_args_tables = +test=tables
sim_args_reload = +test=reload
sim_args_vectors = +test=vectors

# a run passes when its last line, before the simulator's own report, is BENCH PASS
sim_check = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { grep 'BENCH\|rror' $(1) | head -n 20; exit 1; }

.PHONY: sim sim-verilator sim-poppy

sim: sim-verilator sim-poppy

sim-verilator: $(addprefix sim-verilator-,$(SIM_RUNS))

sim-poppy: $(addprefix sim-poppy-,$(SIM_RUNS))

$(SIM_DIR)/files.f: rtl/tile.f
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_SOURCES) > $@

$(SIM_DIR)/verilator/dedisp_tile_tb: $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j $(SIM_THREADS) \
	  --Mdir $(SIM_DIR)/verilator --top-module dedisp_tile_tb -o dedisp_tile_tb \
	  $(SIM_SOURCES) > $(SIM_DIR)/verilator-build.log 2>&1

sim-verilator-%: $(SIM_DIR)/verilator/dedisp_tile_tb
	$< $(sim_args_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/verilator-$*.log 2>&1; \
	  $(call sim_check,$(SIM_DIR)/verilator-$*.log)

sim-poppy-%: $(SIM_DIR)/files.f
	poppy sim -f $< -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy --top dedisp_tile_tb \
	  $(sim_args_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy-$*.log 2>&1; \
	  status=$$?; $(call sim_check,$(SIM_DIR)/poppy-$*.log); exit $$status

# credit_check at the periods of both grades and the grade's stand-in, and at two periods that
# share no common period with hclk's 20 ns within 1000 hclk cycles: 6993 ps is prime to 20000 ps
# (6993 hclk cycles) and 7874 ps shares only a factor 2 (3937 hclk cycles). One build, a log each.
SIM_CREDIT_PERIODS = 6.667 6.64 7.84 6.993 7.874

.PHONY: credit-periods

credit-periods: $(SIM_DIR)/verilator/dedisp_tile_tb
	@failed=0; for period in $(SIM_CREDIT_PERIODS); do log=$(SIM_DIR)/verilator-credit_check-$$period.log; \
	  $< +test=credit_check +period_ns=$$period > $$log 2>&1; \
	  if ( $(call sim_check,$$log) ); then echo "credit_check at $$period ns: BENCH PASS, log $$log"; \
	  else echo "credit_check at $$period ns: not BENCH PASS, log $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
