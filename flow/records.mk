# Long-bus record of the routed top, and the pictures of both levels

BUSES ?= $(BUILD)/buses
PICTURES ?= $(BUILD)/pictures
# added to the committed pictures' names, for the derivative
PICTURE_TAG ?=
RECORD_THREADS := 4
KLAYOUT_PYTHON ?= python3
BUS_SESSIONS := func_slow func_fast shift_slow shift_fast
BUS_GRADES := 127.5mhz 150mhz
BUS_REPORTS := $(foreach grade,$(BUS_GRADES),$(foreach session,$(BUS_SESSIONS),$(grade).$(session)))
BUS_SDC := $(foreach grade,$(BUS_GRADES),$(foreach session,$(BUS_SESSIONS),\
  $(HANDOFF)/dedisp_tile$(call handoff_grade_tag,$(grade)).$(subst _,.,$(session)).sdc))

.PHONY: bus-record check-bus-record-refuses pictures
bus-record check-bus-record-refuses: NUM_CORES = $(RECORD_THREADS)

# $(call bus_record,FLAT REPORTS,OUTPUT FOLDER)
bus_record = DATABASE=$(TILE)/6_final.odb FLAT_REPORTS=$(1) GRADES="$(BUS_GRADES)" RECORD=$(2)/record.txt \
  TABLE=$(2)/table.rst WIRES=$(2)/wires.txt THREADS=$(RECORD_THREADS) \
  $(call run_pnr,$(REPO_DIR)/scripts/bus_record.tcl,$(2)/record.log)

