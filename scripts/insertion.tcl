# ============================================================================
# insertion.tcl  Clock insertion at every flop of the flat design
# ============================================================================

# One corner a run, with the constraints' derates and the clock port's
# driving cell. The limit applies at the slow corner, and the balance at
# every corner.
set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
set corners        [list $corner]
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set limit_ps   595.0
set balance_ps 30.0

# ----------------------------------------------------------------------------
# Arrival at every flop
# ----------------------------------------------------------------------------
# SRAMs and clock gates are no flops. Each flop counts the late arrival of
# its active edge, measured from that edge at the clock source.
set flops     {}
set latest    {}
set middles   {}
set unclocked {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set core_pin([get_full_name $pin]) 1
}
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
    set early   [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $early]} {
        lappend unclocked $name
        continue
    }
    dict incr flops $level
    if {[info exists core_pin($name)]} {
        dict lappend middles $level [expr {($early + $arrival) / 2}]
    }
    if {![dict exists $latest $level] || $arrival > [lindex [dict get $latest $level] 0]} {
        dict set latest $level [list $arrival $name]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Port budgets count from the mean of the core clock's flops, midway between
# early and late arrival, so each level's own mean must lie near it.
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}
set all_middles [concat {*}[dict values $middles]]
set all_mean    [mean $all_middles]

say ""
say "clock arrival at $corner, mode $mode, derates and port driver included"
say [format "%-10s %7s %9s %9s %9s %9s %11s  %s" level flops min_ps mean_ps max_ps offset_ps latest_ps "latest flop"]
say "min, mean and max of the core clock's flops, midway between early and late"
set worst ""
set unbalanced {}
foreach level [concat top $slice_instances] {
    if {![dict exists $latest $level]} {
        say [format "%-10s %7d %9s" $level 0 "-"]
        continue
    }
    lassign [dict get $latest $level] arrival name
    set values [lsort -real [dict get $middles $level]]
    set level_mean [mean $values]
    set offset [expr {$level_mean - $all_mean}]
    say [format "%-10s %7d %9.1f %9.1f %9.1f %+9.1f %11.1f  %s" $level [dict get $flops $level] \
        [lindex $values 0] $level_mean [lindex $values end] $offset $arrival $name]
    if {abs($offset) > $balance_ps} {
        lappend unbalanced [format "%s %+.1f ps" $level $offset]
    }
    if {$worst eq "" || $arrival > [lindex $worst 0]} {
        set worst [list $arrival $level $name]
    }
}
say [format "%-10s %7d %9s %9.1f" all [llength $all_middles] "" $all_mean]

say ""
if {[llength $unclocked]} {
    say "FAIL: [llength $unclocked] flops have no clock arrival, first [lindex $unclocked 0]"
    exit 1
}
if {$worst eq "" || ![dict exists $latest top] || [dict size $latest] != [llength $slice_instances] + 1} {
    say "FAIL: clock insertion not measured at both levels"
    exit 1
}
set verdicts {}
lassign $worst arrival level name
if {$corner eq "SS" && $arrival > $limit_ps} {
    lappend verdicts [format "clock insertion %.1f ps at %s (%s) is over %.0f ps" $arrival $name $level $limit_ps]
}
if {[llength $unbalanced]} {
    lappend verdicts [format "level means off the mean of all flops by more than %.0f ps at %s: %s" \
        $balance_ps $corner [join $unbalanced ", "]]
}
if {[llength $verdicts]} {
    say "FAIL: [join $verdicts {; }]"
    exit 1
}
say [format "PASS: clock insertion %.1f ps at %s (%s) within %.0f ps, level means within %.0f ps of %.1f ps at %s" \
    $arrival $name $level $limit_ps $balance_ps $all_mean $corner]
exit 0
