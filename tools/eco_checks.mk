# The project's own checks on release 2.1's ECO, with the rules of checks.mk and equiv.mk

ECO ?= $(BUILD)/eco
ECO_SRC ?= $(ECO)/src
ECO_LAYOUT ?= $(ECO)/layout
ECO_CHECKS ?= $(ECO)/checks

# The ECO's products are read as they stand and named as no prerequisite, so that a check
# never starts the ECO stage or the tile flow. Each script fails on a missing file.
ECO_NETLIST := $(ECO_LAYOUT)/6_final.v
ECO_SPEF := $(ECO_LAYOUT)/6_final.spef
ECO_PART_NETLIST := $(PART_RESULTS)/6_final.v
ECO_RTL_LIST := $(ECO_SRC)/rtl/tile.f

# the simulator of the base's checks, with its cache beside these
ECO_SIMULATOR = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  --timescale 1ns/1ps --cache $(abspath $(ECO_CHECKS))/poppy

# $(call eco_report,REPORT,COMMAND) keeps the command's output in REPORT and shows it
define eco_report
	@mkdir -p $(dir $(1))
	$(2) > $(1); status=$$?; cat $(1); exit $$status
endef

.PHONY: check-eco-scan check-eco-reset check-eco-reset-rtl check-eco-reset-netlist check-eco-flat \
  check-eco-bench-base check-base-bench-eco equiv-eco

# Scan shift through every chain, and the top's chains against the base's routed top: a
# metal-only change leaves every chain as it was
ECO_CHAINS_BEFORE = $(TILE_RESULTS)/reports/scan_chains.txt

check-eco-scan:
	$(call eco_report,$(ECO_CHECKS)/scan.txt,$(PYTHON) scripts/scan_shift.py --level tile \
	  --netlist $(ECO_NETLIST) --part-netlist $(ECO_PART_NETLIST) --out $(ECO_CHECKS)/scan \
	  --simulator "$(ECO_SIMULATOR) --top scan_shift_tb" --cell-models $(CHECK_MODELS))
	@awk 'FNR == NR { gsub(/[^0-9]/, "", $$1); before[$$1] = $$4; next } \
	  /^chain [0-9]+:/ { chain = $$2 + 0; if (chain in before) { paired++; \
	    printf "chain %d: %d flip-flops before the ECO, %d after\n", chain, before[chain], $$6; \
	    if ($$6 != before[chain]) changed++ } } \
	  END { if (!paired) { print "SCAN SHIFT FAIL: no chain paired with the base"; exit 1 } \
	    if (changed) { print "SCAN CHAINS CHANGED: " changed " chains differ from the base"; exit 1 } \
	    print "SCAN CHAINS UNCHANGED: " paired " chains as long as the base'"'"'s" }' \
	  $(ECO_CHAINS_BEFORE) $(ECO_CHECKS)/scan.txt > $(ECO_CHECKS)/scan_lengths.txt; \
	  status=$$?; cat $(ECO_CHECKS)/scan_lengths.txt; exit $$status

# Control outputs and the credit check's registers after reset, in the final netlist and the patched RTL
ECO_REGISTERS := u_sequencer.credit_error u_sequencer.credit_depth[*]
ECO_RESET = $(PYTHON) scripts/reset_x_check.py --level tile \
  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') \
  --simulator "$(ECO_SIMULATOR) --top reset_x_tb" --cell-models $(CHECK_MODELS)

check-eco-reset: check-eco-reset-netlist check-eco-reset-rtl

check-eco-reset-netlist:
	$(call eco_report,$(ECO_CHECKS)/reset_netlist.txt,$(ECO_RESET) --netlist $(ECO_NETLIST) \
	  --part-netlist $(ECO_PART_NETLIST) --out $(ECO_CHECKS)/reset_netlist)

check-eco-reset-rtl:
	$(call eco_report,$(ECO_CHECKS)/reset_rtl.txt,$(ECO_RESET) --rtl-list $(ECO_RTL_LIST) --out $(ECO_CHECKS)/reset_rtl)

# Flat timing of both levels on the ECO's database at both grades, each session beside the base's own
ECO_HANDOFF_DIR ?= $(ECO)/handoff
ECO_FLAT_BASE ?= $(CHECKS)/flat_tile
ECO_FLAT = $(FLAT_PART) TILE_NETLIST=$(ECO_NETLIST) TILE_SPEF=$(ECO_SPEF)
eco_slacks := s/^FLAT TIMING [A-Z]*: .*, worst setup \([-0-9.]*\) ns.*, hold \([-0-9.]*\) ns.*/\1 \2/p

