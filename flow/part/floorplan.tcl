# Partition floorplan: SRAM row on the north edge, logic rows below it

source $::env(FLOW_DIR)/common/read_platform.tcl
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Subband SRAMs, west to east in netlist order
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]
set sram_width [ord::dbu_to_microns [[$db findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[$db findMaster $sram_master] getHeight]]
puts "floorplan: [llength $srams] SRAMs: [lmap inst $srams {$inst getName}]"

# Cell area as it will be after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Outline
# The SRAM row sets the width. The 15 um channels between the SRAMs are kept free of cells, and the
# halo under the row leaves the router room to reach the pins on their south edge.
set sram_channel 15.0
set sram_halo_min 7.5
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

set row_width [expr {[llength $srams] * $sram_width + ([llength $srams] - 1) * $sram_channel}]
set core_width [expr {ceil($row_width / $site_width - 1e-9) * $site_width}]

# A wider core (PART_CORE_WIDTH) adds logic rows east of the SRAM row as well as below it.
if {$::env(PART_CORE_WIDTH) ne ""} {
  if {$::env(PART_CORE_WIDTH) < $core_width} {
    error "floorplan: PART_CORE_WIDTH $::env(PART_CORE_WIDTH) is narrower than the SRAM row, $core_width um"
  }
  set core_width [expr {round($::env(PART_CORE_WIDTH) / $site_width) * $site_width}]
}

# The partition keeps the outline that the top's floorplan was drawn for, so its logic rows are fixed
# (PART_LOGIC_ROWS). The cells must still fit those rows within a point of CORE_UTILIZATION.
set logic_rows $::env(PART_LOGIC_ROWS)
set sram_rows [expr {int(ceil(($sram_height + $sram_halo_min) / $row_height))}]
set row_area [expr {$core_width * $logic_rows * $row_height}]
set beside_width [expr {$core_width - $row_width - $sram_channel / 2 - $site_width}]
if {$beside_width > 0} {
  set row_area [expr {$row_area + $beside_width * $sram_rows * $row_height}]
}
set filled [expr {$cell_area / $row_area}]
if {$filled > $utilization + 0.01} {
  error [format "floorplan: cells %.0f um2 fill %d logic rows to %.1f%%, over %.0f%% + 1" $cell_area $logic_rows \
    [expr {100 * $filled}] $::env(CORE_UTILIZATION)]
}
set core_height [expr {($logic_rows + $sram_rows) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %d logic rows at %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height $logic_rows [expr {100 * $filled}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' pin grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM row, flush with the north edge of the core, pins facing south
set sram_y [expr {$margin_y + $core_height - $sram_height}]
set logic_top [expr {$margin_y + $logic_rows * $row_height}]
set sram_halo [expr {$sram_y - $logic_top}]
set x $margin_x
foreach inst $srams {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $sram_y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width + $sram_channel}]
}
cut_rows -halo_width_x [expr {$sram_channel / 2 + $site_width}] -halo_width_y $sram_halo
puts [format "floorplan: SRAM row at y %.2f, halo %.2f um, logic rows up to y %.2f" $sram_y $sram_halo $logic_top]

source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/part/pins.tcl
source $::env(FLOW_DIR)/part/pdn.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
