# ============================================================================
# insertion.tcl  Clock insertion at every flop of the flat design
# ============================================================================

# The slow corner alone, with the constraints' late derate and the clock
# port's driving cell
set corners        {SS}
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set limit_ps 595.0

# ----------------------------------------------------------------------------
# Arrival at every flop
# ----------------------------------------------------------------------------
# SRAMs and clock gates are no flops. Each flop counts the late arrival of
# its active edge, measured from that edge at the clock source.
set flops     {}
set latest    {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] liberty_cell]
    if {[get_property $master is_memory] || [get_property $master is_clock_gate]} continue

    set name [get_full_name $pin]
    set level top
    foreach instance $slice_instances {
        if {[string match $instance/* $name]} {
            set level $instance
            break
        }
    }

    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend unclocked $name
        continue
    }
    dict incr flops $level
    if {![dict exists $latest $level] || $arrival > [lindex [dict get $latest $level] 0]} {
        dict set latest $level [list $arrival $name]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
say "clock insertion at SS, mode $mode, late derate and port driver included"
say [format "%-10s %7s %11s  %s" level flops latest_ps "latest flop"]
set worst ""
foreach level [concat top $slice_instances] {
    if {![dict exists $latest $level]} {
        say [format "%-10s %7d %11s" $level 0 "-"]
        continue
    }
    lassign [dict get $latest $level] arrival name
    say [format "%-10s %7d %11.1f  %s" $level [dict get $flops $level] $arrival $name]
    if {$worst eq "" || $arrival > [lindex $worst 0]} {
        set worst [list $arrival $level $name]
    }
}

say ""
if {[llength $unclocked]} {
    say "FAIL: [llength $unclocked] flops have no clock arrival, first [lindex $unclocked 0]"
    exit 1
}
if {$worst eq "" || ![dict exists $latest top] || [dict size $latest] != [llength $slice_instances] + 1} {
    say "FAIL: clock insertion not measured at both levels"
    exit 1
}
lassign $worst arrival level name
if {$arrival > $limit_ps} {
    say [format "FAIL: clock insertion %.1f ps at %s (%s) is over %.0f ps" $arrival $name $level $limit_ps]
    exit 1
}
say [format "PASS: clock insertion %.1f ps at %s (%s) within %.0f ps" $arrival $name $level $limit_ps]
exit 0
