# Synthesis of one level, from the project root: gatesyn tools/synth.tcl part|tile OUT THREADS

lassign $argv level out threads
set top [dict get {part dedisp_part tile dedisp_tile} $level]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# slow corner, cells first and macros last, with the platform's cell timing that sign-off reads
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
if {$level eq "tile"} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
}

# The layout flow bars these cells, so the netlist must not need them.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# sources
set sources {}
set list [open rtl/$level.f]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list

# The top sees each partition as a cell of its own, hardened apart.
if {$level eq "tile"} {
    read_rtl -top $top -blackbox dedisp_part {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# Every register of the RTL keeps its name and polarity, so that the
# netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get {part rst_n tile {rst_n hresetn}} $level]

# The instantiated clock gates stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *.u_cell]

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
