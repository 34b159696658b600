# ============================================================================
# idle_power.tcl  Idle against full-load cell power from simulated activity
# ============================================================================

# Power at the typical corner, where sign-off reports it, and at the slow
# corner, whose leakage weighs several times more in the idle figure
set corners        {TT SS}
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

# Limits in percent of full-load cell power at each corner: the
# specification's 15% unless make gives a release's tighter targets.
set limits {TT 15.0 SS 15.0}
if {[info exists ::env(CHECK_IDLE_LIMITS)]} {
    set limits $::env(CHECK_IDLE_LIMITS)
}
set groups    {Sequential Combinational Clock Macro}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Each dump holds one window, given in ns by its simulation. read_vcd takes
# the dump's own time steps.
proc dump_steps_per_ns {file} {
    set channel [open $file]
    set header [read $channel 4096]
    close $channel
    if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns)} $header -> count unit]} {
        return ""
    }
    set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]
    return [expr {1.0 / ($count * $unit_ns)}]
}

# Cell group totals in W from the power report
proc group_power {corner} {
    with_output_to_variable text { report_power -corner $corner -digits 4 }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
            dict set found $group $total
        }
    }
    return $found
}

set power {}
set sources {}
foreach activity {load idle} {
    set upper    [string toupper $activity]
    set vcd      $::env(CHECK_${upper}_VCD)
    set scope    $::env(CHECK_${upper}_SCOPE)
    set window   $::env(CHECK_${upper}_WINDOW)
    if {![file readable $vcd]} {
        say "FAIL: idle power: no $activity dump $vcd"
        exit 1
    }
    set steps [dump_steps_per_ns $vcd]
    if {$steps eq "" || [llength $window] != 2 ||
        ![string is double -strict [lindex $window 0]] || ![string is double -strict [lindex $window 1]]} {
        say "FAIL: idle power: $activity window '$window' or time scale of $vcd not read"
        exit 1
    }
    lassign $window begin_ns end_ns
    with_output_to_variable annotation {
        read_activity_window $scope [expr {round($begin_ns * $steps)}] [expr {round($end_ns * $steps)}] $vcd
    }
    if {![regexp {Annotated (\d+) pin} $annotation -> annotated] || $annotated == 0} {
        say "FAIL: idle power: no pin took its activity from $vcd under $scope"
        exit 1
    }
    dict set sources $activity [list $begin_ns $end_ns $annotated $vcd]

    foreach corner $corners {
        set figures [group_power $corner]
        foreach group $groups {
            if {![dict exists $figures $group] || ![string is double -strict [dict get $figures $group]]} {
                say "FAIL: idle power: no $group power read at $corner"
                exit 1
            }
        }
        dict set power $activity $corner $figures
    }
}

# Both dumps must cover the same nets, or they come from different netlists
if {[lindex [dict get $sources load] 2] != [lindex [dict get $sources idle] 2]} {
    say "FAIL: idle power: the dumps annotate different pins, so their netlists differ"
    exit 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
say "activity from netlist simulations of the levels above, every net of both levels dumped"
set runs {
    load "bench workload, steady traffic on all four slices"
    idle "every flow empty, clocks and time base running"
}
say [format "%-6s %10s %10s %8s  %s" run begin_ns end_ns pins activity]
dict for {activity source} $sources {
    lassign $source begin_ns end_ns annotated vcd
    say [format "%-6s %10.1f %10.1f %8d  %s (%s)" $activity $begin_ns $end_ns $annotated \
        [dict get $runs $activity] $vcd]
}

say ""
say "power in mW (cells are every standard cell, macros the SRAMs)"
say [format "%-6s %-6s %11s %14s %8s %8s %8s" run corner sequential combinational clock cells macros]
set worst ""
foreach corner $corners {
    foreach activity {load idle} {
        set figures [dict get $power $activity $corner]
        set cells 0.0
        foreach group {Sequential Combinational Clock} {
            set cells [expr {$cells + [dict get $figures $group]}]
        }
        dict set cell_power $activity $corner $cells
        say [format "%-6s %-6s %11.3f %14.3f %8.3f %8.3f %8.3f" $activity $corner \
            [expr {1e3 * [dict get $figures Sequential]}] [expr {1e3 * [dict get $figures Combinational]}] \
            [expr {1e3 * [dict get $figures Clock]}] [expr {1e3 * $cells}] [expr {1e3 * [dict get $figures Macro]}]]
    }
    set load [dict get $cell_power load $corner]
    if {$load <= 0} {
        say "FAIL: idle power: no full-load cell power at $corner"
        exit 1
    }
    set share [expr {100.0 * [dict get $cell_power idle $corner] / $load}]
    dict set shares $corner $share
}

say ""
set summary [join [lmap corner $corners { format "%.2f%% at %s" [dict get $shares $corner] $corner }] ", "]
set bounds  [join [lmap corner $corners { format "%.1f%% at %s" [dict get $limits $corner] $corner }] ", "]
set over {}
foreach corner $corners {
    if {![dict exists $limits $corner]} {
        say "FAIL: idle power: no limit given for $corner"
        exit 1
    }
    if {[dict get $shares $corner] > [dict get $limits $corner]} {
        lappend over $corner
    }
}
if {[llength $over]} {
    say [format "FAIL: idle power %s of full-load cell power, over the limit at %s (limits %s)" $summary [join $over ", "] $bounds]
    exit 1
}
say [format "PASS: idle power %s of full-load cell power, within the limits (%s)" $summary $bounds]
exit 0
