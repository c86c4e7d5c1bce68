# The project's own checks that run the simulator or the router

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3
PNR ?= laypnr
CHECKS ?= $(BUILD)/checks
CHECK_THREADS ?= 3

# where each level's layout stages write
PART_RESULTS ?= $(BUILD)/part
TILE_RESULTS ?= $(BUILD)/tile
results_part = $(PART_RESULTS)
results_tile = $(TILE_RESULTS)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four states from X. The kit's cell models run without their specify blocks.
CHECK_SIMULATOR = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  --timescale 1ns/1ps --cache $(abspath $(CHECKS))/poppy

# A level's netlist and parasitics: the routed ones, or else those written
# from its latest database with estimated wires
latest_database = $(lastword $(wildcard $(addprefix $(1)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 5_eco.odb)))
level_netlist = $(if $(wildcard $(results_$(1))/6_final.v),$(results_$(1))/6_final.v,$(CHECKS)/$(1)/views.v)
level_spef = $(if $(wildcard $(results_$(1))/6_final.spef),$(results_$(1))/6_final.spef,$(CHECKS)/$(1)/views.spef)

# $(call write_views,LEVEL)
define write_views
	@test -n "$<" || { echo "no database of $(1) in $(results_$(1))"; exit 1; }
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$(@D)/views.v SPEF=$(@D)/views.spef PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) \
	  $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/database_views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -5 $(@D)/views.log; exit 1; }
endef

$(CHECKS)/part/views.v $(CHECKS)/part/views.spef &: $(call latest_database,$(PART_RESULTS))
	$(call write_views,part)

$(CHECKS)/tile/views.v $(CHECKS)/tile/views.spef &: $(call latest_database,$(TILE_RESULTS))
	$(call write_views,tile)

.PHONY: check-scan check-scan-part check-scan-tile check-scan-refuses check-reset check-reset-rtl-part check-reset-rtl-tile \
  check-reset-netlist-part check-reset-netlist-tile check-flat check-flat-part check-flat-tile check-flat-failing

# Scan shift through every chain of the netlist
check-scan: check-scan-part check-scan-tile

check-scan-part: $(call level_netlist,part)
	$(PYTHON) scripts/scan_shift.py --level part --netlist $< --out $(CHECKS)/scan_part \
	  --simulator "$(CHECK_SIMULATOR) --top scan_shift_tb" --cell-models $(CHECK_MODELS)

check-scan-tile: $(call level_netlist,tile) $(call level_netlist,part)
	$(PYTHON) scripts/scan_shift.py --level tile --netlist $< --part-netlist $(word 2,$^) --out $(CHECKS)/scan_tile \
	  --simulator "$(CHECK_SIMULATOR) --top scan_shift_tb" --cell-models $(CHECK_MODELS)

# The partition's final netlist with one chain flip-flop's scan enable tied low. The trace still
# finds all four chains, so only the shift can catch it, and it must fail on one chain alone.
SCAN_CASE := tests/cases/scan_enable_tied_low.sed
SCAN_REFUSED = $(CHECKS)/scan_refuses

check-scan-refuses: $(call level_netlist,part)
	@mkdir -p $(SCAN_REFUSED)
	sed -f $(SCAN_CASE) $< > $(SCAN_REFUSED)/6_final.v
	@if cmp -s $< $(SCAN_REFUSED)/6_final.v; then \
	  echo "SCAN SHIFT CASE NOT MADE: $(notdir $(SCAN_CASE)) changes nothing in $<"; exit 1; fi
	@report=$(SCAN_REFUSED)/report.txt; \
	$(PYTHON) scripts/scan_shift.py --level part --netlist $(SCAN_REFUSED)/6_final.v --out $(SCAN_REFUSED) \
	  --simulator "$(CHECK_SIMULATOR) --top scan_shift_tb" --cell-models $(CHECK_MODELS) > $$report; status=$$?; \
	cat $$report; \
	if [ $$status -eq 1 ] && grep -qxF 'SCAN SHIFT FAIL: 1 of 4 chains' $$report; then \
	  echo "SCAN SHIFT REFUSES: $(notdir $(SCAN_CASE)) fails the shift of one chain"; \
	else echo "SCAN SHIFT ACCEPTED: $(notdir $(SCAN_CASE)) was not caught by the shift, status $$status, report $$report"; \
	  exit 1; fi

