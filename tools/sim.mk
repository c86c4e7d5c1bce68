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

# Join bench (tests/join_tb.sv): frames that join after a credit stall, the block of a frame that
# waits past the next completion, and hresetn alone in test mode, which must leave ENABLE = 0 in the
# core. Both simulators, and each run of it on a copy of the RTL that the run's case breaks, which
# must fail.
JOIN_RUNS = join frame_block test_mode_reset
JOIN_SOURCES = $(filter-out tb/dedisp_tile_tb_pkg.sv tb/dedisp_tile_tb.sv,$(SIM_SOURCES)) tests/join_tb.sv
JOIN_DIR = $(SIM_DIR)/join
JOIN_CASES = join:tests/cases/join_late_take.sed frame_block:tests/cases/frame_block_no_raise.sed \
  test_mode_reset:tests/cases/test_mode_no_fabric_reset.sed

.PHONY: sim-join join-verilator join-poppy check-join-refuses

sim-join: join-verilator join-poppy

join-verilator: $(addprefix join-verilator-,$(JOIN_RUNS))

join-poppy: $(addprefix join-poppy-,$(JOIN_RUNS))

$(JOIN_DIR)/files.f: rtl/tile.f
	mkdir -p $(JOIN_DIR)
	printf '%s\n' $(JOIN_SOURCES) > $@

