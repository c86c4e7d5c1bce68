# Reference register of the port budgets
#
# Port budgets count from the register whose clock arrival is nearest the
# mean. Sign-off times each mode and corner in a session of its own, where
# at_mean_arrival picks that register for the one corner loaded. The layout
# flow loads every corner, with each scene in a mode of its own, and names
# the scene in ::port_reference_scene while it reads that scene's
# constraints. The register is then picked from that scene's arrivals
# alone, for the minimum delays as for the maximum ones, as in sign-off's
# session of the same mode and corner. The list of sinks follows
# at_mean_arrival's: rising-edge flip-flops, with macros, SRAMs and clock gates
# left out.
#
# A scene's constraints ask for the same clock's register up to four times
# (inputs, hold, outputs), with nothing between the calls that moves a clock
# arrival: only port delays and path exceptions. While the flow reads a
# scene, it keeps ::port_reference_cache, and each clock's register is found
# once a scene. The flow empties the cache before every scene it reads, since
# the arrivals move with every new extraction. Sign-off keeps no cache.
proc port_reference {clock {delay max}} {
    if {[info exists ::port_reference_scene] && [info exists ::port_reference_cache]} {
        set key [list $::port_reference_scene [get_name [get_clocks $clock]]]
        if {![dict exists $::port_reference_cache $key]} {
            dict set ::port_reference_cache $key [find_port_reference $clock]
        }
        return [dict get $::port_reference_cache $key]
    }
    return [find_port_reference $clock]
}

proc find_port_reference {clock} {
    set chosen [at_mean_arrival $clock]
    if {![info exists ::port_reference_scene] || [lsearch -exact $chosen -reference_pin] < 0} {
        return $chosen
    }
    set name [get_name [get_clocks $clock]]
    set sinks [reference_sinks $name $::port_reference_scene]
    if {![dict size $sinks]} {
        error "port_reference: no register of $name has an arrival at $::port_reference_scene"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap {label sink} $sinks {lindex $sink 1}]] / [dict size $sinks]}]
    set best ""
    set best_gap 1e9
    dict for {label sink} $sinks {
        lassign $sink pin arrival
        set gap [expr {abs($arrival - $mean)}]
        if {$gap < $best_gap || ($gap == $best_gap && $label < $best_label)} {
            set best $pin
            set best_label $label
            set best_gap $gap
        }
    }
    return [list -clock $name -reference_pin $best]
}

# Sinks of a clock at one scene, by name, with clock pin and mean arrival
#
# The SRAMs are blocks in the database, as the partitions are, but the
# flow's timer gives only the partitions the property is_macro. Sign-off
# leaves both out by the database's block masters, and so does this list.
proc reference_sinks {name scene} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
        set arrival [clock_arrival $pin $name $scene]
        if {$arrival eq ""} continue
        lassign $arrival early late
        dict set sinks [get_full_name $pin] [list $pin [expr {($early + $late) / 2.0}]]
    }
    return $sinks
}

# early and late rising arrival of a clock at a pin, or nothing
proc clock_arrival {pin name scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set head "($name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [list $early $late]
}

# Output budgets
#
# Sign-off counts an output's maximum delay from the reference register's late
# clock arrival. The layout flow's timer counts it from the early arrival less
# its reconvergence credit, so its setup on output paths read up to 175 ps
# worse than sign-off's and its repair sized cells for that margin. In a flow
# session the budget is therefore given against the clock's own edge, less the
# reference register's late arrival at the scene being read, which is the
# required time that sign-off times at that corner.
proc output_budget {clock budget} {
    set reference [port_reference $clock max]
    set at [lsearch -exact $reference -reference_pin]
    if {![info exists ::port_reference_scene] || $at < 0} {
        return [concat $reference [list -max $budget]]
    }
    set pin [lindex $reference [expr {$at + 1}]]
    set name [get_name [get_clocks $clock]]
    set arrival [clock_arrival $pin $name $::port_reference_scene]
    if {$arrival eq ""} {
        error "output_budget: no arrival of $name at [get_full_name $pin] at $::port_reference_scene"
    }
    return [list -clock $name -max [expr {$budget - [lindex $arrival 1]}]]
}
