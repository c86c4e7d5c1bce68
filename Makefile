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
include flow/square.mk
include tools/synth.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk
include atpg/atpg.mk
-include tools/patterns.mk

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

# Folders that the layout checks read and write, the drop-in's unless given
PART_RESULTS ?= $(BUILD)/part
TILE_RESULTS ?= $(BUILD)/tile
CHECKS ?= $(BUILD)/checks

# Top-level signal wires off a band along the tile's outline, pin stubs aside
OUTLINE_STUB ?= 1
OUTLINE_LEVEL ?= dedisp_tile
OUTLINE_CASE := $(BUILD)/checks/outline_band_case
.PHONY: check-outline-band check-outline-band-refuses
check-outline-band:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_outline_band.py --def $(TILE_RESULTS)/6_final.def --lef $(TECH_LEF) \
	  --band $(OUTLINE_BAND) --stub $(OUTLINE_STUB) --pending tests/pending --level $(OUTLINE_LEVEL) \
	  --report $(CHECKS)/outline_band.txt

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
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/spare_distance.py --def $(SPARE_DEF) --lef $(SPARE_LEFS) --max-um $(SPARE_MAX_UM) \
	  $(foreach region,$(SPARE_REGIONS),--region $(region)) --report $(CHECKS)/spare_distance.txt

# Both levels' routed DEFs against the plan's bounds (Wexford-DEDISP plan, Spare cells). The top's
# standard cells stand in a west strip and an east region, on either side of the partition column.
SPARE_DISTANCE_PART := 200
SPARE_DISTANCE_TILE := 400
TILE_REGIONS ?= west:0,0,1000,2510 east:1000,0,2052,2510
.PHONY: check-spares
check-spares:
	$(MAKE) check-spare-distance SPARE_DEF=$(PART_RESULTS)/6_final.def SPARE_MAX_UM=$(SPARE_DISTANCE_PART) \
	  SPARE_LEFS="$(SC_LEF) $(PART_SRAM_LEFS)" CHECKS=$(CHECKS)
	cp $(CHECKS)/spare_distance.txt $(CHECKS)/spare_distance_part.txt
	$(MAKE) check-spare-distance SPARE_DEF=$(TILE_RESULTS)/6_final.def SPARE_MAX_UM=$(SPARE_DISTANCE_TILE) \
	  SPARE_LEFS="$(SC_LEF) $(PLATFORM_DIR)/lef/$(TABLE_SRAM).lef $(PART_RESULTS)/dedisp_part.lef" \
	  SPARE_REGIONS="$(TILE_REGIONS)" CHECKS=$(CHECKS)
	cp $(CHECKS)/spare_distance.txt $(CHECKS)/spare_distance_tile.txt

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
place: $(BUILD)/part/3_place.odb $(BUILD)/tile/3_place.odb square-place
route: $(BUILD)/part/6_final.def $(BUILD)/tile/6_final.def square-route
gds: $(BUILD)/part/6_final.gds $(BUILD)/tile/6_final.gds square-gds
abstract: $(BUILD)/part/dedisp_part.lef $(BUILD)/part/dedisp_part_slow.lib \
  $(BUILD)/part/dedisp_part_typ.lib $(BUILD)/part/dedisp_part_fast.lib square-part-abstract

# Hand-off views of the drop-in and the square-slot derivative, once their levels are routed:
# the layout views, the tile's abstract, the stand-alone constraints (flow/handoff.mk) and each
# product's scan patterns (atpg/atpg.mk), the two ATPG runs side by side
handoff: gds abstract
	$(MAKE) handoff-views handoff-sdc
	$(MAKE) square-handoff-views square-handoff-sdc
	$(MAKE) -j 2 $(HANDOFF)/dedisp_tile.stil $(SQUARE)/handoff/dedisp_tile.stil
	ls -l $(HANDOFF) $(SQUARE)/handoff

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
  check-power-sources antenna-strict-refuses check-floorplans check-grid check-grid-refuses atpg-checks sim-join \
  check-join-refuses sim-race check-race-refuses