$(JOIN_DIR)/verilator/join_tb: $(JOIN_SOURCES)
	mkdir -p $(JOIN_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j $(SIM_THREADS) \
	  --Mdir $(JOIN_DIR)/verilator --top-module join_tb -o join_tb \
	  $(JOIN_SOURCES) > $(JOIN_DIR)/verilator-build.log 2>&1

join-verilator-%: $(JOIN_DIR)/verilator/join_tb
	$< +test=$* +period_ns=$(SIM_PERIOD_NS) > $(JOIN_DIR)/verilator-$*.log 2>&1; \
	  $(call sim_check,$(JOIN_DIR)/verilator-$*.log)

join-poppy-%: $(JOIN_DIR)/files.f
	poppy sim -f $< -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --cache $(JOIN_DIR)/poppy --top join_tb \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $(JOIN_DIR)/poppy-$*.log 2>&1; \
	  status=$$?; $(call sim_check,$(JOIN_DIR)/poppy-$*.log); exit $$status

# A build error, a crash or a time-out is no refusal: the run must fail with its BENCH FAIL verdict.
check-join-refuses:
	@refused=0; for entry in $(JOIN_CASES); do run=$${entry%%:*}; case=$${entry#*:}; \
	  name=$$(basename $$case .sed); work=$(JOIN_DIR)/refuses/$$name; rm -rf $$work; mkdir -p $$work; \
	  cp -R rtl $$work/rtl; sed -i -f $$case $$work/rtl/tile_sequencer.sv $$work/rtl/tile_tables.sv $$work/rtl/tile_reset.sv; \
	  if diff -rq rtl $$work/rtl > /dev/null; then echo "JOIN CHECK ERROR: $$case changed nothing"; exit 1; fi; \
	  sources=$$(printf '%s\n' $(JOIN_SOURCES) | sed "s|^rtl/|$$work/rtl/|"); \
	  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j $(SIM_THREADS) \
	    --Mdir $$work/obj --top-module join_tb -o join_tb $$sources > $$work/build.log 2>&1 \
	    || { echo "JOIN CHECK ERROR: $$name did not build, log $$work/build.log"; exit 1; }; \
	  timeout 300 $$work/obj/join_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$work/simulation.log 2>&1; \
	  status=$$?; verdict=$$(grep "^BENCH FAIL: run $$run," $$work/simulation.log | tail -n 1); \
	  if [ "$$status" != 0 ] && [ "$$status" != 124 ] && [ -n "$$verdict" ]; then refused=$$((refused + 1)); \
	    echo "JOIN CHECK REFUSES: $$name fails $$run ($$verdict), log $$work/simulation.log"; \
	  else echo "JOIN CHECK ACCEPTED: $$name was not refused by $$run, status $$status, log $$work/simulation.log"; fi; \
	done; test $$refused -eq $(words $(JOIN_CASES))

# Race bench (tests/race_tb.sv): hresetn falls 0.2 ns before the hclk edge at which the register port
# sends a table commit to the core, after a table read or after a STATUS clear. Zero-delay RTL cannot
# show the race, so the bench runs on copies of rtl/ with the delays of a laid-out port put in by a sed
# script, one copy for each order of the request flops: the operation and data late (a mixed request)
# or the toggle late (the request before, repeated). Each copy with the reset repair undone as well
# must fail the runs that its order can show. Every script must change each file that it is meant for.
RACE_RUNS = table_commit status_clear
RACE_PERIOD_NS = 6.667
RACE_DIR = $(SIM_DIR)/race
RACE_COPIES = fields toggle
race_script_fields = tests/cases/race_delays.sed
race_script_toggle = tests/cases/race_toggle_delays.sed
RACE_LATE = tests/cases/race_hresetn_late.sed
RACE_REFUSALS = fields:table_commit fields:status_clear toggle:status_clear
RACE_EDITED = tile_ahb.sv tile_reset.sv
RACE_BENCH = $(filter-out $(shell cat rtl/tile.f) tb/dedisp_tile_tb_pkg.sv tb/dedisp_tile_tb.sv,$(SIM_SOURCES)) \
  tests/race_tb.sv
race_sources = $(patsubst rtl/%,$(1)/rtl/%,$(shell cat rtl/tile.f)) $(RACE_BENCH)

# race_edit(folder, script, files): the script applied to both edited files of folder/rtl, and each of
# the files named must have changed
race_edit = mkdir -p $(1)/before; cp $(addprefix $(1)/rtl/,$(RACE_EDITED)) $(1)/before; \
  sed -i -f $(2) $(addprefix $(1)/rtl/,$(RACE_EDITED)); \
  for file in $(3); do if cmp -s $(1)/before/$$file $(1)/rtl/$$file; then \
    echo "RACE CHECK ERROR: $(2) changed nothing in $$file"; exit 1; fi; done; rm -rf $(1)/before

RACE_TARGETS = $(foreach copy,$(RACE_COPIES),$(addprefix $(copy)-,$(RACE_RUNS)))

.PHONY: sim-race race-verilator race-poppy race-127 check-race-refuses

sim-race: race-verilator race-poppy

race-verilator: $(addprefix race-verilator-,$(RACE_TARGETS))

race-poppy: $(addprefix race-poppy-,$(RACE_TARGETS))

race-127: $(addprefix race-127-,$(RACE_TARGETS))

$(RACE_DIR)/%/rtl.stamp: $(shell cat rtl/tile.f) tests/cases/race_delays.sed tests/cases/race_toggle_delays.sed
	rm -rf $(RACE_DIR)/$*/rtl
	mkdir -p $(RACE_DIR)/$*
	cp -R rtl $(RACE_DIR)/$*/rtl
	$(call race_edit,$(RACE_DIR)/$*,$(race_script_$*),$(RACE_EDITED))
	touch $@

$(RACE_DIR)/%/files.f: $(RACE_DIR)/%/rtl.stamp
	printf '%s\n' $(call race_sources,$(RACE_DIR)/$*) > $@

$(RACE_DIR)/%/verilator/race_tb: $(RACE_DIR)/%/rtl.stamp $(RACE_BENCH)
	mkdir -p $(RACE_DIR)/$*/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j $(SIM_THREADS) \
	  --Mdir $(RACE_DIR)/$*/verilator --top-module race_tb -o race_tb \
	  $(call race_sources,$(RACE_DIR)/$*) > $(RACE_DIR)/$*/verilator-build.log 2>&1

.PRECIOUS: $(RACE_DIR)/%/rtl.stamp $(RACE_DIR)/%/files.f $(RACE_DIR)/%/verilator/race_tb

# each copy's runs in both simulators, and at the 127.5 MHz grade, where the core takes a request too
# late for the race to show
define race_rules
race-verilator-$(1)-$(2): $(RACE_DIR)/$(1)/verilator/race_tb
	$$< +test=$(2) +period_ns=$(RACE_PERIOD_NS) > $(RACE_DIR)/verilator-$(1)-$(2).log 2>&1; \
	  $$(call sim_check,$(RACE_DIR)/verilator-$(1)-$(2).log)

race-127-$(1)-$(2): $(RACE_DIR)/$(1)/verilator/race_tb
	$$< +test=$(2) +period_ns=7.84 > $(RACE_DIR)/verilator-$(1)-$(2)-7.84.log 2>&1; \
	  $$(call sim_check,$(RACE_DIR)/verilator-$(1)-$(2)-7.84.log)

race-poppy-$(1)-$(2): $(RACE_DIR)/$(1)/files.f
	poppy sim -f $$< -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --cache $(RACE_DIR)/$(1)/poppy --top race_tb \
	  +test=$(2) +period_ns=$(RACE_PERIOD_NS) > $(RACE_DIR)/poppy-$(1)-$(2).log 2>&1; \
	  status=$$$$?; $$(call sim_check,$(RACE_DIR)/poppy-$(1)-$(2).log); exit $$$$status
endef
$(foreach copy,$(RACE_COPIES),$(foreach run,$(RACE_RUNS),$(eval $(call race_rules,$(copy),$(run)))))

# The repair is undone before the delays go in, since each delay script rewrites the line that it
# restores. A build error, a crash or a time-out is no refusal.
check-race-refuses:
	@refused=0; for copy in $(RACE_COPIES); do work=$(RACE_DIR)/refuses/$$copy; rm -rf $$work; mkdir -p $$work; \
	  cp -R rtl $$work/rtl; \
	  case $$copy in fields) script=$(race_script_fields);; toggle) script=$(race_script_toggle);; esac; \
	  $(call race_edit,$$work,$(RACE_LATE),tile_reset.sv); \
	  $(call race_edit,$$work,$$script,$(RACE_EDITED)); \
	  sources=$$(printf '%s\n' $(call race_sources,RACE_COPY) | sed "s|^RACE_COPY/rtl/|$$work/rtl/|"); \
	  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j $(SIM_THREADS) \
	    --Mdir $$work/obj --top-module race_tb -o race_tb $$sources > $$work/build.log 2>&1 \
	    || { echo "RACE CHECK ERROR: the $$copy copy did not build, log $$work/build.log"; exit 1; }; \
	  for entry in $(RACE_REFUSALS); do [ "$${entry%%:*}" = "$$copy" ] || continue; run=$${entry#*:}; \
	    log=$$work/simulation-$$run.log; \
	    timeout 300 $$work/obj/race_tb +test=$$run +period_ns=$(RACE_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; verdict=$$(grep "^BENCH FAIL: run $$run," $$log | tail -n 1); \
	    if [ "$$status" != 0 ] && [ "$$status" != 124 ] && [ -n "$$verdict" ]; then refused=$$((refused + 1)); \
	      echo "RACE CHECK REFUSES: the $$copy copy without the repair fails $$run ($$verdict), log $$log"; \
	    else echo "RACE CHECK ACCEPTED: the $$copy copy without the repair was not refused by $$run, status $$status, log $$log"; fi; \
	  done; done; test $$refused -eq $(words $(RACE_REFUSALS))
