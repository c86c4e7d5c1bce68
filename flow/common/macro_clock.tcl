# Macro clock taps: each SRAM and hardened block is clocked from its own tap on the tree
#
# An SRAM's clock pin leads its neighbour flip-flops by the middle of SRAM_CLOCK_ADVANCE. Below the
# window, its 0.85 ns input hold at the slow corner needs hold buffers on every pin, and above it,
# read data at the fast corner breaks hold at the capture flops. A hardened block's clock pin leads
# by the insertion delay of its Liberty, so that its own flip-flops are clocked with the ones it
# talks to. Neighbours are the flip-flops that capture a macro's outputs and launch its inputs.
#
# The clock reaches a macro from its tap either straight through the buffer in front of its pin
# edge, or through a chain of buffers, the first beside the tap's driver and then one every
# link_span um. The chain keeps a long wire off the tree net, which would slow the subtree behind
# it and with it the neighbours, but adds its own delay.

lassign $::env(SRAM_CLOCK_ADVANCE) advance_min advance_max
set advance_aim [expr {($advance_min + $advance_max) / 2.0}]
set link_span 800.0

proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend found [list [$inst getName] A_CLK]
    } elseif {[$master isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
        lappend found [list [$inst getName] [get_name $pin]]
      }
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc macro_neighbours {name} {
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_register_clock == 0"]
  return [concat \
    [get_fanout -from $outputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $inputs -startpoints_only -only_cells -flat]]
}

# How far the macro's clock pin should lead its neighbours at the slow corner
proc macro_lead {name pin_name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    return $::advance_aim
  }
  return [insertion_delay [$master getName] slow [get_property [get_pins $name/$pin_name] slew_max_rise]]
}

proc macro_prefix {name} {
  return [string map {. _ \[ _ \] _ \\ {}} $name]
}

# Tree nets that arrive before the aim and have room for one more load, ranked by a rough guess of
# stage_delay for each buffer of the link and its wire
# Where a tap net is driven and its arrival; empty for a net that no cell drives. With
# MACRO_PORT_TAPS set, the clock port's own net counts too: at the top, a partition whose insertion
# delay asks for an edge ahead of every tree net is fed from the port.
proc tap_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y [late_arrival [get_pins [$driver getName]]]]
  }
  if {[info exists ::env(MACRO_PORT_TAPS)] && $::env(MACRO_PORT_TAPS)} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        return [list $x $y [late_arrival [get_ports [$bterm getName]]]]
      }
    }
  }
  return {}
}

proc clock_taps {root_net pin_x pin_y aim stage_delay} {
  set taps {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set load [$iterm getInst]
        set own [expr {[string match *_clock_link* [$load getName]] || [string match *_clock [$load getName]]}]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] && !$own} {
          lappend queue [[$load findITerm X] getNet]
        }
      }
    }
    if {$loads >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }

    set point [tap_point $net]
    if {![llength $point]} {
      continue
    }
    lassign $point x y arrival
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set guess [expr {$arrival + $stage_delay * (ceil($distance / $::link_span) + 1)}]
    if {$arrival < $aim} {
      lappend taps [list $net [expr {abs($guess - $aim)}] $distance]
    }
  }
  return [lsort -real -index 1 $taps]
}

proc clock_link {prefix tap_net pin_buffer chained} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_clock_link* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}_clock_link* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  lassign [tap_point $tap_net] x0 y0
  lassign [$pin_buffer getLocation] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {$chained ? max(1, int(ceil($distance / $::link_span))) : 0}]
  set previous $tap_net
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master ${prefix}_clock_link$i]
    $inst setLocation [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${prefix}_clock_link${i}_net]
    [$inst findITerm X] connect $previous
  }
  [$pin_buffer findITerm A] disconnect
  [$pin_buffer findITerm A] connect $previous
}

# The tree net that feeds a macro's link, and whether the link is a chain
proc current_link {name} {
  set prefix [macro_prefix $name]
  set pin_buffer [[ord::get_db_block] findInst ${prefix}_clock]
  set net [[$pin_buffer findITerm A] getNet]
  set chained 0
  while {[string match ${prefix}_clock_link* [$net getName]]} {
    set chained 1
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return [list $net $chained]
}

# Lead error of a macro at the slow corner: above 0 the macro's clock comes too early
proc lead_error {name pin_name neighbours} {
  set lead [expr {[mean_arrival $neighbours slow] - [late_arrival [get_pins $name/$pin_name]]}]
  return [expr {$lead - [macro_lead $name $pin_name]}]
}
