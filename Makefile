# Wexford-DEDISP: RTL to GDS for dedisp_part and dedisp_tile

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= /usr/bin/python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
export PDK_ROOT FLOW_HOME

.DEFAULT_GOAL := handoff

include flow/flow.mk
include tools/synth.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk

.PHONY: model bench mutants place route gds abstract handoff early layout-check checks check-targets check-targets-refuses \
  power-sources check-power-sources signoff ci clean

# Reference model
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# Sign-off files and design descriptions of the 150 MHz grade, from the 127.5 MHz ones
.PHONY: grade-config check-grade-config check-grade-config-refuses
grade-config:
	$(PYTHON) scripts/grade_config.py --write

check-grade-config:
	$(PYTHON) scripts/grade_config.py

# a line added to the top's 127.5 MHz file alone must make the grade's copy stale
GRADE_STALE := $(BUILD)/checks/grade_stale
check-grade-config-refuses:
	rm -rf $(GRADE_STALE)
	mkdir -p $(GRADE_STALE)/signoff $(GRADE_STALE)/designs
	cp signoff/*.toml $(GRADE_STALE)/signoff/
	cp design.json $(GRADE_STALE)/
	cp designs/*.json $(GRADE_STALE)/designs/
	echo 'patience = 5' >> $(GRADE_STALE)/signoff/dedisp_tile.toml
	! $(PYTHON) scripts/grade_config.py --root $(GRADE_STALE) > $(GRADE_STALE)/check.log 2>&1
	grep -q 'FAIL, stale or missing: signoff/dedisp_tile_150mhz.toml;' $(GRADE_STALE)/check.log
	@echo "GRADE CONFIG REFUSES: a stale copy of the 150 MHz grade's sign-off file fails the comparison"

# Top-level signal wires off a band along the tile's outline, pin stubs aside
OUTLINE_STUB ?= 1
OUTLINE_CASE := $(BUILD)/checks/outline_band_case
.PHONY: check-outline-band check-outline-band-refuses
check-outline-band:
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/check_outline_band.py --def $(BUILD)/tile/6_final.def --lef $(TECH_LEF) \
	  --band $(OUTLINE_BAND) --stub $(OUTLINE_STUB) --pending tests/pending --level dedisp_tile \
	  --report $(BUILD)/checks/outline_band.txt

# a jog along the east edge and a via by the south edge must fail with exactly the expected summary,
# and the same nets moved off the band must pass
check-outline-band-refuses:
	mkdir -p $(OUTLINE_CASE)
	$(PYTHON) scripts/check_outline_band.py --def tests/cases/outline_band_jog.def --lef $(TECH_LEF) --band 3 \
	  --report $(OUTLINE_CASE)/jog.txt > $(OUTLINE_CASE)/jog.log; test $$? -eq 1
	grep -v '^#' tests/cases/outline_band_jog.txt | diff -u - $(OUTLINE_CASE)/jog.log
	$(PYTHON) scripts/check_outline_band.py --def tests/cases/outline_band_clear.def --lef $(TECH_LEF) --band 3 \
	  --report $(OUTLINE_CASE)/clear.txt > $(OUTLINE_CASE)/clear.log
	grep -v '^#' tests/cases/outline_band_clear.txt | diff -u - $(OUTLINE_CASE)/clear.log
	$(PYTHON) scripts/check_outline_band.py --def tests/cases/outline_band_jog.def --lef $(TECH_LEF) --band 3 \
	  --pending tests/cases/outline_band_pending.txt --level case > $(OUTLINE_CASE)/pending.log; test $$? -eq 1
	grep -qx 'OUTLINE BAND FAIL: 4 shapes of 2 nets inside the 3.00 um band (east 3, south 1), 1 net not pending' \
	  $(OUTLINE_CASE)/pending.log
	@echo "OUTLINE BAND REFUSES: the jog case fails as expected, also with one of its nets pending, and its clear copy passes"

# Spare groups within reach of every standard cell of a placed level. SPARE_DEF and SPARE_MAX_UM have
# no default, and SPARE_REGIONS takes NAME:x0,y0,x1,y1 words in um for the count by region.
SPARE_LEFS ?= $(SC_LEF) $(TILE_LEFS)
SPARE_CASE := $(BUILD)/checks/spare_distance_case
.PHONY: check-spare-distance check-spare-distance-refuses
check-spare-distance:
	@test -n "$(SPARE_DEF)" -a -n "$(SPARE_MAX_UM)" || { echo "SPARE DISTANCE FAIL: set SPARE_DEF and SPARE_MAX_UM"; exit 1; }
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/spare_distance.py --def $(SPARE_DEF) --lef $(SPARE_LEFS) --max-um $(SPARE_MAX_UM) \
	  $(foreach region,$(SPARE_REGIONS),--region $(region)) --report $(BUILD)/checks/spare_distance.txt

# Both levels' routed DEFs against the plan's bounds (Wexford-DEDISP plan, Spare cells). The top's
# standard cells stand in a west strip and an east region, on either side of the partition column.
SPARE_DISTANCE_PART := 200
SPARE_DISTANCE_TILE := 400
TILE_REGIONS := west:0,0,1000,2510 east:1000,0,2052,2510
.PHONY: check-spares
check-spares:
	$(MAKE) check-spare-distance SPARE_DEF=$(BUILD)/part/6_final.def SPARE_MAX_UM=$(SPARE_DISTANCE_PART) \
	  SPARE_LEFS="$(SC_LEF) $(PART_SRAM_LEFS)"
	cp $(BUILD)/checks/spare_distance.txt $(BUILD)/checks/spare_distance_part.txt
	$(MAKE) check-spare-distance SPARE_DEF=$(BUILD)/tile/6_final.def SPARE_MAX_UM=$(SPARE_DISTANCE_TILE) \
	  SPARE_REGIONS="$(TILE_REGIONS)"
	cp $(BUILD)/checks/spare_distance.txt $(BUILD)/checks/spare_distance_tile.txt

# the east end of the corner case lies 55 um from both groups and must fail with exactly this line,
# and a third group there must clear it
check-spare-distance-refuses:
	mkdir -p $(SPARE_CASE)
	$(PYTHON) scripts/spare_distance.py --def tests/cases/spare_distance_corner.def --lef $(SC_LEF) --max-um 40 \
	  --bin-um 10 > $(SPARE_CASE)/corner.log; test $$? -eq 1
	grep -qx 'SPARE DISTANCE FAIL: largest distance 55.26 um exceeds 40.00 um, u_logic_7 at (109.92, 1.89) um, nearest group 2' \
	  $(SPARE_CASE)/corner.log
	$(PYTHON) scripts/spare_distance.py --def tests/cases/spare_distance_clear.def --lef $(SC_LEF) --max-um 40 \
	  --bin-um 10 > $(SPARE_CASE)/clear.log
	grep -qx 'SPARE DISTANCE PASS: largest distance 32.82 um within 40.00 um, 3 groups for 32 cells, u_logic_0 at (4.56, 1.89) um, nearest group 1' \
	  $(SPARE_CASE)/clear.log
	@echo "SPARE DISTANCE REFUSES: the corner case fails as expected and its clear twin passes"

# Testbench on the RTL, as sign-off runs it
bench:
	$(SIGNOFF) run signoff/dedisp_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tile
	$(SIGNOFF) run signoff/dedisp_part.toml --only lock,design,bench --out $(BUILD)/signoff/bench_part

mutants:
	$(SIGNOFF) run signoff/dedisp_tile.toml --only mutants --out $(BUILD)/signoff/mutants_tile

# Layout of both levels
place: $(BUILD)/part/3_place.odb $(BUILD)/tile/3_place.odb
route: $(BUILD)/part/6_final.def $(BUILD)/tile/6_final.def
gds: $(BUILD)/part/6_final.gds $(BUILD)/tile/6_final.gds
abstract: $(BUILD)/part/dedisp_part.lef $(BUILD)/part/dedisp_part_slow.lib \
  $(BUILD)/part/dedisp_part_typ.lib $(BUILD)/part/dedisp_part_fast.lib

# Hand-off views for chip integration, once both levels are routed: the layout
# views, the tile's abstract and the stand-alone constraints (flow/handoff.mk)
handoff: gds abstract
	$(MAKE) handoff-views handoff-sdc
	ls -l $(HANDOFF)

# Constraints and taps of each placed level
early: $(BUILD)/part/3_place.def $(BUILD)/tile/3_place.def
	$(SIGNOFF) run signoff/dedisp_part.toml --early $(BUILD)/part/3_place.def --out $(BUILD)/signoff/early_part
	$(SIGNOFF) run signoff/dedisp_tile.toml --early $(BUILD)/tile/3_place.def --out $(BUILD)/signoff/early_tile

# Landing check of each routed level against the pending list
$(BUILD)/%/layout_check.txt: $(BUILD)/%/6_final.odb $(FLOW_DIR)/common/check_layout.tcl
	$(call stage,$(FLOW_DIR)/common/check_layout.tcl,layout_check)
	grep '^LAYOUT ' $(@D)/logs/layout_check.log > $@

layout-check: $(BUILD)/part/layout_check.txt $(BUILD)/tile/layout_check.txt
	$(PYTHON) scripts/pending_gate.py dedisp_part $(BUILD)/part/layout_check.txt
	$(PYTHON) scripts/pending_gate.py dedisp_tile $(BUILD)/tile/layout_check.txt

# The project's own checks of what sign-off does not measure
checks: check-grade-config check-grade-config-refuses check-outline-band check-outline-band-refuses check-spares \
  check-spare-distance-refuses bus-record check-bus-record-refuses check-metal-density-refuses check-targets check-targets-refuses check-scan check-scan-refuses check-reset check-reset-refuses check-credit-refuses check-clock-refuses credit-periods check-crossing-refuses check-flat check-flat-failing check-framer-saturation check-framer-saturation-refuses \
  check-power-sources antenna-strict-refuses check-floorplans check-grid check-grid-refuses

.PHONY: check-floorplans check-grid check-grid-refuses
check-floorplans:
	$(PYTHON) scripts/check_floorplan.py part $(BUILD)/part
	$(PYTHON) scripts/check_floorplan.py tile $(BUILD)/tile

check-grid:
	$(KLAYOUT_PYTHON) scripts/check_grid.py $(BUILD)/tile/6_final.gds

# a Metal1 pin box 601 nm wide must fail
GRID_CASE := $(BUILD)/checks/grid_case
check-grid-refuses:
	mkdir -p $(GRID_CASE)
	$(KLAYOUT_PYTHON) scripts/check_grid.py tests/cases/offgrid_case.gds > $(GRID_CASE)/check.log; \
	  status=$$?; cat $(GRID_CASE)/check.log; test $$status -eq 1
	grep -qxF 'GRID FAIL: 1 of 1 shapes off the 5 nm grid outside RM_IHPSG13_* cells' $(GRID_CASE)/check.log
	@echo "GRID REFUSES: the off-grid case fails as expected"

TARGETS_LEFS := $(SC_LEF) $(SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
TARGETS_PART = --part-def $(BUILD)/part/3_place.def --tile-synth $(BUILD)/tile/synth.v --part-synth $(BUILD)/part/synth.v

check-targets:
	$(PYTHON) scripts/check_targets.py \
	  --tile-def $(lastword $(wildcard $(addprefix $(BUILD)/tile/,3_place.def 4_cts.def 5_1_grt.def 6_final.def))) \
	  $(TARGETS_PART) --lef $(TARGETS_LEFS) $(BUILD)/part/dedisp_part.lef

# Two wide channels, a far output flop, a pin off the east edge and an oversized die must fail. The
# partition's rows and both cell counts still come from the build, so the summary holds only while
# the partition meets its own targets.
TARGETS_CASE := $(BUILD)/checks/targets_case
check-targets-refuses:
	mkdir -p $(TARGETS_CASE)
	$(PYTHON) scripts/check_targets.py --tile-def tests/cases/targets_wide_channel.def $(TARGETS_PART) \
	  --lef $(TARGETS_LEFS) tests/cases/targets_partition.lef > $(TARGETS_CASE)/check.log; \
	  status=$$?; cat $(TARGETS_CASE)/check.log; test $$status -eq 1
	grep -qxF 'TARGETS FAIL: 3 of 7 (channels, output flops, die area)' $(TARGETS_CASE)/check.log
	@echo "TARGETS REFUSES: the wide-channel tile fails channels, output flops and die area"

# Worst setup and hold of the flow's final timing against sign-off's, at both grades
FLOW_AGREEMENT_CASE := $(BUILD)/checks/flow_agreement_case
GRADE_TIMING := $(foreach level,part tile,$(foreach grade,150mhz 127.5mhz,$(BUILD)/$(level)/reports/6_final_timing_$(grade)_scenes.txt))
.PHONY: check-flow-agreement check-flow-agreement-refuses
check-flow-agreement: $(GRADE_TIMING)
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/flow_agreement.py --build $(BUILD) --causes flow/agreement_causes.txt \
	  --table $(BUILD)/checks/flow_agreement.txt

# the top's setup raised by 200 ps in every scene, past its sign-off figure, must fail on dedisp_tile_150mhz
check-flow-agreement-refuses: $(GRADE_TIMING)
	rm -rf $(FLOW_AGREEMENT_CASE)
	mkdir -p $(FLOW_AGREEMENT_CASE)/part/reports $(FLOW_AGREEMENT_CASE)/tile/reports
	cp $(BUILD)/part/reports/6_final_timing_*_scenes.txt $(FLOW_AGREEMENT_CASE)/part/reports/
	cp $(BUILD)/tile/reports/6_final_timing_*_scenes.txt $(FLOW_AGREEMENT_CASE)/tile/reports/
	awk 'NR > 1 { $$3 = sprintf("%.3f", $$3 + 0.200) } { print }' $(BUILD)/tile/reports/6_final_timing_150mhz_scenes.txt \
	  > $(FLOW_AGREEMENT_CASE)/tile/reports/6_final_timing_150mhz_scenes.txt
	$(PYTHON) scripts/flow_agreement.py --build $(FLOW_AGREEMENT_CASE) --causes flow/agreement_causes.txt \
	  $(foreach name,dedisp_part_150mhz dedisp_part dedisp_tile_150mhz dedisp_tile,--signoff $(name)=$(BUILD)/signoff/$(name)) \
	  > $(FLOW_AGREEMENT_CASE)/check.log; test $$? -eq 1
	grep -q '^dedisp_tile_150mhz .*setup .*DIFFERS' $(FLOW_AGREEMENT_CASE)/check.log
	@echo "FLOW AGREEMENT REFUSES: 200 ps more setup in the flow's report fails the comparison"

# Power sources of the top's sign-off file, from the bumps that the IR stage lands on the grid
power-sources: $(BUILD)/tile/ir.done
	$(PYTHON) scripts/power_sources.py signoff/dedisp_tile.toml $(BUILD)/tile/reports --write

check-power-sources: $(BUILD)/tile/ir.done
	$(PYTHON) scripts/power_sources.py signoff/dedisp_tile.toml $(BUILD)/tile/reports

# Every level from a clean checkout, then the whole sign-off and the project's own checks
# at both speed grades
signoff: handoff
	$(SIGNOFF) run signoff/dedisp_part_150mhz.toml --out $(BUILD)/signoff/dedisp_part_150mhz
	$(SIGNOFF) run signoff/dedisp_part.toml --out $(BUILD)/signoff/dedisp_part
	$(SIGNOFF) run signoff/dedisp_tile_150mhz.toml --out $(BUILD)/signoff/dedisp_tile_150mhz
	$(SIGNOFF) run signoff/dedisp_tile.toml --out $(BUILD)/signoff/dedisp_tile
	@failed=""; \
	$(MAKE) -k checks || failed="$$failed checks"; \
	$(MAKE) -k check-flow-agreement check-flow-agreement-refuses || failed="$$failed flow-agreement"; \
	$(MAKE) handoff-check || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "PROJECT CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "PROJECT CHECKS PASS: checks, flow agreement and hand-off check"

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/part $(BUILD)/tile $(BUILD)/handoff $(BUILD)/signoff

# Antennas by the kit's deck edited to count only diodes, on each level's GDS; run at every release
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict antenna-strict-refuses
antenna-strict: gds
	$(PYTHON) scripts/strict_antenna.py --gds $(BUILD)/part/6_final.gds --top dedisp_part --out $(BUILD)/antenna/part \
	  --threads $(ANTENNA_THREADS)
	$(PYTHON) scripts/strict_antenna.py --gds $(BUILD)/tile/6_final.gds --top dedisp_tile --out $(BUILD)/antenna/tile \
	  --threads $(ANTENNA_THREADS)

# one gate under a large plate must fail
antenna-strict-refuses:
	mkdir -p $(BUILD)/antenna/case
	$(KLAYOUT_PYTHON) tests/cases/antenna_case.py $(BUILD)/antenna/case/antenna_case.gds
	! $(PYTHON) scripts/strict_antenna.py --gds $(BUILD)/antenna/case/antenna_case.gds --top antenna_case \
	  --out $(BUILD)/antenna/case --threads 1
	grep -q '^STRICT ANTENNA FAIL: antenna_case: 7 markers on 1 gates' $(BUILD)/antenna/case/summary.txt
