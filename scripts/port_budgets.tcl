# ============================================================================
# port_budgets.tcl  Slice port budgets against flat timing
# ============================================================================

set corners        {SS FF}
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Verdict name of each mode
switch -- $mode {
    func    { set check_name "port budgets" }
    shift   { set check_name "shift port budgets" }
    default {
        say "FAIL: port budgets are measured in func and shift, not $mode"
        exit 1
    }
}

# Scan inputs are untimed in func, as in the flat timing check, because the
# scan flops ignore SI while scan_en is held at 0. In shift they carry the
# links between chains.
if {$mode eq "func"} {
    foreach instance $slice_instances {
        set scan_inputs [get_pins -quiet $instance/scan_in*]
        if {[llength $scan_inputs]} {
            set_false_path -through $scan_inputs
        }
    }
}

# ----------------------------------------------------------------------------
# Budgets of the slice constraints
# ----------------------------------------------------------------------------
# The slice SDC runs in an interpreter of its own, in which every command but
# the port delays does nothing. A port takes the last -max delay that names
# it, as in the timer.
proc read_budgets {sdc mode} {
    set reader [interp create]
    $reader eval [list set ::SIGNOFF_MODE $mode]
    $reader eval {
        set ::clock_tree_built 1
        set ::budgets          {}

        proc unknown {args} {}
        proc source {args} {}
        proc get_ports {patterns} { return $patterns }
        proc at_mean_arrival {clock} { return [list -clock $clock] }

        proc keep_delay {direction arguments} {
            set at [lsearch -exact $arguments -max]
            if {$at < 0} {
                return
            }
            foreach pattern [lindex $arguments end] {
                lappend ::budgets $direction $pattern [lindex $arguments $at+1]
            }
        }
        proc set_input_delay {args} { keep_delay in $args }
        proc set_output_delay {args} { keep_delay out $args }
    }

    set channel [open $sdc]
    set text [read $channel]
    close $channel
    $reader eval $text
    set budgets [$reader eval { set ::budgets }]
    interp delete $reader
    return $budgets
}

proc port_budget {budgets direction port} {
    set found ""
    foreach {side pattern delay} $budgets {
        if {$side eq $direction && [string match $pattern $port]} {
            set found $delay
        }
    }
    return $found
}

if {[info exists ::env(CHECK_SLICE_SDC)]} {
    set slice_sdc $::env(CHECK_SLICE_SDC)
} else {
    set slice_sdc constraints/sab_slice.sdc
}
if {![file readable $slice_sdc]} {
    say "FAIL: $check_name: no readable $slice_sdc"
    exit 1
}
set budgets [read_budgets $slice_sdc $mode]

# ----------------------------------------------------------------------------
# Mean clock arrival at each slice
# ----------------------------------------------------------------------------
# Midway between early and late arrival at SS, over the rising-edge flops of
# the slice. SRAMs and clock gates are left out, as the budgets leave them.
set registers {}
foreach pin [all_registers -edge_triggered -rise_clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {$instance ni $slice_instances} continue
    set master [get_property [get_property $pin instance] liberty_cell]
    if {[get_property $master is_memory] || [get_property $master is_clock_gate]} continue
    dict lappend registers $instance $pin
}

set mean_arrival {}
set flop_count   {}
foreach instance $slice_instances {
    set total 0.0
    set count 0
    if {[dict exists $registers $instance]} {
        foreach pin [dict get $registers $instance] {
            with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
            if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                set total [expr {$total + ($early + $late) / 2.0}]
                incr count
            }
        }
    }
    if {$count == 0} {
        say "FAIL: $check_name: no clock arrival at the flops of $instance"
        exit 1
    }
    dict set mean_arrival $instance [expr {$total / $count}]
    dict set flop_count $instance $count
}

