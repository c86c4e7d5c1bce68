# Top-level floorplan: partition stack, west strip and east region

source $::env(FLOW_DIR)/common/read_platform.tcl
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set table_sram RM_IHPSG13_1P_256x48_c2_bm_bist
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site_width 0.48
set row_height 3.78

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# partitions and tables by master

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Partition p carries scan chains 4p to 4p+3, so its scan_in[0] is the
# port scan_in[4p].
proc partition_index {inst} {
  set net [[$inst findITerm {scan_in[0]}] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      return [expr {$chain / 4}]
    }
  }
  error "partition [$inst getName] is not on a scan_in port"
}

# Table p feeds the trial bus of partition p through two register stages,
# so search forward from its read data to the first partition reached.
proc table_partition {sram partitions} {
  set frontier [list $sram]
  set seen [dict create [$sram getName] 1]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 64} {
          continue
        }
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[dict exists $partitions [$load_inst getName]]} {
            return [dict get $partitions [$load_inst getName]]
          }
          if {![dict exists $seen [$load_inst getName]]} {
            dict set seen [$load_inst getName] 1
            lappend next $load_inst
          }
        }
      }
    }
    set frontier $next
  }
  error "table [$sram getName] reaches no partition"
}

set partitions [dict create]
foreach inst [instances_of dedisp_part] {
  dict set partitions [$inst getName] [partition_index $inst]
}
if {[lsort -integer [dict values $partitions]] ne {0 1 2 3}} {
  error "expected partitions 0 to 3, found [dict values $partitions]"
}

set tables [dict create]
foreach sram [instances_of $table_sram] {
  dict set tables [table_partition $sram $partitions] $sram
}
if {[lsort -integer [dict keys $tables]] ne {0 1 2 3}} {
  error "expected one table for each partition, found [dict keys $tables]"
}

# sizes

set part_master [[ord::get_db] findMaster dedisp_part]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set sram_master [[ord::get_db] findMaster $table_sram]
set sram_length [um [$sram_master getWidth]]
set sram_depth [um [$sram_master getHeight]]

set die_margin 10.0
set channel [snap 20.0 0.42]
set stack_margin 5.0
set west_strip 88.0
set logic_band 105.22
set table_gap_middle 80.0
set table_gap 5.04
set table_columns $::env(TABLE_COLUMNS)
set column_gap 15.0
set east_region [expr {$logic_band + $table_columns * $sram_depth + ($table_columns - 1) * $column_gap}]

set stack_height [expr {4 * $part_height + 3 * $channel}]
if {$table_columns == 1} {
  set column_height [expr {4 * $sram_length + 2 * $table_gap + $table_gap_middle}]
} else {
  set column_height [expr {2 * $sram_length + $table_gap}]
}
set core_width [snap [expr {$west_strip + $part_width + $east_region}] $site_width]
set core_height [snap [expr {max($stack_height, $column_height) + 2 * $stack_margin}] $row_height]
set core_x0 [snap $die_margin $site_width]
set core_y0 [snap $die_margin $row_height]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Tracks on the cells' grid, 0.48 um across and 0.42 um up, on Metal1 to
# Metal5. The platform's own pitches miss the cell pins and slow the router.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# partition stack, P0 at the north end

# Partitions sit on the 0.42 um grid of the horizontal tracks, so their
# Metal3 pins land on tracks.
set part_x [snap [expr {$core_x0 + $west_strip}] $site_width]
set stack_top [expr {($core_y0 + $core_y1 + $stack_height) / 2}]
set stack_top [expr {round($stack_top / 0.42) * 0.42}]
set part_boxes {}
dict for {name index} $partitions {
  set y [expr {$stack_top - ($index + 1) * $part_height - $index * $channel}]
  set y [expr {round($y / 0.42) * 0.42}]
  place_macro -macro_name $name -location [list $part_x $y] -orientation R0 -exact
  lappend part_boxes [list $index $y [expr {$y + $part_height}]]
}

# channel check
set part_boxes [lsort -integer -index 0 $part_boxes]
for {set index 1} {$index < 4} {incr index} {
  set upper [lindex $part_boxes [expr {$index - 1}]]
  set lower [lindex $part_boxes $index]
  set gap [expr {[lindex $upper 1] - [lindex $lower 2]}]
  puts [format "channel P%d-P%d: %.2f um" [expr {$index - 1}] $index $gap]
  if {$gap > 40.0 || $gap < 0.0} {
    error "channel between P[expr {$index - 1}] and P$index is $gap um, allowed 0 to 40"
  }
}

