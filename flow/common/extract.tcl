# Extraction of a routed DEF in OpenROAD, as sign-off extracts it

source $::env(FLOW_DIR)/common/cut_resistance.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set_cut_resistance $::env(TECH_LEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