# ----------------------------------------------------------------------------
# Delay used outside at one slice pin
# ----------------------------------------------------------------------------
# Only core_clk paths with an ordinary setup check count. An input uses the
# arrival at its first cell inside the slice, an output leaves from the
# required time at its last cell inside, so the whole boundary net is counted
# outside. The setup uncertainty is taken from each path, so the used time of
# an output is what it leaves of the period.
# Path objects are read through their own methods, in seconds, because
# get_property misreads them once a session has made many paths.
proc ps {seconds} {
    expr {1e12 * $seconds}
}

proc pin_used {instance pin direction mean} {
    set found {}
    foreach edge {-rise_through -fall_through} {
        set ends [find_timing_paths $edge $pin -scenes SS -path_delay max \
            -group_path_count 20 -endpoint_path_count 1]
        foreach end $ends {
            if {[$end is_path_delay] || (![$end is_check] && ![$end is_output_delay])} continue
            if {[get_name [$end startpoint_clock]] ne "core_clk" || [get_name [$end endpoint_clock]] ne "core_clk"} continue

            set inside {}
            foreach point [$end points] {
                if {[string match $instance/* [get_full_name [$point pin]]]} {
                    lappend inside $point
                }
            }
            if {![llength $inside]} continue

            if {$direction eq "in"} {
                set used [expr {[ps [[lindex $inside 0] arrival]] - $mean}]
            } else {
                set uncertainty [ps [expr {[$end target_clk_arrival] + [$end check_crpr]
                    - [$end margin] - [$end data_required_time]}]]
                set required [ps [expr {[$end data_required_time] - [$end data_arrival_time]
                    + [[lindex $inside end] arrival]}]]
                set used [expr {[ps [$end target_clk_time]] - $uncertainty + $mean - $required}]
            }

            # The budget at which this path would leave the slice no slack
            set room [expr {$used + [ps [$end slack]]}]

            if {![dict exists $found used] || $used > [dict get $found used]} {
                dict set found used $used
                dict set found path "[get_full_name [$end startpoint]] -> [get_full_name [$end endpoint]]"
            }
            if {![dict exists $found room] || $room < [dict get $found room]} {
                dict set found room $room
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Used delay of every budgeted port
# ----------------------------------------------------------------------------
# Ports are grouped by bus. A port without a timed path (scan, test controls,
# unread bits) is listed apart.
set reference [lindex $slice_instances 0]
set groups    {}
set bus_ports {}
foreach pin [get_pins -of_objects [get_cells $reference]] {
    set port [get_property $pin lib_pin_name]
    set direction [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
    set budget [port_budget $budgets $direction $port]
    if {$budget eq ""} continue
    regsub {\[\d+\]$} $port {} bus
    dict set groups $bus direction $direction
    dict lappend bus_ports $bus [list $port $budget]
}

set pin_file [open [file rootname $::env(CHECK_REPORT)]_pins.txt w]
puts $pin_file [format "%-10s %-16s %9s %9s %9s  %s" instance pin used_ps budget_ps room_ps "worst path"]
set untimed  {}
set failures {}
dict for {bus group} $groups {
    set budget ""
    set margin ""
    set room   ""
    foreach instance $slice_instances {
        set mean [dict get $mean_arrival $instance]
        set group_used ""
        foreach entry [dict get $bus_ports $bus] {
            lassign $entry port port_budget
            set found [pin_used $instance [get_pins $instance/$port] [dict get $group direction] $mean]
            if {![dict size $found]} continue
            set used [dict get $found used]
            puts $pin_file [format "%-10s %-16s %9.1f %9.1f %9.1f  %s" $instance $port \
                $used $port_budget [dict get $found room] [dict get $found path]]

            if {$budget eq "" || $port_budget < $budget} {
                set budget $port_budget
            }
            if {$group_used eq "" || $used > $group_used} {
                set group_used $used
            }
            if {$margin eq "" || $port_budget - $used < $margin} {
                set margin [expr {$port_budget - $used}]
                dict set groups $bus worst $instance/$port
            }
            if {$room eq "" || [dict get $found room] < $room} {
                set room [dict get $found room]
            }
        }
        dict set groups $bus used $instance $group_used
    }
    if {$margin eq ""} {
        lappend untimed $bus
        dict unset groups $bus
        continue
    }
    dict set groups $bus budget $budget
    dict set groups $bus margin $margin
    dict set groups $bus room   $room
    if {$margin < 0} {
        lappend failures [format "%s uses %.1f ps over its budget at %s" $bus [expr {-$margin}] \
            [dict get $groups $bus worst]]
    }
}
close $pin_file

if {![dict size $groups]} {
    say "FAIL: $check_name: no slice port has a timed path"
    exit 1
}

# ----------------------------------------------------------------------------
# Worst flat slack of each slice
# ----------------------------------------------------------------------------
# Every path that ends in the slice or leaves it, and the paths through its
# budgeted ports alone
proc worst_slack {ends} {
    set worst ""
    foreach end $ends {
        set slack [ps [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set checks {setup SS max hold SS min hold FF min}
set slacks {}
foreach instance $slice_instances {
    set outputs [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
    set ports {}
    dict for {bus entries} $bus_ports {
        foreach entry $entries {
            lappend ports [get_pins $instance/[lindex $entry 0]]
        }
    }
    foreach {check corner side} $checks {
        dict set slacks $instance $check$corner [worst_slack [concat \
            [find_timing_paths -path_delay $side -scenes $corner -to [get_cells $instance/*]] \
            [find_timing_paths -path_delay $side -scenes $corner -through $outputs]]]
        dict set slacks $instance port_$check$corner [worst_slack \
            [find_timing_paths -path_delay $side -scenes $corner -through $ports]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
say "slice budgets from $slice_sdc, flat timing at SS in $mode"
say [format "%-10s %7s %12s" instance flops mean_clk_ps]
foreach instance $slice_instances {
    say [format "%-10s %7d %12.1f" $instance [dict get $flop_count $instance] [dict get $mean_arrival $instance]]
}

say ""
say "delay used outside the slice, counted from the mean clock arrival (ps)"
say "room: the largest budget at which the present slice layout keeps its slack"
set header [format "%-14s %-3s %7s" port dir budget]
foreach instance $slice_instances {
    append header [format " %9s" $instance]
}
append header [format " %8s %8s  %s" margin room "worst pin"]
say $header
set order {}
foreach direction {in out} {
    foreach bus [lsort [dict keys $groups]] {
        if {[dict get $groups $bus direction] eq $direction} {
            lappend order $bus
        }
    }
}
foreach bus $order {
    set group [dict get $groups $bus]
    set line [format "%-14s %-3s %7.1f" $bus [dict get $group direction] [dict get $group budget]]
    foreach instance $slice_instances {
        set used [dict get $group used $instance]
        if {$used eq ""} {
            append line [format " %9s" -]
        } else {
            append line [format " %9.1f" $used]
        }
    }
    append line [format " %8.1f %8.1f  %s" [dict get $group margin] [dict get $group room] [dict get $group worst]]
    say $line
}
if {[llength $untimed]} {
    say "budgeted ports without a timed path in $mode: [join $untimed {, }]"
}

say ""
say "worst flat slack of paths ending in or leaving each slice, and of those through its ports (ps)"
set header [format "%-10s" instance]
foreach prefix {{} port_} {
    foreach {check corner side} $checks {
        append header [format " %13s" $prefix${check}_$corner]
    }
}
say $header
foreach instance $slice_instances {
    set line [format "%-10s" $instance]
    foreach prefix {{} port_} {
        foreach {check corner side} $checks {
            set slack [dict get $slacks $instance $prefix$check$corner]
            if {$slack eq ""} {
                append line [format " %13s" -]
            } else {
                append line [format " %13.1f" $slack]
            }
        }
    }
    say $line
}

say ""
if {[llength $failures]} {
    say "FAIL: $check_name: [join $failures {, }]"
    exit 1
}
set tightest ""
dict for {bus group} $groups {
    if {$tightest eq "" || [dict get $group margin] < [lindex $tightest 0]} {
        set tightest [list [dict get $group margin] $bus]
    }
}
say [format "PASS: %s hold at every slice, least margin %.1f ps on %s" $check_name {*}$tightest]
exit 0