# Scan patterns of both products: the ATPG's small cases, each product's patterns simulated in full,
# planted faults and the flipped-bit case (atpg/atpg.mk, tools/patterns.mk)
.PHONY: atpg-checks atpg-tiles
atpg-checks: check-atpg-cases check-atpg-cases-refuses atpg-tiles check-patterns-part check-patterns-refuses \
  check-planted-part check-patterns-dropin check-planted-dropin check-patterns-square check-planted-square atpg-goals

# both products' runs side by side, each with ATPG_THREADS engine processes
atpg-tiles:
	$(MAKE) -j 2 $(HANDOFF)/dedisp_tile.stil $(SQUARE)/handoff/dedisp_tile.stil

.PHONY: check-floorplans check-grid check-grid-refuses
FLOORPLAN_TILE_OPTIONS ?=
check-floorplans:
	$(PYTHON) scripts/check_floorplan.py part $(PART_RESULTS)
	$(PYTHON) scripts/check_floorplan.py tile $(TILE_RESULTS) $(FLOORPLAN_TILE_OPTIONS)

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
TARGETS_PART = --part-def $(PART_RESULTS)/3_place.def --tile-synth $(BUILD)/tile/synth.v --part-synth $(BUILD)/part/synth.v
TARGETS_OPTIONS ?=

check-targets:
	$(PYTHON) scripts/check_targets.py \
	  --tile-def $(lastword $(wildcard $(addprefix $(TILE_RESULTS)/,3_place.def 4_cts.def 5_1_grt.def 6_final.def))) \
	  $(TARGETS_PART) --lef $(TARGETS_LEFS) $(PART_RESULTS)/dedisp_part.lef $(TARGETS_OPTIONS)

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

# Square-slot derivative: the layout checks above on its own folders and floorplan (Wexford-DEDISP
# plan, Square-slot derivative), with a mid-height crossing line and a slot in place of the die area.
# They read its layouts as they stand and never ask for a layout stage, so build those first with
# make square-part-final square-part-abstract square-tile-final. The -o options keep the scan targets
# from sending the netlists back through flow/square.mk.
SQUARE_PART := $(SQUARE)/part
SQUARE_TILE := $(SQUARE)/tile
SQUARE_CHECKS := $(SQUARE)/checks
SQUARE_LAYOUTS := $(SQUARE_PART)/3_place.def $(SQUARE_PART)/6_final.def $(SQUARE_PART)/6_final.v \
  $(SQUARE_PART)/dedisp_part.lef $(SQUARE_TILE)/6_final.def $(SQUARE_TILE)/6_final.v
SQUARE_FLOORPLAN := --table-columns 2 --search-gap 0 3
SQUARE_SLOT := 2300
SQUARE_REGIONS := west:0,0,1000,2287 east:1000,0,2298,2287
SQUARE_MID_HEIGHT := 1143.45
SQUARE_SETTINGS = PART_RESULTS=$(SQUARE_PART) TILE_RESULTS=$(SQUARE_TILE) CHECKS=$(SQUARE_CHECKS) \
  RECORDS=$(SQUARE)/records FLOORPLAN_TILE_OPTIONS="$(SQUARE_FLOORPLAN)" TARGETS_OPTIONS="--max-slot $(SQUARE_SLOT)" \
  TILE_REGIONS="$(SQUARE_REGIONS)" OUTLINE_LEVEL=dedisp_tile_square CROSSING_Y=$(SQUARE_MID_HEIGHT) \
  -o $(SQUARE_PART)/6_final.v -o $(SQUARE_TILE)/6_final.v
SQUARE_TARGETS := check-floorplans check-targets check-spares check-outline-band crossing-record check-scan \
  check-scan-refuses
