# Equivalence of each level's last netlist with its RTL, by eqcheck

BUILD ?= build
PDK_ROOT ?= /opt/pdk
PNR ?= laypnr
EQCHECK ?= eqcheck
GATESYN ?= gatesyn
EQ_DIR ?= $(BUILD)/eq
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1200

EQ_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# where each level's synthesis and layout stages are written
PART ?= $(BUILD)/part
TILE ?= $(BUILD)/tile
PART_NETLIST ?= $(PART)/synth.v
TILE_NETLIST ?= $(TILE)/synth.v

# A netlist or database named here is checked in place of the flow's last one.
EQ_PART_NETLIST ?=
EQ_TILE_NETLIST ?=

# layout stages, in flow order
EQ_STAGES ?= 2_floorplan 3_place 4_cts 5_1_grt 5_route 5_eco 6_final

# slow corner, as in synthesis
EQ_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_CELLS = $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_PART_LIBS = $(EQ_CELLS) $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQ_TILE_LIBS = $(EQ_CELLS) $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

eq_comma := ,
eq_space := $(subst x, ,x)
eq_list = [$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach item,$(1),'$(item)')))]

# $(call equiv,LEVEL,TOP,FLOW_FOLDER,SYNTH_NETLIST,LIBRARIES,CLOCKS,REFERENCE_OPTIONS,NETLIST[,RTL_LIST])
#
# The last netlist is that of the furthest stage whose product (its .v, else its
# .odb) is newer than the stage before it, so that the leftovers of an earlier,
# longer run are never taken. A database is written out as Verilog first.
#
# eqcheck refuses a path through a symbolic link and an input in its working
# folder, so it runs in the resolved folder with every input one folder below.
# The scan outputs are taken off both sides because the RTL ties them low and
# the chains are stitched in the layout.
#
# The RTL is rtl/LEVEL.f, or else RTL_LIST, whose paths start from the folder above
# its own, as those of rtl/LEVEL.f start from the project's root.
define equiv
	@mkdir -p $(EQ_DIR)/$(1)
	@set -e; \
	work=$$(realpath $(EQ_DIR)/$(1)); \
	log=$$work/equiv.log; \
	rm -rf $$work/in $$work/job.yaml $$work/report.json $$work/eqcheck.log; \
	mkdir -p $$work/in/stages; \
	: > $$log; \
	\
	net='$(8)'; from='named on the command line'; previous=; \
	if [ -z "$$net" ]; then \
	  net=$(4); from='synthesis'; \
	  for stage in $(EQ_STAGES); do \
	    for file in $(3)/$$stage.v $(3)/$$stage.odb; do \
	      [ -f $$file ] || continue; \
	      if [ -n "$$previous" ] && [ $$previous -nt $$file ]; then break 2; fi; \
	      net=$$file; from="layout stage $$stage"; previous=$$file; \
	      break; \
	    done; \
	  done; \
	fi; \
	[ -f "$$net" ] || { echo "$(1): no netlist at $$net" | tee -a $$log; exit 1; }; \
	net=$$(realpath $$net); \
	echo "$(1): netlist $$net ($$from, $$(date -r $$net '+%F %T'))" | tee -a $$log; \
	if [ -f $(4) ] && [ $(4) -nt $$net ]; then \
	  echo "$(1): note that $(4) is newer than this netlist" | tee -a $$log; \
	fi; \
	\
	case $$net in *.odb) \
	  written=$$work/$$(basename $$net .odb).v; \
	  EQ_DB=$$net EQ_NETLIST=$$written $(PNR) -no_init -no_splash -threads $(EQ_THREADS) \
	    -exit $(EQ_TOOLS)/equiv_netlist.tcl >> $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  echo "$(1): written as $$written" | tee -a $$log; \
	  net=$$written;; \
	esac; \
	\
	$(GATESYN) ref --top $(2) $(foreach lib,$(5),--lib $(realpath $(lib))) $(7) --remove-port scan_out \
	  --threads $(EQ_THREADS) -o $$work/in/ref.v --findings $$work/in/findings.txt \
	  $(if $(9),$$(awk -v root=$$(realpath $(dir $(9))..) 'NF { print root "/" $$1 }' $(9)),$$(cat rtl/$(1).f)) \
	  >> $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	\
	perl -0p -e 's/^(module\s+$(2)\b[^;]*?)(?:\s*,\s*scan_out\b|\bscan_out\b\s*,\s*)/$$1/m;' \
	  -e 's/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)/$$1wire$$2/m' $$net > $$work/in/net.v; \
	if grep -qE '^\s*output\b.*\bscan_out\b' $$work/in/net.v; then \
	  echo "$(1): scan_out is still an output of the netlist" | tee -a $$log; exit 1; \
	fi; \
	if [ -d $$(dirname $(4))/stages ]; then cp -r $$(dirname $(4))/stages/. $$work/in/stages; fi; \
	\
	sed -e "s|@TOP@|$(2)|" \
	  -e "s|@LIBRARIES@|$(call eq_list,$(realpath $(5)))|" \
	  -e "s|@CLOCKS@|$(call eq_list,$(6))|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" \
	  -e "s|@THREADS@|$(EQ_THREADS)|" \
	  -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  $(EQ_TOOLS)/equiv.yaml > $$work/job.yaml; \
	\
	start=$$(date +%s); \
	status=0; \
	(cd $$work && $(EQCHECK) --config job.yaml) >> $$log 2>&1 || status=$$?; \
	echo "$(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $$log; \
	grep -h 'Verdict:' $$log | tail -n 1 || true; \
	exit $$status
endef

.PHONY: equiv equiv-part equiv-tile
equiv: equiv-part equiv-tile

equiv-part:
	$(call equiv,part,dedisp_part,$(PART),$(PART_NETLIST),$(EQ_PART_LIBS),clk,,$(EQ_PART_NETLIST))

# Each partition is a black box here, compared at its pins.
equiv-tile:
	$(call equiv,tile,dedisp_tile,$(TILE),$(TILE_NETLIST),$(EQ_TILE_LIBS),clk hclk,--blackbox dedisp_part,$(EQ_TILE_NETLIST))