# Both targets read the routed layouts and the hand-off SDC as they stand and never ask for a
# layout stage, which would run again after any change of its inputs. The flat sessions run one
# grade after the other, and a session that stops leaves no report, so the record stops on it.
bus-record:
	@for file in $(TILE)/6_final.odb $(TILE)/6_final.v $(PART)/6_final.v $(BUS_SDC); do \
	  test -f $$file || { echo "BUS RECORD FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(BUSES)/flat
	@for pair in $(join $(BUS_REPORTS),$(addprefix :,$(BUS_SDC))); do \
	  report=$${pair%%:*}; grade=$${report%.*}; session=$${report##*.}; \
	  rm -f $(BUSES)/flat/$$report.txt; \
	  SPEED_GRADE=$$grade MODE=$${session%_*} CORNER=$${session#*_} SDC=$${pair#*:} \
	    REPORT=$(BUSES)/flat/$$report.txt THREADS=$(RECORD_THREADS) PDK_ROOT=$(PDK_ROOT) \
	    PART_NETLIST=$(PART)/6_final.v PART_SPEF=$(PART)/6_final.spef \
	    TILE_NETLIST=$(TILE)/6_final.v TILE_SPEF=$(TILE)/6_final.spef \
	    $(call run_pnr,$(REPO_DIR)/scripts/flat_timing.tcl,$(BUSES)/flat/$$report.log); \
	  grep -h '^FLAT TIMING' $(BUSES)/flat/$$report.log || echo "flat timing $$grade $$session stopped"; \
	done
	$(call bus_record,$(BUSES)/flat,$(BUSES)); grep -h '^BUS RECORD' $(BUSES)/record.log
	@grep -q '^BUS RECORD:' $(BUSES)/record.log || { tail -3 $(BUSES)/record.log; exit 1; }

# The record on copies of its own flat reports, first without the 127.5 MHz grade's and then with
# tests/cases/bus_flat_unparsed.sed applied to that grade's func_slow report. Each run must stop on
# its case before it reads the database.
BUS_CASE := $(REPO_DIR)/tests/cases/bus_flat_unparsed.sed
BUS_REFUSED = $(BUSES)/refuses

check-bus-record-refuses:
	@for report in $(BUS_REPORTS); do test -f $(BUSES)/flat/$$report.txt \
	  || { echo "BUS RECORD CASE NOT MADE: no $(BUSES)/flat/$$report.txt, run make bus-record first"; exit 1; }; done
	rm -rf $(BUS_REFUSED)
	mkdir -p $(BUS_REFUSED)/missing $(BUS_REFUSED)/unparsed
	cp $(foreach report,$(filter-out 127.5mhz.%,$(BUS_REPORTS)),$(BUSES)/flat/$(report).txt) $(BUS_REFUSED)/missing/
	cp $(foreach report,$(BUS_REPORTS),$(BUSES)/flat/$(report).txt) $(BUS_REFUSED)/unparsed/
	sed -f $(BUS_CASE) $(BUSES)/flat/127.5mhz.func_slow.txt > $(BUS_REFUSED)/unparsed/127.5mhz.func_slow.txt
	@if cmp -s $(BUSES)/flat/127.5mhz.func_slow.txt $(BUS_REFUSED)/unparsed/127.5mhz.func_slow.txt; then \
	  echo "BUS RECORD CASE NOT MADE: $(notdir $(BUS_CASE)) changes nothing in $(BUSES)/flat/127.5mhz.func_slow.txt"; exit 1; fi
	@for case in missing unparsed; do \
	  $(call bus_record,$(BUS_REFUSED)/$$case,$(BUS_REFUSED)/$$case); echo "status $$?" >> $(BUS_REFUSED)/$$case/record.log; done
	@missing=$(BUS_REFUSED)/missing/record.log; unparsed=$(BUS_REFUSED)/unparsed/record.log; \
	if grep -qx 'BUS RECORD FAIL: no flat timing report .*/missing/127\.5mhz\.func_slow\.txt' $$missing \
	  && grep -qx 'status 1' $$missing; then \
	  echo "BUS RECORD REFUSES: the record stops without the 127.5 MHz grade's flat reports"; \
	else echo "BUS RECORD ACCEPTED: the record did not stop on the missing 127.5 MHz grade, log $$missing"; exit 1; fi; \
	if grep -qx "BUS RECORD FAIL: no setup slack for 'search output so_\*' in .*/unparsed/127\.5mhz\.func_slow\.txt" $$unparsed \
	  && grep -qx 'status 1' $$unparsed; then \
	  echo "BUS RECORD REFUSES: $(notdir $(BUS_CASE)) stops the record on the search output's setup slack"; \
	else echo "BUS RECORD ACCEPTED: $(notdir $(BUS_CASE)) did not stop the record, log $$unparsed"; exit 1; fi

# The committed pictures, drawn with KLayout from each level's GDS and DEF and the record's bus wires
pictures: bus-record
	@mkdir -p $(PICTURES)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/tile/picture.py $(TILE)/6_final.gds $(TILE)/6_final.def $(BUSES)/wires.txt \
	  $(PICTURES)/dedisp_tile.png
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/part/picture.py $(PART)/6_final.gds $(PART)/6_final.def $(PICTURES)/dedisp_part.png
	cp $(PICTURES)/dedisp_tile.png $(REPO_DIR)/doc/images/dedisp_tile$(PICTURE_TAG).png
	cp $(PICTURES)/dedisp_part.png $(REPO_DIR)/doc/images/dedisp_part$(PICTURE_TAG).png

# Clock advance of every SRAM at each corner, one session a corner, on the routed databases as they stand
SRAM_ADVANCE ?= $(BUILD)/sram_advance
SRAM_ADVANCE_REPORTS := $(foreach level,part tile,$(foreach corner,slow typ fast,$(SRAM_ADVANCE)/$(level)_$(corner).txt))
sram_advance_level = $(word 1,$(subst _, ,$(1)))

.PHONY: sram-advance
sram-advance:
	@mkdir -p $(SRAM_ADVANCE)
	@failed=0; for report in $(SRAM_ADVANCE_REPORTS); do \
	  name=$$(basename $$report .txt); level=$${name%_*}; corner=$${name#*_}; \
	  LEVEL=$$level CORNER=$$corner DATABASE=$(BUILD)/$$level/6_final.odb SPEF=$(BUILD)/$$level/6_final.spef \
	    SPEED_GRADE=150mhz THREADS=$(RECORD_THREADS) OUTPUT=$$report \
	    $(PNR) -no_init -no_splash -threads $(RECORD_THREADS) -exit $(REPO_DIR)/scripts/sram_advance.tcl \
	    > $${report%.txt}.log 2>&1 || { echo "SRAM ADVANCE FAIL: $$name, log $${report%.txt}.log"; failed=1; }; \
	done; exit $$failed
	@cat $(SRAM_ADVANCE_REPORTS)

# Nets that cross a horizontal line east of the partitions, by region and layer, on the routed top as it stands
RECORDS ?= $(BUILD)/records
CROSSING_Y ?= 1300
CROSSING_CASE := $(REPO_DIR)/tests/cases/crossing_unrouted.def
PART_RESULTS ?= $(TILE_PART_VIEWS)
TILE_RESULTS ?= $(TILE)

.PHONY: crossing-record check-crossing-refuses congestion-map
crossing-record:
	@mkdir -p $(RECORDS)
	$(PYTHON) $(REPO_DIR)/scripts/crossing_count.py --def $(TILE_RESULTS)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/$(TABLE_SRAM).lef $(PART_RESULTS)/dedisp_part.lef \
	  --y $(CROSSING_Y) --band $(OUTLINE_BAND) --output $(RECORDS)/crossing.txt

# The case keeps the top's partitions and tables but strips the routing of the nets that cross east of them,
# so the count must stop with exactly this message.
check-crossing-refuses:
	@mkdir -p $(RECORDS)
	$(PYTHON) $(REPO_DIR)/scripts/crossing_count.py --def $(CROSSING_CASE) --lef $(REPO_DIR)/tests/cases/crossing_macros.lef \
	  --y 1300 > $(RECORDS)/crossing_refuses.log; test $$? -eq 1
	grep -qx 'CROSSING COUNT FAIL: no net crosses y = 1300.00 um east of x = 1817.76 um (9 vertical wire segments read)' \
	  $(RECORDS)/crossing_refuses.log
	@echo "CROSSING COUNT REFUSES: $(notdir $(CROSSING_CASE)) has no crossing east of the partitions and fails"

# The derivative's line at its mid-height passes between T1 and T2 and through the outer column's middle. Its
# case keeps the derivative's macros and strips the nets that cross there east of the stack.
CROSSING_SQUARE_CASE := $(REPO_DIR)/tests/cases/crossing_square_unrouted.def

.PHONY: check-crossing-square-refuses
check-crossing-square-refuses:
	@mkdir -p $(RECORDS)
	$(PYTHON) $(REPO_DIR)/scripts/crossing_count.py --def $(CROSSING_SQUARE_CASE) \
	  --lef $(REPO_DIR)/tests/cases/crossing_square_macros.lef --y 1143.45 > $(RECORDS)/crossing_square_refuses.log; \
	  test $$? -eq 1
	grep -qx 'CROSSING COUNT FAIL: no net crosses y = 1143.45 um east of x = 1930.08 um (5 vertical wire segments read)' \
	  $(RECORDS)/crossing_square_refuses.log
	@echo "CROSSING COUNT REFUSES: $(notdir $(CROSSING_SQUARE_CASE)) has no crossing east of the stack and fails"

# Global route's congestion entries of the top by region, before and after its incremental pass, and their
# picture on one colour scale for every layout
congestion-map:
	@mkdir -p $(RECORDS)
	$(PYTHON) $(REPO_DIR)/scripts/congestion_map.py --report $(TILE)/reports/5_1_congestion.rpt \
	  $(TILE)/reports/5_1_congestion_after.rpt --def $(TILE)/5_1_grt.def --lef $(TILE_LEFS) --band $(OUTLINE_BAND) \
	  --peak 30 --png $(RECORDS)/congestion.png --output $(RECORDS)/congestion.txt

# Metal density of the top on its GDS by the kit's density rules, and the kit's own density run beside it
GDS ?= $(TILE)/6_final.gds
DENSITY_TOP ?= dedisp_tile
KIT_DENSITY ?= $(RECORDS)/kit_density
KIT_DENSITY_NAME = $(basename $(notdir $(GDS)))_$(DENSITY_TOP)_density
METAL_DENSITY_CASE := $(REPO_DIR)/tests/cases/metal_density_no_metal3.lyp
METAL_DENSITY_SCRATCH := $(RECORDS)/metal_density_case
METAL_DENSITY := $(KLAYOUT_PYTHON) $(REPO_DIR)/scripts/metal_density.py

.PHONY: metal-density metal-density-kit check-metal-density-refuses
metal-density:
	@mkdir -p $(RECORDS)
	$(METAL_DENSITY) --gds $(GDS) --top $(DENSITY_TOP) --threads $(RECORD_THREADS) --output $(RECORDS)/metal_density.txt

# The kit's runner exits 1 whenever a density rule is broken, which an unfilled tile always does. Its status is
# ignored, and the comparison instead requires the runner's density table and report, which a crash never leaves.
metal-density-kit:
	rm -rf $(KIT_DENSITY)
	@mkdir -p $(KIT_DENSITY)
	-$(KLAYOUT_PYTHON) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(GDS)) \
	  --topcell=$(DENSITY_TOP) --run_dir=$(abspath $(KIT_DENSITY)) --density_only --mp=$(RECORD_THREADS) \
	  --density_thr=$(RECORD_THREADS) > $(KIT_DENSITY)/run.log 2>&1
	$(METAL_DENSITY) --gds $(GDS) --top $(DENSITY_TOP) --threads $(RECORD_THREADS) \
	  --kit-log $(KIT_DENSITY)/$(KIT_DENSITY_NAME).log --kit-report $(KIT_DENSITY)/$(KIT_DENSITY_NAME).lyrdb \
	  --output $(RECORDS)/metal_density_kit.txt

# The small case has known densities, so the control run must give exactly this verdict. The same case must be
# refused with a layer map that lacks Metal3 and with a top cell that it does not hold.
check-metal-density-refuses:
	@mkdir -p $(METAL_DENSITY_SCRATCH)
	$(METAL_DENSITY) --make-case --gds $(METAL_DENSITY_SCRATCH)/case.gds --top dedisp_tile
	$(METAL_DENSITY) --gds $(METAL_DENSITY_SCRATCH)/case.gds --top dedisp_tile > $(METAL_DENSITY_SCRATCH)/control.log
	grep -qx "METAL DENSITY: dedisp_tile, below the kit's minimum: Metal1 M1Fil.h in 12 of 24 windows, Metal2 M2.j, \
	Metal2 M2Fil.h in 20 of 24 windows, Metal3 M3.j, Metal3 M3Fil.h in 20 of 24 windows, Metal4 M4.j, Metal4 M4Fil.h in 16 \
	of 24 windows, Metal5 M5Fil.h in 16 of 24 windows. Above the maximum: Metal1 M1Fil.k in 12 of 24 windows, Metal4 M4Fil.k \
	in 4 of 24 windows, Metal5 M5Fil.k in 8 of 24 windows. Fill is added at chip level." $(METAL_DENSITY_SCRATCH)/control.log
	$(METAL_DENSITY) --gds $(METAL_DENSITY_SCRATCH)/case.gds --top dedisp_tile --layer-map $(METAL_DENSITY_CASE) \
	  > $(METAL_DENSITY_SCRATCH)/no_metal3.log; test $$? -eq 1
	grep -qx 'METAL DENSITY FAIL: Metal3.drawing is not in the layer map $(METAL_DENSITY_CASE)' \
	  $(METAL_DENSITY_SCRATCH)/no_metal3.log
	$(METAL_DENSITY) --gds $(METAL_DENSITY_SCRATCH)/case.gds --top dedisp_part > $(METAL_DENSITY_SCRATCH)/no_top.log; \
	  test $$? -eq 1
	grep -qx 'METAL DENSITY FAIL: no cell dedisp_part in $(METAL_DENSITY_SCRATCH)/case.gds' $(METAL_DENSITY_SCRATCH)/no_top.log
	@echo "METAL DENSITY REFUSES: $(notdir $(METAL_DENSITY_CASE)) lacks Metal3 and fails, a missing top cell fails"
