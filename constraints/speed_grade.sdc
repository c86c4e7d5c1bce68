# Core clock period of each speed grade
#
# SPEED_GRADE (a Tcl or environment variable) picks the grade. It has no
# default, so that a session that forgets it stops here instead of timing
# the wrong period.
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} else {
    error "SPEED_GRADE is not set (127.5mhz or 150mhz)"
}
if {![dict exists {127.5mhz {} 150mhz {}} $speed_grade]} {
    error "unknown SPEED_GRADE '$speed_grade' (127.5mhz or 150mhz)"
}
set core_period [dict get {127.5mhz 7.84 150mhz 6.667} $speed_grade]
