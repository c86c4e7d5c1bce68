# Reference register of the port budgets
#
# Port budgets count from the register whose clock arrival is nearest the
# mean. Sign-off times each corner in a session of its own, where
# at_mean_arrival picks that register for the one corner loaded. The layout
# flow loads the slow and fast corners together, and at_mean_arrival would
# then pick the register nearest the mean at both. A session that sets
# ::port_reference_scenes instead takes, for the maximum delays, the register
# nearest the mean at the slow scene, and for the minimum delays the one at
# the fast scene, so that setup counts from the register of sign-off's slow
# corner and hold from that of its fast corner. The list of sinks follows
# at_mean_arrival's: rising-edge flip-flops, with macros and clock gates left
# out.
proc port_reference {clock {delay max}} {
    set chosen [at_mean_arrival $clock]
    if {![info exists ::port_reference_scenes] || [lsearch -exact $chosen -reference_pin] < 0} {
        return $chosen
    }
    set corner [dict get $::port_reference_scenes $delay]
    set mean [mean_clock_arrival $clock $corner]
    set name [get_name [get_clocks $clock]]
    set best ""
    set best_gap 1e9
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
        set arrival [clock_arrival $pin $name $corner]
        if {$arrival eq ""} continue
        lassign $arrival early late
        set gap [expr {abs(($early + $late) / 2.0 - $mean)}]
        set label [get_full_name $pin]
        if {$gap < $best_gap || ($gap == $best_gap && $label < [get_full_name $best])} {
            set best $pin
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "port_reference: no register of $name has an arrival at corner $corner"
    }
    return [list -clock $name -reference_pin $best]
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
# reference register's late arrival at the slow scene, which is the required
# time that sign-off times.
proc output_budget {clock budget} {
    set reference [port_reference $clock max]
    set at [lsearch -exact $reference -reference_pin]
    if {![info exists ::port_reference_scenes] || $at < 0} {
        return [concat $reference [list -max $budget]]
    }
    set pin [lindex $reference [expr {$at + 1}]]
    set name [get_name [get_clocks $clock]]
    set scene [dict get $::port_reference_scenes max]
    set arrival [clock_arrival $pin $name $scene]
    if {$arrival eq ""} {
        error "output_budget: no arrival of $name at [get_full_name $pin] at $scene"
    }
    return [list -clock $name -max [expr {$budget - [lindex $arrival 1]}]]
}
