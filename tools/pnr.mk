# Place and route: how make runs one stage script

PNR ?= laypnr
PNR_HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pnr_hooks.tcl

# $(call run_pnr,SCRIPT,LOG)
run_pnr = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1