# Control outputs after reset, in the RTL and in the netlists
check-reset: check-reset-rtl-part check-reset-rtl-tile check-reset-netlist-part check-reset-netlist-tile

check-reset-rtl-part:
	$(PYTHON) scripts/reset_x_check.py --level part --out $(CHECKS)/reset_rtl_part \
	  --simulator "$(CHECK_SIMULATOR) --top reset_x_tb" --cell-models $(CHECK_MODELS)

# the credit check's registers besides the control outputs
RESET_TILE_REGISTERS := 'u_sequencer.credit_error' 'u_sequencer.credit_depth[*]'

check-reset-rtl-tile:
	$(PYTHON) scripts/reset_x_check.py --level tile --registers $(RESET_TILE_REGISTERS) --out $(CHECKS)/reset_rtl_tile \
	  --simulator "$(CHECK_SIMULATOR) --top reset_x_tb" --cell-models $(CHECK_MODELS)

check-reset-netlist-part: $(call level_netlist,part)
	$(PYTHON) scripts/reset_x_check.py --level part --netlist $< --out $(CHECKS)/reset_netlist_part \
	  --simulator "$(CHECK_SIMULATOR) --top reset_x_tb" --cell-models $(CHECK_MODELS)

check-reset-netlist-tile: $(call level_netlist,tile) $(call level_netlist,part)
	$(PYTHON) scripts/reset_x_check.py --level tile --registers $(RESET_TILE_REGISTERS) --netlist $< --part-netlist $(word 2,$^) \
	  --out $(CHECKS)/reset_netlist_tile --simulator "$(CHECK_SIMULATOR) --top reset_x_tb" --cell-models $(CHECK_MODELS)

# The final netlist with the reset pin of credit_error tied high: the check must fail and name that register
RESET_CASE := tests/cases/credit_error_no_reset.sed
RESET_REFUSED = $(CHECKS)/reset_refuses

.PHONY: check-reset-refuses
check-reset-refuses: $(call level_netlist,tile) $(call level_netlist,part)
	@mkdir -p $(RESET_REFUSED)
	sed -f $(RESET_CASE) $< > $(RESET_REFUSED)/6_final.v
	@if cmp -s $< $(RESET_REFUSED)/6_final.v; then \
	  echo "RESET X CASE NOT MADE: $(notdir $(RESET_CASE)) changes nothing in $<"; exit 1; fi
	@report=$(RESET_REFUSED)/report.txt; \
	$(PYTHON) scripts/reset_x_check.py --level tile --registers $(RESET_TILE_REGISTERS) --netlist $(RESET_REFUSED)/6_final.v \
	  --part-netlist $(word 2,$^) --out $(RESET_REFUSED) --simulator "$(CHECK_SIMULATOR) --top reset_x_tb" \
	  --cell-models $(CHECK_MODELS) > $$report; status=$$?; cat $$report; \
	if [ $$status -ne 0 ] && grep '^RESET X FAIL' $$report \
	  | grep -q 'registers unknown after reset, .*u_sequencer\.credit_error\b'; then \
	  echo "RESET X REFUSES: $(notdir $(RESET_CASE)) fails the check on u_sequencer.credit_error"; \
	else echo "RESET X ACCEPTED: $(notdir $(RESET_CASE)) was not caught, status $$status, report $$report"; \
	  exit 1; fi

