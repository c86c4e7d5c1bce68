# The project's own checks on release 1.2's ECO, with the rules of checks.mk and equiv.mk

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

# the simulator of the release's checks, with its cache beside these
ECO_SIMULATOR = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  --timescale 1ns/1ps --cache $(abspath $(ECO_CHECKS))/poppy

# $(call eco_report,REPORT,COMMAND) keeps the command's output in REPORT and shows it
define eco_report
	@mkdir -p $(dir $(1))
	$(2) > $(1); status=$$?; cat $(1); exit $$status
endef

.PHONY: check-eco-scan check-eco-reset check-eco-reset-rtl check-eco-reset-netlist check-eco-reset-refuses \
  check-eco-flat equiv-eco

# Scan shift through every chain, and the top's chains against the routed top before the ECO
ECO_CHAINS_BEFORE = $(TILE_RESULTS)/reports/scan_chains.txt

check-eco-scan:
	$(call eco_report,$(ECO_CHECKS)/scan.txt,$(PYTHON) scripts/scan_shift.py --level tile \
	  --netlist $(ECO_NETLIST) --part-netlist $(ECO_PART_NETLIST) --out $(ECO_CHECKS)/scan \
	  --simulator "$(ECO_SIMULATOR) --top scan_shift_tb" --cell-models $(CHECK_MODELS))
	@awk 'FNR == NR { gsub(/[^0-9]/, "", $$1); before[$$1] = $$4; next } \
	  /^chain [0-9]+:/ { chain = $$2 + 0; if (chain in before) \
	    printf "chain %d: %d flip-flops before the ECO, %d after (%+d)\n", \
	      chain, before[chain], $$6, $$6 - before[chain] }' \
	  $(ECO_CHAINS_BEFORE) $(ECO_CHECKS)/scan.txt | tee $(ECO_CHECKS)/scan_lengths.txt
	@test -s $(ECO_CHECKS)/scan_lengths.txt || { echo "SCAN SHIFT FAIL: no chain paired with $(ECO_CHAINS_BEFORE)"; exit 1; }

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

# The final netlist with the reset pin of credit_error tied high: the check must fail and name that register
ECO_RESET_CASE := tests/cases/eco_credit_error_no_reset.sed
ECO_RESET_REFUSED = $(ECO_CHECKS)/reset_refuses

check-eco-reset-refuses:
	@mkdir -p $(ECO_RESET_REFUSED)
	sed -f $(ECO_RESET_CASE) $(ECO_NETLIST) > $(ECO_RESET_REFUSED)/6_final.v
	@if cmp -s $(ECO_NETLIST) $(ECO_RESET_REFUSED)/6_final.v; then \
	  echo "RESET X CASE NOT MADE: $(notdir $(ECO_RESET_CASE)) changes nothing in $(ECO_NETLIST)"; exit 1; fi
	@report=$(ECO_RESET_REFUSED)/report.txt; \
	$(ECO_RESET) --netlist $(ECO_RESET_REFUSED)/6_final.v --part-netlist $(ECO_PART_NETLIST) \
	  --out $(ECO_RESET_REFUSED) > $$report; status=$$?; cat $$report; \
	if [ $$status -ne 0 ] && grep '^RESET X FAIL' $$report \
	  | grep -q 'registers unknown after reset, .*u_sequencer\.credit_error\b'; then \
	  echo "RESET X REFUSES: $(notdir $(ECO_RESET_CASE)) fails the check on u_sequencer.credit_error"; \
	else echo "RESET X ACCEPTED: $(notdir $(ECO_RESET_CASE)) was not caught, status $$status, report $$report"; \
	  exit 1; fi

# Flat timing of both levels on the ECO's database, each session beside the release's own
# a session's inputs, with the mode and corner of the loop below
ECO_FLAT_SESSION = $(FLAT_PART) TILE_NETLIST=$(ECO_NETLIST) TILE_SPEF=$(ECO_SPEF) \
  SDC=$(HANDOFF)/dedisp_tile.$$mode.$$corner.sdc
ECO_FLAT_RELEASE ?= $(CHECKS)/flat_tile
eco_slacks := s/^FLAT TIMING [A-Z]*: .*, worst setup \([-0-9.]*\) ns.*, hold \([-0-9.]*\) ns.*/\1 \2/p

check-eco-flat:
	@rm -rf $(ECO_CHECKS)/flat
	@mkdir -p $(ECO_CHECKS)/flat
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; log=$(ECO_CHECKS)/flat/$$session.log; \
	  $(call flat_session,$(ECO_FLAT_SESSION),$$mode,$$corner,$(ECO_CHECKS)/flat/$$session.txt) || failed=$$((failed + 1)); \
	  grep -h '^FLAT TIMING' $$log || { echo "FLAT TIMING FAIL: $$session stopped"; grep -m3 -i error $$log; \
	    failed=$$((failed + 1)); }; \
	done; \
	cat $(addprefix $(ECO_CHECKS)/flat/,$(addsuffix .txt,$(FLAT_SESSIONS))) > $(ECO_CHECKS)/flat.txt 2>/dev/null; \
	\
	compare=$(ECO_CHECKS)/flat_compare.txt; \
	printf '%-11s %25s %25s\n' session 'setup ns: release, ECO' 'hold ns: release, ECO' > $$compare; \
	for session in $(FLAT_SESSIONS); do \
	  release=$$(sed -n '$(eco_slacks)' $(ECO_FLAT_RELEASE)/$$session.txt 2>/dev/null); \
	  eco=$$(sed -n '$(eco_slacks)' $(ECO_CHECKS)/flat/$$session.txt 2>/dev/null); \
	  if [ -z "$$release" ] || [ -z "$$eco" ]; then \
	    echo "FLAT TIMING FAIL: $$session lacks figures in $(ECO_FLAT_RELEASE) (make check-flat-tile) or in the ECO's"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  echo $$session $$release $$eco | awk '{ printf "%-11s %8.3f %7.3f %+8.3f %8.3f %7.3f %+8.3f\n", \
	    $$1, $$2, $$4, $$4 - $$2, $$3, $$5, $$5 - $$3 }' >> $$compare; \
	done; \
	cat $$compare; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS: ECO, 4 sessions, report $(ECO_CHECKS)/flat.txt"; \
	else echo "FLAT TIMING FAIL: ECO, $$failed problems, report $(ECO_CHECKS)/flat.txt"; exit 1; fi

# Final netlist against the patched RTL, with the ECO's synthesis as hints
equiv-eco:
	@test -f $(ECO_RTL_LIST) || { echo "eco/tile: no patched RTL list at $(ECO_RTL_LIST)"; exit 1; }
	$(call equiv,eco/tile,dedisp_tile,$(ECO_LAYOUT),$(ECO)/synth.v,$(EQ_TILE_LIBS),clk hclk,--blackbox dedisp_part,$(ECO_NETLIST),$(ECO_RTL_LIST))
