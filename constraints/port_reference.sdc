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
    set head "($name ^) r "
    set best ""
    set best_gap 1e9
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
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