# Flat timing, one session for each grade, mode and corner
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_GRADES := 127.5mhz 150mhz
flat_grade_tag = $(if $(filter 150mhz,$(1)),_150mhz)
FLAT_COUNT = $(words $(foreach grade,$(FLAT_GRADES),$(FLAT_SESSIONS)))

# The tile's port budgets come from its stand-alone SDC, which names the reference registers of
# the tile's own sign-off. The partition alone reads its committed SDC.
HANDOFF ?= $(BUILD)/handoff
FLAT_TILE_SDC := $(foreach grade,$(FLAT_GRADES),$(foreach session,$(FLAT_SESSIONS),\
  $(HANDOFF)/dedisp_tile$(call flat_grade_tag,$(grade)).$(subst _,.,$(session)).sdc))

# $(call flat_session,ENVIRONMENT,MODE,CORNER,REPORT,GRADE)
flat_session = $(1) SPEED_GRADE=$(5) MODE=$(2) CORNER=$(3) REPORT=$(4) THREADS=$(CHECK_THREADS) PDK_ROOT=$(PDK_ROOT) \
  $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(4:.txt=.log) 2>&1

# $(call flat_timing,LEVEL,ENVIRONMENT[,SDC FOLDER])
define flat_timing
	@mkdir -p $(CHECKS)/flat_$(1)
	@failed=0; for grade in $(FLAT_GRADES); do tag=$$([ $$grade = 150mhz ] && echo _150mhz); \
	for session in $(FLAT_SESSIONS); do \
	  $(call flat_session,$(2) $(if $(3),SDC=$(3)/dedisp_$(1)$$tag.$${session%_*}.$${session#*_}.sdc),$${session%_*},$${session#*_},$(CHECKS)/flat_$(1)/$$grade.$$session.txt,$$grade) \
	    || failed=$$((failed + 1)); \
	  grep -h '^FLAT TIMING' $(CHECKS)/flat_$(1)/$$grade.$$session.log || { echo "FLAT TIMING FAIL: $$grade $$session stopped"; \
	    grep -m3 -i error $(CHECKS)/flat_$(1)/$$grade.$$session.log; }; \
	done; done; \
	cat $(foreach grade,$(FLAT_GRADES),$(addprefix $(CHECKS)/flat_$(1)/$(grade).,$(addsuffix .txt,$(FLAT_SESSIONS)))) \
	  > $(CHECKS)/flat_$(1).txt 2>/dev/null; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS: $(1), $(FLAT_COUNT) sessions at $(FLAT_GRADES), report $(CHECKS)/flat_$(1).txt"; \
	else echo "FLAT TIMING FAIL: $(1), $$failed of $(FLAT_COUNT) sessions at $(FLAT_GRADES), report $(CHECKS)/flat_$(1).txt"; exit 1; fi
endef

FLAT_PART = PART_NETLIST=$(PART_RESULTS)/6_final.v PART_SPEF=$(PART_RESULTS)/6_final.spef
FLAT_TILE = $(FLAT_PART) TILE_NETLIST=$(call level_netlist,tile) TILE_SPEF=$(call level_spef,tile)

check-flat: check-flat-part check-flat-tile

check-flat-part:
	$(call flat_timing,part,$(FLAT_PART))

check-flat-tile: $(call level_netlist,tile) $(call level_spef,tile) $(FLAT_TILE_SDC)
	$(call flat_timing,tile,$(FLAT_TILE),$(HANDOFF))

# An input budget longer than the period on ch_data[13]: the session must fail on that port alone
FLAT_BAD_BUDGET := tests/cases/flat_bad_budget.sdc
FLAT_FAILING := $(CHECKS)/flat_failing/func_slow.txt

check-flat-failing: $(call level_netlist,tile) $(call level_spef,tile) $(HANDOFF)/dedisp_tile.func.slow.sdc \
  $(FLAT_BAD_BUDGET)
	@mkdir -p $(dir $(FLAT_FAILING))
	! $(call flat_session,$(FLAT_TILE) SDC="$(HANDOFF)/dedisp_tile.func.slow.sdc $(FLAT_BAD_BUDGET)",func,slow,$(FLAT_FAILING),127.5mhz)
	@grep '^FLAT TIMING FAIL' $(FLAT_FAILING:.txt=.log) | grep -F 'worst setup -' | grep -F '(ch_data[13] -> ' \
	  || { echo "FLAT TIMING FAILING CASE NOT REFUSED: $(FLAT_BAD_BUDGET), log $(FLAT_FAILING:.txt=.log)"; exit 1; }
	@echo "FLAT TIMING REFUSES: $(notdir $(FLAT_BAD_BUDGET)) fails the session on ch_data[13]"

# FRAMES_TRUNCATED through its saturation on the tile's RTL, and on a copy of
# the RTL with the saturation patched out, where the same run must fail
FRAMER_TB := tests/framer_saturation_tb.sv
FRAMER_PATCH := tests/cases/framer_no_saturation.patch
FRAMER_MUTANT = $(CHECKS)/framer_no_saturation
FRAMER_TIMEOUT ?= 600

# The bench's own clock gate model, because the kit's runs the check about
# thirty times slower.
FRAMER_MODELS := tb/models/sg13g2_slgcp_1.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-framer-saturation check-framer-saturation-refuses

# $(call framer_run,RTL,OUT) leaves files.f, simulation.log and status in OUT
define framer_run
	@mkdir -p $(2)
	printf '%s\n' +define+FUNCTIONAL $(abspath $(FRAMER_MODELS)) > $(2)/files.f
	sed 's|^rtl/|$(abspath $(1))/|' $(1)/tile.f >> $(2)/files.f
	echo $(abspath $(FRAMER_TB)) >> $(2)/files.f
	timeout $(FRAMER_TIMEOUT) $(CHECK_SIMULATOR) --top framer_saturation_tb -f $(2)/files.f \
	  > $(2)/simulation.log 2>&1; echo $$? > $(2)/status
	@grep '^block ' $(2)/simulation.log | tail -n 6; grep '^FRAMER SATURATION' $(2)/simulation.log | head -n 16
endef

check-framer-saturation:
	$(call framer_run,rtl,$(CHECKS)/framer_saturation)
	@log=$(CHECKS)/framer_saturation/simulation.log; status=$$(cat $(CHECKS)/framer_saturation/status); \
	if [ "$$status" = 0 ] && grep -q '^FRAMER SATURATION PASS' $$log && \
	  ! grep -q '^FRAMER SATURATION \(FAIL\|ERROR\)' $$log; then \
	  echo "FRAMER SATURATION PASS: the RTL, log $$log"; \
	else tail -n 5 $$log; echo "FRAMER SATURATION FAIL: the RTL, status $$status, log $$log"; exit 1; fi

# The run counts as failing only when the first error is a FRAMES_TRUNCATED
# read, so a build error or a stall of the copy is no success here.
check-framer-saturation-refuses:
	rm -rf $(FRAMER_MUTANT)
	mkdir -p $(FRAMER_MUTANT)
	cp -R rtl $(FRAMER_MUTANT)/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(FRAMER_MUTANT) < $(FRAMER_PATCH)
	$(call framer_run,$(FRAMER_MUTANT)/rtl,$(FRAMER_MUTANT))
	@log=$(FRAMER_MUTANT)/simulation.log; status=$$(cat $(FRAMER_MUTANT)/status); \
	first=$$(grep -m 1 '^FRAMER SATURATION ERROR' $$log); \
	if [ "$$status" != 0 ] && [ "$$status" != 124 ] && grep -q '^FRAMER SATURATION FAIL' $$log && \
	  echo "$$first" | grep -q 'FRAMES_TRUNCATED'; then \
	  echo "FRAMER SATURATION REFUSES: $(notdir $(FRAMER_PATCH)) fails the run, log $$log"; \
	else echo "FRAMER SATURATION ACCEPTED: $(notdir $(FRAMER_PATCH)) was not caught, status $$status, log $$log"; \
	  exit 1; fi

# The bench's credit_check run on a copy of the RTL without the credit check (release 1.1's
# sequencer), where it must fail on CREDIT_ERROR or the credit count at the periods of both grades,
# each run with its own log. The build follows sign-off's bench build, with the bench's own clock
# gate model standing in for the kit's cell.
CREDIT_PATCH := tests/cases/no_credit_check.patch
CREDIT_MUTANT = $(CHECKS)/no_credit_check
CREDIT_PERIODS ?= 6.667 7.84
CREDIT_TIMEOUT ?= 300
CREDIT_MODELS = tb/models/sg13g2_slgcp_1.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CREDIT_BENCH = tb/dedisp_tile_tb_pkg.sv tb/dedisp_tile_tb.sv

# $(call bench_build,RTL FILE LIST,BENCH FILES,OUT,NAME) builds the bench into OUT/obj/bench
define bench_build
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -j $(CHECK_THREADS) --Mdir $(3)/obj --top-module dedisp_tile_tb -o bench \
	  $(CREDIT_MODELS) -f $(1) $(2) > $(3)/build.log 2>&1 \
	  || { tail -n 20 $(3)/build.log; echo "$(4) ERROR: the bench did not build, log $(3)/build.log"; exit 1; }
endef

.PHONY: check-credit-refuses check-clock-refuses

# A build error, a crash or a time-out is no refusal: each run must end in BENCH FAIL with a
# failed check of CREDIT_ERROR or of the count.
check-credit-refuses:
	rm -rf $(CREDIT_MUTANT)
	mkdir -p $(CREDIT_MUTANT)
	cp -R rtl $(CREDIT_MUTANT)/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(CREDIT_MUTANT) < $(CREDIT_PATCH)
	sed 's|^rtl/|$(abspath $(CREDIT_MUTANT))/rtl/|' rtl/tile.f > $(CREDIT_MUTANT)/rtl.f
	$(call bench_build,$(CREDIT_MUTANT)/rtl.f,$(CREDIT_BENCH),$(CREDIT_MUTANT),CREDIT CHECK)
	@for period in $(CREDIT_PERIODS); do \
	  timeout $(CREDIT_TIMEOUT) $(CREDIT_MUTANT)/obj/bench +verilator+seed+1 +test=credit_check +period_ns=$$period \
	    > $(CREDIT_MUTANT)/simulation_$$period.log 2>&1; echo $$? > $(CREDIT_MUTANT)/status_$$period; done
	@refused=0; for period in $(CREDIT_PERIODS); do \
	log=$(CREDIT_MUTANT)/simulation_$$period.log; status=$$(cat $(CREDIT_MUTANT)/status_$$period); \
	last=$$(grep -v '^- ' $$log | grep -v '^SIGNOFF' | grep -v '^$$' | tail -n 1); \
	if [ "$$status" = 0 ] && [ "$$last" = "BENCH FAIL" ] && ! grep -q '^%Error' $$log && \
	  grep -q '^BENCH ERROR.*\(CREDIT_ERROR\|credit count\)' $$log; then refused=$$((refused + 1)); \
	  echo "CREDIT CHECK REFUSES: $(notdir $(CREDIT_PATCH)) fails credit_check at $$period ns, $$(grep -c '^BENCH ERROR.*\(CREDIT_ERROR\|credit count\)' $$log) credit errors, log $$log"; \
	else echo "CREDIT CHECK ACCEPTED: $(notdir $(CREDIT_PATCH)) was not refused by credit_check at $$period ns, status $$status, last line '$$last', log $$log"; \
	fi; done; test $$refused -eq $(words $(CREDIT_PERIODS))

# The bench's clock generation with the generator that tests/cases/old_clock_generator.sed puts
# back (each half period rounded to the grid on its own): a run at 6.667 ns must fail on the mean
# period, and the same run of the unchanged bench must pass.
CLOCK_CASE := tests/cases/old_clock_generator.sed
CLOCK_REFUSED = $(CHECKS)/clock_refuses
CLOCK_PERIOD_NS ?= 6.667
CLOCK_RUN ?= +test=workload

check-clock-refuses:
	rm -rf $(CLOCK_REFUSED)
	mkdir -p $(CLOCK_REFUSED)/case $(CLOCK_REFUSED)/bench
	sed -f $(CLOCK_CASE) tb/dedisp_tile_tb.sv > $(CLOCK_REFUSED)/case/dedisp_tile_tb.sv
	@if cmp -s tb/dedisp_tile_tb.sv $(CLOCK_REFUSED)/case/dedisp_tile_tb.sv; then \
	  echo "CLOCK CASE NOT MADE: $(notdir $(CLOCK_CASE)) changes nothing in tb/dedisp_tile_tb.sv"; exit 1; fi
	sed 's|^rtl/|$(abspath rtl)/|' rtl/tile.f > $(CLOCK_REFUSED)/rtl.f
	$(call bench_build,$(CLOCK_REFUSED)/rtl.f,tb/dedisp_tile_tb_pkg.sv $(CLOCK_REFUSED)/case/dedisp_tile_tb.sv,$(CLOCK_REFUSED)/case,CLOCK CHECK)
	$(call bench_build,$(CLOCK_REFUSED)/rtl.f,$(CREDIT_BENCH),$(CLOCK_REFUSED)/bench,CLOCK CHECK)
	@for side in case bench; do \
	  timeout $(CREDIT_TIMEOUT) $(CLOCK_REFUSED)/$$side/obj/bench +verilator+seed+1 $(CLOCK_RUN) +period_ns=$(CLOCK_PERIOD_NS) \
	    > $(CLOCK_REFUSED)/$$side/simulation.log 2>&1; echo $$? > $(CLOCK_REFUSED)/$$side/status; done
	@case=$(CLOCK_REFUSED)/case/simulation.log; bench=$(CLOCK_REFUSED)/bench/simulation.log; \
	last_case=$$(grep -v '^- ' $$case | grep -v '^SIGNOFF' | grep -v '^$$' | tail -n 1); \
	last_bench=$$(grep -v '^- ' $$bench | grep -v '^SIGNOFF' | grep -v '^$$' | tail -n 1); \
	if [ "$$(cat $(CLOCK_REFUSED)/case/status)" = 0 ] && [ "$$last_case" = "BENCH FAIL" ] && \
	  grep -q '^BENCH ERROR.*clk mean period' $$case; then \
	  echo "CLOCK CHECK REFUSES: $(notdir $(CLOCK_CASE)) fails $(CLOCK_RUN) at $(CLOCK_PERIOD_NS) ns on the mean period: $$(grep -m 1 -o 'clk mean period.*' $$case)"; \
	else echo "CLOCK CHECK ACCEPTED: $(notdir $(CLOCK_CASE)) was not refused on the mean period, status $$(cat $(CLOCK_REFUSED)/case/status), last line '$$last_case', log $$case"; \
	  exit 1; fi; \
	if [ "$$(cat $(CLOCK_REFUSED)/bench/status)" = 0 ] && [ "$$last_bench" = "BENCH PASS" ]; then \
	  echo "CLOCK CHECK PASSES: the unchanged bench passes $(CLOCK_RUN) at $(CLOCK_PERIOD_NS) ns, log $$bench"; \
	else echo "CLOCK CHECK FAILS: the unchanged bench fails $(CLOCK_RUN) at $(CLOCK_PERIOD_NS) ns, status $$(cat $(CLOCK_REFUSED)/bench/status), last line '$$last_bench', log $$bench"; \
	  exit 1; fi