check-eco-flat:
	@rm -rf $(ECO_CHECKS)/flat
	@mkdir -p $(ECO_CHECKS)/flat
	@failed=0; for grade in $(FLAT_GRADES); do tag=$$([ $$grade = 150mhz ] && echo _150mhz); \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(call flat_session,$(ECO_FLAT) SDC=$(ECO_HANDOFF_DIR)/dedisp_tile$$tag.$$mode.$$corner.sdc,$$mode,$$corner,$(ECO_CHECKS)/flat/$$grade.$$session.txt,$$grade) \
	    || failed=$$((failed + 1)); \
	  grep -h '^FLAT TIMING' $(ECO_CHECKS)/flat/$$grade.$$session.log || { echo "FLAT TIMING FAIL: $$grade $$session stopped"; \
	    failed=$$((failed + 1)); }; \
	done; done; \
	compare=$(ECO_CHECKS)/flat_compare.txt; \
	printf '%-20s %25s %25s\n' session 'setup ns: base, ECO' 'hold ns: base, ECO' > $$compare; \
	for grade in $(FLAT_GRADES); do for session in $(FLAT_SESSIONS); do \
	  base=$$(sed -n '$(eco_slacks)' $(ECO_FLAT_BASE)/$$grade.$$session.txt 2>/dev/null); \
	  eco=$$(sed -n '$(eco_slacks)' $(ECO_CHECKS)/flat/$$grade.$$session.txt 2>/dev/null); \
	  if [ -z "$$base" ] || [ -z "$$eco" ]; then \
	    echo "FLAT TIMING FAIL: $$grade $$session lacks figures in $(ECO_FLAT_BASE) (make check-flat-tile) or in the ECO's"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  echo $$grade.$$session $$base $$eco | awk '{ printf "%-20s %8.3f %7.3f %+8.3f %8.3f %7.3f %+8.3f\n", \
	    $$1, $$2, $$4, $$4 - $$2, $$3, $$5, $$5 - $$3 }' >> $$compare; \
	done; done; \
	cat $$compare; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS: ECO, 8 sessions at both grades, report $$compare"; \
	else echo "FLAT TIMING FAIL: ECO, $$failed problems, report $$compare"; exit 1; fi

# The ECO's bench runs on the base's RTL: every one of them must fail
ECO_BENCH_BASE := $(ECO_CHECKS)/bench_base
ECO_BENCH_RUNS ?= status_clear clear_timing clear_resets
ECO_BENCH_SOURCES = $(shell cat rtl/tile.f) tb/models/sg13g2_slgcp_1.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(ECO_SRC)/tb/dedisp_tile_tb_pkg.sv $(ECO_SRC)/tb/dedisp_tile_tb.sv

check-eco-bench-base:
	@mkdir -p $(ECO_BENCH_BASE)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j $(CHECK_THREADS) \
	  --Mdir $(ECO_BENCH_BASE)/obj --top-module dedisp_tile_tb -o dedisp_tile_tb \
	  $(ECO_BENCH_SOURCES) > $(ECO_BENCH_BASE)/build.log 2>&1 || { tail -5 $(ECO_BENCH_BASE)/build.log; exit 1; }
	@failed=0; for run in $(ECO_BENCH_RUNS); do log=$(ECO_BENCH_BASE)/$$run.log; \
	  $(ECO_BENCH_BASE)/obj/dedisp_tile_tb +test=$$run +period_ns=7.84 > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "ECO BENCH ON BASE: $$run passes on the base's RTL, log $$log"; failed=1; \
	  else echo "ECO BENCH ON BASE: $$run fails on the base's RTL as it must: $$(grep -m1 'BENCH ERROR\|BENCH FAIL' $$log)"; fi; \
	done; exit $$failed

# The base's bench on the ECO's RTL: every one of its runs must still pass
ECO_RTL_BASE_BENCH := $(ECO_CHECKS)/base_bench
ECO_BASE_RUNS := workload jitter jitter_4 resets framing tables reload vectors credit_check

check-base-bench-eco:
	@mkdir -p $(ECO_RTL_BASE_BENCH)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j $(CHECK_THREADS) \
	  --Mdir $(ECO_RTL_BASE_BENCH)/obj --top-module dedisp_tile_tb -o dedisp_tile_tb \
	  $(shell cat $(ECO_SRC)/rtl/tile.f 2>/dev/null | sed 's|^rtl/|$(ECO_SRC)/rtl/|') tb/models/sg13g2_slgcp_1.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  tb/dedisp_tile_tb_pkg.sv tb/dedisp_tile_tb.sv > $(ECO_RTL_BASE_BENCH)/build.log 2>&1 \
	  || { tail -5 $(ECO_RTL_BASE_BENCH)/build.log; exit 1; }
	@failed=0; for run in $(ECO_BASE_RUNS); do log=$(ECO_RTL_BASE_BENCH)/$$run.log; \
	  case $$run in jitter_4) args="+test=jitter +credits=4";; *) args="+test=$$run";; esac; \
	  $(ECO_RTL_BASE_BENCH)/obj/dedisp_tile_tb $$args +period_ns=7.84 > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "BASE BENCH ON ECO: $$run passes"; \
	  else echo "BASE BENCH ON ECO: $$run fails, log $$log"; failed=1; fi; \
	done; exit $$failed

# Final netlist against the patched RTL, with the ECO's synthesis as hints
equiv-eco:
	@test -f $(ECO_RTL_LIST) || { echo "eco/tile: no patched RTL list at $(ECO_RTL_LIST)"; exit 1; }
	$(call equiv,eco/tile,dedisp_tile,$(ECO_LAYOUT),$(ECO)/synth.v,$(EQ_TILE_LIBS),clk hclk,--blackbox dedisp_part,$(ECO_NETLIST),$(ECO_RTL_LIST))
