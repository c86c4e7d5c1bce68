set ::stage_input $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
read_extracted $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_constraints
foreach {table bits} {0 {42 43 44 45 46 47} 3 {0 1 2 3 4 5}} {
  foreach bit $bits {
    set pin [get_pins "u_tables.g_table\\\[$table\\\].u_sram.u_macro/A_DOUT\[$bit\]"]
    if {[catch {set path [lindex [find_timing_paths -from $pin -path_delay max -scenes slow] 0]}] || $path eq ""} { puts "OVERLAP T$table A_DOUT\[$bit\] no timed path"; continue }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "OVERLAP T%d A_DOUT\[%d\] -> %s setup slack %.3f ns" $table $bit $endpoint [get_property $path slack]]
  }
}