# Tables turned (R270) so that their pins face the logic band to the west,
# against the east edge, each beside its own partition. The pairs are pushed
# north and south to open the search output's gap at mid-height.
set table_x [expr {floor(($core_x1 - $sram_depth - $core_x0) / $site_width) * $site_width + $core_x0}]
set column_top [expr {$core_y1 - $stack_margin}]
set column_bottom [expr {$core_y0 + $stack_margin}]
if {$table_columns == 1} {
  set pair_gap [expr {$table_gap + ($column_top - $column_bottom - $column_height) / 2}]
  set table_ys [list \
    [expr {$column_top - $sram_length}] \
    [expr {$column_top - 2 * $sram_length - $pair_gap}] \
    [expr {$column_bottom + $sram_length + $pair_gap}] \
    $column_bottom]
  set table_xs [lrepeat 4 $table_x]
} else {
  # Two columns: T0 and T3 at the ends of the outer column, T1 and T2 meeting
  # at mid-height in the inner one. The outer column's middle keeps the search
  # output, and the inner column's ends hold the logic that faces T0 and T3.
  set middle [expr {($column_top + $column_bottom) / 2}]
  set inner_x [expr {$table_x - floor(($sram_depth + $column_gap) / $site_width + 1 - 1e-9) * $site_width}]
  set table_ys [list \
    [expr {$column_top - $sram_length}] \
    [expr {$middle + $table_gap / 2}] \
    [expr {$middle - $table_gap / 2 - $sram_length}] \
    $column_bottom]
  set table_xs [list $table_x $inner_x $inner_x $table_x]
}
set table_boxes {}
dict for {index sram} $tables {
  set x [lindex $table_xs $index]
  set y [lindex $table_ys $index]
  set y [expr {round($y / 0.42) * 0.42}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R270 -exact
  lappend table_boxes [list $index $x $y [expr {$x + $sram_depth}] [expr {$y + $sram_length}]]
}
if {$table_columns == 1} {
  set middle_gap [list [expr {[lindex $table_ys 2] + $sram_length}] [lindex $table_ys 1]]
} else {
  # the outer column's middle is open far wider, but the fence keeps the
  # drop-in's height around mid-height, beside the search-output pins
  set middle_gap [list [expr {$middle - $table_gap_middle / 2}] [expr {$middle + $table_gap_middle / 2}]]
}

# Rows stop short of every macro, which keeps the pins of partitions and
# tables clear for the router.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# Where an outer table's pins face the back of an inner one, the gap between
# the columns is left to the wires that leave those pins.
if {$table_columns == 2} {
  set gap_x0 [expr {$inner_x + $sram_depth}]
  set gap_x1 $table_x
  foreach outer {0 3} inner {1 2} {
    lassign [lindex [lsort -integer -index 0 $table_boxes] $outer] - - outer_y0 - outer_y1
    lassign [lindex [lsort -integer -index 0 $table_boxes] $inner] - - inner_y0 - inner_y1
    set y0 [expr {max($outer_y0, $inner_y0) - 10.0}]
    set y1 [expr {min($outer_y1, $inner_y1) + 10.0}]
    if {$y1 > $y0} {
      odb::dbBlockage_create $block [ord::microns_to_dbu $gap_x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $gap_x1] [ord::microns_to_dbu $y1]
      puts [format "column gap kept free of cells from y %.2f to %.2f um" $y0 $y1]
    }
  }
}

# No cell sits in the partition column, channels and the margins north and
# south of the stack included, so its rows go. A crossing from the west
# strip to the east region needs only a strong driver (about 0.35 ns of
# slew over 1.8 mm of Metal3 to Metal5), while a repeater in a channel
# would hang on Metal1 rails fed only from the channel's ends, with a drop
# of 2.5 % at mid-channel.
set stack_x0 $part_x
set stack_x1 [expr {$part_x + $part_width}]
set column_x0 [ord::microns_to_dbu [expr {$stack_x0 - 4.8}]]
set column_x1 [ord::microns_to_dbu [expr {$stack_x1 + 4.8}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $column_x0 || [$box xMin] >= $column_x1} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set name [$row getName]
  set row_x1 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($column_x0 - $row_x) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_dbu
  }
  set east_x [expr {$row_x + int(ceil(double($column_x1 - $row_x) / $site_dbu)) * $site_dbu}]
  set east_sites [expr {($row_x1 - $east_x) / $site_dbu}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_dbu
  }
}

puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "stack %.2f um high, table column %.2f um, middle gap %.2f to %.2f um" \
  $stack_height $column_height {*}$middle_gap]

source $::env(FLOW_DIR)/common/scan_swap.tcl

# Search output fence
# The registers that drive so_* and the one that samples so_credit are
# held in the gap between the table pairs, within 100 um of their pins,
# because these ports leave only 2.5 ns of the cycle. The fence alone would
# allow more, so placement checks the distance. The fence follows the scan
# swap, which rebuilds every flip-flop.
set search_flops {}
foreach port [get_ports -filter "direction == output" so_*] {
  foreach flop [get_fanin -to $port -startpoints_only -only_cells] {
    lappend search_flops [get_full_name $flop]
  }
}
foreach pin [get_fanout -from [get_ports so_credit] -endpoints_only] {
  lappend search_flops [get_full_name [get_cells -of_objects $pin]]
}
set search_region [odb::dbRegion_create $block search_output]
$search_region setRegionType EXCLUSIVE
odb::dbBox_create $search_region \
  [ord::microns_to_dbu [expr {$core_x1 - 76.0}]] [ord::microns_to_dbu [expr {[lindex $middle_gap 0] + 4.0}]] \
  [ord::microns_to_dbu [expr {$core_x1 - 3.0}]] [ord::microns_to_dbu [expr {[lindex $middle_gap 1] - 4.0}]]
set search_group [odb::dbGroup_create $search_region search_output]
foreach name [lsort -unique $search_flops] {
  $search_group addInst [$block findInst $name]
}
puts "search output fence: [llength [lsort -unique $search_flops]] registers"

source $::env(FLOW_DIR)/tile/pins.tcl
source $::env(FLOW_DIR)/tile/pdn.tcl

check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/tile/outline_band.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