SQUARE_REFUSES := check-floorplans-square-refuses check-targets-square-refuses check-spares-square-refuses \
  check-outline-band-square-refuses check-crossing-square-refuses

.PHONY: check-square $(SQUARE_REFUSES)
check-square:
	@missing=""; for file in $(SQUARE_LAYOUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "SQUARE CHECKS FAIL: no$$missing"; exit 1; fi
	@failed=""; \
	for target in $(SQUARE_TARGETS); do $(MAKE) $(SQUARE_SETTINGS) $$target || failed="$$failed $$target"; done; \
	for target in $(SQUARE_REFUSES); do $(MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "SQUARE CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "SQUARE CHECKS PASS: $(words $(SQUARE_TARGETS) $(SQUARE_REFUSES)) targets on $(SQUARE)"

# P1 moved 20.16 um north, table 2 off the inner column and a cell in the gap between the columns must
# each fail, with exactly the expected output
SQUARE_CASE := $(SQUARE_CHECKS)/cases
SQUARE_CASE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SC_LEF) $(PLATFORM_DIR)/lef/$(TABLE_SRAM).lef \
  tests/cases/square_partition.lef
check-floorplans-square-refuses:
	mkdir -p $(SQUARE_CASE)
	$(PYTHON) scripts/check_floorplan.py tile --def tests/cases/floorplan_square_faults.def \
	  --partition-def tests/cases/floorplan_tile_tables_partition.def --lef $(SQUARE_CASE_LEFS) $(SQUARE_FLOORPLAN) \
	  > $(SQUARE_CASE)/floorplan.log; test $$? -eq 1
	grep -v '^#' tests/cases/floorplan_square_faults.txt | diff -u - $(SQUARE_CASE)/floorplan.log
	@echo "FLOORPLAN REFUSES: floorplan_square_faults.def fails on its channel, inner table column and column gap"

# a die 2340 um wide and a channel of 40.32 um must fail the slot and the channels
check-targets-square-refuses:
	mkdir -p $(SQUARE_CASE)
	$(PYTHON) scripts/check_targets.py --tile-def tests/cases/targets_square_wide.def \
	  --part-def $(SQUARE_PART)/3_place.def --tile-synth $(BUILD)/tile/synth.v --part-synth $(BUILD)/part/synth.v \
	  --lef $(TARGETS_LEFS) tests/cases/square_partition.lef --max-slot $(SQUARE_SLOT) > $(SQUARE_CASE)/targets.log; \
	  status=$$?; cat $(SQUARE_CASE)/targets.log; test $$status -eq 1
	grep -qxF 'TARGETS FAIL: 2 of 7 (channels, die slot)' $(SQUARE_CASE)/targets.log
	@echo "TARGETS REFUSES: the wide derivative tile fails the channels and the slot"

# the sequencer at mid-height and the search output flip-flop in its fence, with no spare group near them
check-spares-square-refuses:
	mkdir -p $(SQUARE_CASE)
	$(PYTHON) scripts/spare_distance.py --def tests/cases/spare_square_fence.def \
	  --lef $(SC_LEF) $(PLATFORM_DIR)/lef/$(TABLE_SRAM).lef tests/cases/square_partition.lef \
	  --max-um $(SPARE_DISTANCE_TILE) $(foreach region,$(SQUARE_REGIONS),--region $(region)) > $(SQUARE_CASE)/spares.log; \
	  test $$? -eq 1
	grep -qx 'SPARE DISTANCE FAIL: largest distance 952.08 um exceeds 400.00 um, u_adder.so_valid at (2258.64, 1143.45) um, nearest group 1' \
	  $(SQUARE_CASE)/spares.log
	@echo "SPARE DISTANCE REFUSES: spare_square_fence.def leaves the search output fence without a group and fails"

# the jog case on the derivative's east edge, against the derivative's own pending rows
check-outline-band-square-refuses:
	mkdir -p $(SQUARE_CASE)
	$(PYTHON) scripts/check_outline_band.py --def tests/cases/outline_band_square.def --lef $(TECH_LEF) \
	  --band $(OUTLINE_BAND) --stub $(OUTLINE_STUB) --pending tests/pending --level dedisp_tile_square \
	  > $(SQUARE_CASE)/outline_band.log; test $$? -eq 1
	grep -qx 'OUTLINE BAND FAIL: 5 shapes of 2 nets inside the 5.00 um band (east 3, south 2), 2 nets not pending' \
	  $(SQUARE_CASE)/outline_band.log
	@echo "OUTLINE BAND REFUSES: outline_band_square.def fails on the derivative's east and south edges"

# The flow's final timing against sign-off's, scene by scene, for each configuration: its sign-off
# name, the level's folder under the build and the grade of its report
FLOW_AGREEMENT_CONFIGURATIONS := dedisp_part_150mhz=part:150mhz dedisp_part=part:127.5mhz \
  dedisp_tile_150mhz=tile:150mhz dedisp_tile=tile:127.5mhz \
  dedisp_part_square=square/part:127.5mhz dedisp_tile_square=square/tile:127.5mhz
flow_agreement_folder = $(firstword $(subst :, ,$(lastword $(subst =, ,$(1)))))
flow_agreement_report = $(call flow_agreement_folder,$(1))/reports/6_final_timing_$(lastword $(subst :, ,$(1)))_scenes.txt
GRADE_TIMING := $(foreach entry,$(FLOW_AGREEMENT_CONFIGURATIONS),$(BUILD)/$(call flow_agreement_report,$(entry)))
FLOW_AGREEMENT_ARGS := --causes flow/agreement_causes.txt $(addprefix --configuration ,$(FLOW_AGREEMENT_CONFIGURATIONS))
FLOW_AGREEMENT_CASE := $(BUILD)/checks/flow_agreement_case
.PHONY: check-flow-agreement check-flow-agreement-refuses
check-flow-agreement: $(GRADE_TIMING)
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/flow_agreement.py --build $(BUILD) $(FLOW_AGREEMENT_ARGS) --table $(BUILD)/checks/flow_agreement.txt

# Two edits of copied reports must fail: the top's setup raised by 200 ps in every scene, past its
# sign-off figure at 150 MHz, and the partition's fast setup at 127.5 MHz raised by 50 ps, which
# leaves its worst setup unchanged and shows only in its own scene.
check-flow-agreement-refuses: $(GRADE_TIMING)
	rm -rf $(FLOW_AGREEMENT_CASE)
	$(foreach entry,$(FLOW_AGREEMENT_CONFIGURATIONS),mkdir -p $(FLOW_AGREEMENT_CASE)/$(call flow_agreement_folder,$(entry))/reports && \
	  cp $(BUILD)/$(call flow_agreement_report,$(entry)) $(FLOW_AGREEMENT_CASE)/$(call flow_agreement_report,$(entry)) &&) true
	awk 'NR > 1 { $$3 = sprintf("%.3f", $$3 + 0.200) } { print }' $(BUILD)/tile/reports/6_final_timing_150mhz_scenes.txt \
	  > $(FLOW_AGREEMENT_CASE)/tile/reports/6_final_timing_150mhz_scenes.txt
	awk '$$1 == "fast" { $$3 = sprintf("%.3f", $$3 + 0.050) } { print }' $(BUILD)/part/reports/6_final_timing_127.5mhz_scenes.txt \
	  > $(FLOW_AGREEMENT_CASE)/part/reports/6_final_timing_127.5mhz_scenes.txt
	$(PYTHON) scripts/flow_agreement.py --build $(FLOW_AGREEMENT_CASE) --signoff-dir $(BUILD)/signoff $(FLOW_AGREEMENT_ARGS) \
	  > $(FLOW_AGREEMENT_CASE)/check.log; test $$? -eq 1
	grep -q '^dedisp_tile_150mhz  *worst  *setup .*DIFFERS' $(FLOW_AGREEMENT_CASE)/check.log
	grep -q '^dedisp_part  *fast  *setup .*DIFFERS' $(FLOW_AGREEMENT_CASE)/check.log
	grep -q '^dedisp_part  *worst  *setup .*agrees' $(FLOW_AGREEMENT_CASE)/check.log
	@echo "FLOW AGREEMENT REFUSES: 200 ps more setup at the top and 50 ps more in the partition's fast scene both fail"

# Power sources of the top's sign-off file, from the bumps that the IR stage lands on the grid
power-sources: $(BUILD)/tile/ir.done
	$(PYTHON) scripts/power_sources.py signoff/dedisp_tile.toml $(BUILD)/tile/reports --write

check-power-sources: $(BUILD)/tile/ir.done
	$(PYTHON) scripts/power_sources.py signoff/dedisp_tile.toml $(BUILD)/tile/reports

# Flat timing of the square-slot derivative at its one grade, on its hand-off constraints as they stand
SQUARE_FLAT_SDC := $(foreach session,func.slow func.fast shift.slow shift.fast,$(SQUARE)/handoff/dedisp_tile.$(session).sdc)
.PHONY: check-flat-square
check-flat-square:
	$(MAKE) check-flat $(addprefix -o ,$(SQUARE_FLAT_SDC)) PART_RESULTS=$(SQUARE)/part TILE_RESULTS=$(SQUARE)/tile \
	  HANDOFF=$(SQUARE)/handoff CHECKS=$(SQUARE)/checks FLAT_GRADES=127.5mhz

# the same for the square-slot derivative, on its own grid and bumps
.PHONY: power-sources-square check-power-sources-square
power-sources-square: $(SQUARE)/tile/ir.done
	$(PYTHON) scripts/power_sources.py signoff/dedisp_tile_square.toml $(SQUARE)/tile/reports --write

check-power-sources-square: $(SQUARE)/tile/ir.done
	$(PYTHON) scripts/power_sources.py signoff/dedisp_tile_square.toml $(SQUARE)/tile/reports

# Every level from a clean checkout, then the whole sign-off and the project's own checks
# at both speed grades
signoff: handoff
	$(SIGNOFF) run signoff/dedisp_part_150mhz.toml --out $(BUILD)/signoff/dedisp_part_150mhz
	$(SIGNOFF) run signoff/dedisp_part.toml --out $(BUILD)/signoff/dedisp_part
	$(SIGNOFF) run signoff/dedisp_tile_150mhz.toml --out $(BUILD)/signoff/dedisp_tile_150mhz
	$(SIGNOFF) run signoff/dedisp_tile.toml --out $(BUILD)/signoff/dedisp_tile
	$(SIGNOFF) run signoff/dedisp_part_square.toml --out $(BUILD)/signoff/dedisp_part_square
	$(SIGNOFF) run signoff/dedisp_tile_square.toml --out $(BUILD)/signoff/dedisp_tile_square
	@failed=""; \
	$(MAKE) -k checks || failed="$$failed checks"; \
	$(MAKE) -k check-square check-flat-square check-power-sources-square || failed="$$failed square-checks"; \
	$(MAKE) -k check-flow-agreement check-flow-agreement-refuses || failed="$$failed flow-agreement"; \
	$(MAKE) handoff-check || failed="$$failed handoff-check"; \
	$(MAKE) square-handoff-check || failed="$$failed square-handoff-check"; \
	if [ -n "$$failed" ]; then echo "PROJECT CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "PROJECT CHECKS PASS: checks of both products, flow agreement and hand-off checks of both layouts"

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/part $(BUILD)/tile $(BUILD)/square $(BUILD)/handoff $(BUILD)/signoff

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
