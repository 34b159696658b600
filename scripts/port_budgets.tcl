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
# the port delays does nothing. A port takes the last -max and the last -min
# delay that name it, as in the timer.
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_budgets {sdc mode speed_sdc} {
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
            foreach side {max min} {
                set at [lsearch -exact $arguments -$side]
                if {$at < 0} continue
                foreach pattern [lindex $arguments end] {
                    lappend ::budgets $direction $side $pattern [lindex $arguments $at+1]
                }
            }
        }
        proc set_input_delay {args} { keep_delay in $args }
        proc set_output_delay {args} { keep_delay out $args }
    }

    # The stub of source skips the speed grade's settings file as well, so
    # it is read here ahead of the SDC, as sign-off reads it.
    if {$speed_sdc ne ""} {
        $reader eval [read_text $speed_sdc]
    }
    $reader eval [read_text $sdc]
    set budgets [$reader eval { set ::budgets }]
    interp delete $reader
    return $budgets
}

proc port_budget {budgets direction side port} {
    set found ""
    foreach {port_direction port_side pattern delay} $budgets {
        if {$port_direction eq $direction && $port_side eq $side && [string match $pattern $port]} {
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
set speed_sdc ""
if {[info exists ::env(SPEED_SDC)]} {
    set speed_sdc $::env(SPEED_SDC)
}
foreach file [concat $speed_sdc $slice_sdc] {
    if {![file readable $file]} {
        say "FAIL: $check_name: no readable $file"
        exit 1
    }
}
set budgets [read_budgets $slice_sdc $mode $speed_sdc]

# ----------------------------------------------------------------------------
# Mean clock arrival at each slice
# ----------------------------------------------------------------------------
# Midway between early and late arrival over the rising-edge flops of the
# slice, at SS for the maximum side and at each corner for the minimum side.
# SRAMs and clock gates are left out, as the budgets leave them.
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
    foreach corner $corners {
        set total 0.0
        set count 0
        if {[dict exists $registers $instance]} {
            foreach pin [dict get $registers $instance] {
                with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
                if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    set total [expr {$total + ($early + $late) / 2.0}]
                    incr count
                }
            }
        }
        if {$count == 0} {
            say "FAIL: $check_name: no clock arrival at the flops of $instance at $corner"
            exit 1
        }
        if {[dict exists $flop_count $instance] && [dict get $flop_count $instance] != $count} {
            say "FAIL: $check_name: $count flops of $instance have a clock arrival at $corner,\
                [dict get $flop_count $instance] at [lindex $corners 0]"
            exit 1
        }
        dict set mean_arrival $instance $corner [expr {$total / $count}]
        dict set flop_count $instance $count
    }
}

# ----------------------------------------------------------------------------
# Delay used outside at one slice pin
# ----------------------------------------------------------------------------
# Only core_clk paths with an ordinary check count. The maximum side reads
# setup paths at SS and the minimum side hold paths at SS and FF, each against
# the mean at its own corner. An input uses the arrival at its first cell
# inside the slice, less the mean. An output uses the capturing edge plus the
# mean, less the required time moved back to its last cell inside, with the
# check's uncertainty taken out. That is the part of the period the outside
# takes on the maximum side, and on the minimum side the least delay it adds
# after the edge, as a minimum output delay counts it. The whole boundary net
# is counted outside.
# Path objects are read through their own methods, in seconds, because
# get_property misreads them once a session has made many paths.
proc ps {seconds} {
    expr {1e12 * $seconds}
}

# The maximum side keeps the latest use of a pin and the minimum side the
# earliest. Room is the budget at which the path would leave the slice no
# slack, which is a ceiling on the maximum side and a floor on the minimum.
proc pin_used {instance pin direction side corner mean} {
    set sign [expr {$side eq "max" ? 1 : -1}]
    set found {}
    foreach edge {-rise_through -fall_through} {
        set ends [find_timing_paths $edge $pin -scenes $corner -path_delay $side \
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

            set required [ps [expr {[$end data_required_time] - [$end data_arrival_time]
                + [[lindex $inside end] arrival]}]]
            if {$direction eq "in"} {
                set used [expr {[ps [[lindex $inside 0] arrival]] - $mean}]
            } elseif {$side eq "max"} {
                set uncertainty [ps [expr {[$end target_clk_arrival] + [$end check_crpr]
                    - [$end margin] - [$end data_required_time]}]]
                set used [expr {[ps [$end target_clk_time]] - $uncertainty + $mean - $required}]
            } else {
                set uncertainty [ps [expr {[$end data_required_time] - [$end target_clk_arrival]
                    - [$end check_crpr] - [$end margin]}]]
                set used [expr {[ps [$end target_clk_time]] + $uncertainty + $mean - $required}]
            }
            set room [expr {$used + $sign * [ps [$end slack]]}]

            if {![dict exists $found used] || $sign * ($used - [dict get $found used]) > 0} {
                dict set found used $used
                dict set found path "[get_full_name [$end startpoint]] -> [get_full_name [$end endpoint]]"
            }
            if {![dict exists $found room] || $sign * ($room - [dict get $found room]) < 0} {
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
# unread bits) is listed apart. Every port with a maximum budget must have a
# minimum budget as well.
set reference  [lindex $slice_instances 0]
set groups     {}
set bus_ports  {}
set unbudgeted {}
foreach pin [get_pins -of_objects [get_cells $reference]] {
    set port [get_property $pin lib_pin_name]
    set direction [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
    set budget [port_budget $budgets $direction max $port]
    if {$budget eq ""} continue
    set minimum [port_budget $budgets $direction min $port]
    if {$minimum eq ""} {
        lappend unbudgeted $port
        continue
    }
    regsub {\[\d+\]$} $port {} bus
    dict set groups $bus direction $direction
    dict lappend bus_ports $bus [list $port $budget $minimum]
}
if {[llength $unbudgeted]} {
    say "FAIL: $check_name: no minimum budget in $slice_sdc for [join $unbudgeted {, }]"
    exit 1
}

# Setup at SS, then hold at each corner
set sides [list max SS]
foreach corner $corners {
    lappend sides min $corner
}

set report_root [file rootname $::env(CHECK_REPORT)]
set pin_files [dict create \
    max [open ${report_root}_pins.txt w] \
    min [open ${report_root}_min_pins.txt w]]
puts [dict get $pin_files max] [format "%-10s %-16s %9s %9s %9s  %s" \
    instance pin used_ps budget_ps room_ps "worst path"]
puts [dict get $pin_files min] [format "%-10s %-16s %-6s %9s %9s %9s  %s" \
    instance pin corner used_ps budget_ps floor_ps "worst path"]

# Guard band: every group keeps this much inside its budget (CHECK_BUDGET_GUARD,
# in ps) on the maximum side, in every mode. The minimum side is held to its
# budget alone.
if {![info exists ::env(CHECK_BUDGET_GUARD)] || ![string is double -strict $::env(CHECK_BUDGET_GUARD)]} {
    say "FAIL: $check_name: no guard band given (CHECK_BUDGET_GUARD)"
    exit 1
}
set guard $::env(CHECK_BUDGET_GUARD)

set untimed  {}
set failures {}
dict for {bus group} $groups {
    foreach {side corner} $sides {
        set sign     [expr {$side eq "max" ? 1 : -1}]
        set pin_file [dict get $pin_files $side]
        set budget   ""
        set margin   ""
        set room     ""
        foreach instance $slice_instances {
            set mean [dict get $mean_arrival $instance [expr {$side eq "max" ? "SS" : $corner}]]
            set group_used ""
            foreach entry [dict get $bus_ports $bus] {
                lassign $entry port maximum minimum
                set port_budget [expr {$side eq "max" ? $maximum : $minimum}]
                set found [pin_used $instance [get_pins $instance/$port] [dict get $group direction] \
                    $side $corner $mean]
                if {![dict size $found]} continue
                set used [dict get $found used]
                if {$side eq "max"} {
                    puts $pin_file [format "%-10s %-16s %9.1f %9.1f %9.1f  %s" $instance $port \
                        $used $port_budget [dict get $found room] [dict get $found path]]
                } else {
                    puts $pin_file [format "%-10s %-16s %-6s %9.1f %9.1f %9.1f  %s" $instance $port \
                        $corner $used $port_budget [dict get $found room] [dict get $found path]]
                }

                if {$budget eq "" || $sign * ($port_budget - $budget) < 0} {
                    set budget $port_budget
                }
                if {$group_used eq "" || $sign * ($used - $group_used) > 0} {
                    set group_used $used
                }
                set port_margin [expr {$sign * ($port_budget - $used)}]
                if {$margin eq "" || $port_margin < $margin} {
                    set margin $port_margin
                    dict set groups $bus $side$corner worst $instance/$port
                }
                if {$room eq "" || $sign * ([dict get $found room] - $room) < 0} {
                    set room [dict get $found room]
                }
            }
            dict set groups $bus $side$corner used $instance $group_used
        }
        if {$margin eq ""} {
            dict set groups $bus $side$corner {}
            continue
        }
        dict set groups $bus $side$corner budget $budget
        dict set groups $bus $side$corner margin $margin
        dict set groups $bus $side$corner room   $room
        if {$side eq "max" && $margin >= 0 && $margin < $guard} {
            lappend failures [format "%s keeps %.1f ps inside its budget at %s under the %s ps guard band" \
                $bus $margin [dict get $groups $bus $side$corner worst] $guard]
        }
        if {$margin < 0} {
            if {$side eq "max"} {
                lappend failures [format "%s uses %.1f ps over its budget at %s" $bus [expr {-$margin}] \
                    [dict get $groups $bus $side$corner worst]]
            } else {
                lappend failures [format "%s uses %.1f ps under its minimum budget at %s at %s" $bus \
                    [expr {-$margin}] $corner [dict get $groups $bus $side$corner worst]]
            }
        }
    }

    # A group timed for setup must have hold paths at every corner.
    if {![dict exists $groups $bus maxSS margin]} {
        lappend untimed $bus
        dict unset groups $bus
        continue
    }
    foreach {side corner} [lrange $sides 2 end] {
        if {![dict exists $groups $bus $side$corner margin]} {
            lappend failures "$bus has setup paths but no hold path at $corner"
        }
    }
}
dict for {side channel} $pin_files {
    close $channel
}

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
# used_cells GROUP: the group's use at each instance, a dash where it has none
proc used_cells {group} {
    set cells ""
    foreach instance $::slice_instances {
        set used [dict get $group used $instance]
        if {$used eq ""} {
            append cells [format " %9s" -]
        } else {
            append cells [format " %9.1f" $used]
        }
    }
    return $cells
}

say ""
say "slice budgets from [join [concat $speed_sdc $slice_sdc] { and }], flat timing at SS in $mode"
say [format "%-10s %7s %12s" instance flops mean_clk_ps]
foreach instance $slice_instances {
    say [format "%-10s %7d %12.1f" $instance [dict get $flop_count $instance] \
        [dict get $mean_arrival $instance SS]]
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
    set group [dict get $groups $bus maxSS]
    set line [format "%-14s %-3s %7.1f" $bus [dict get $groups $bus direction] [dict get $group budget]]
    append line [used_cells $group]
    append line [format " %8.1f %8.1f  %s" [dict get $group margin] [dict get $group room] [dict get $group worst]]
    say $line
}
if {[llength $untimed]} {
    say "budgeted ports without a timed path in $mode: [join $untimed {, }]"
}

# Minimum side
say ""
say "minimum side, hold paths at [join $corners { and }] in $mode"
set header [format "%-10s" instance]
foreach corner $corners {
    append header [format " %12s" mean_clk_${corner}_ps]
}
say $header
foreach instance $slice_instances {
    set line [format "%-10s" $instance]
    foreach corner $corners {
        append line [format " %12.1f" [dict get $mean_arrival $instance $corner]]
    }
    say $line
}

say ""
say "earliest delay used outside the slice, counted from the mean clock arrival at each corner (ps)"
say "floor: the least minimum budget at which the present slice layout keeps its hold slack"
set header [format "%-14s %-3s %-6s %7s" port dir corner budget]
foreach instance $slice_instances {
    append header [format " %9s" $instance]
}
append header [format " %8s %8s  %s" margin floor "worst pin"]
say $header
foreach bus $order {
    foreach corner $corners {
        if {![dict exists $groups $bus min$corner margin]} {
            say [format "%-14s %-3s %-6s %7s  no hold path" $bus [dict get $groups $bus direction] $corner -]
            continue
        }
        set group [dict get $groups $bus min$corner]
        set line [format "%-14s %-3s %-6s %7.1f" $bus [dict get $groups $bus direction] $corner \
            [dict get $group budget]]
        append line [used_cells $group]
        append line [format " %8.1f %8.1f  %s" [dict get $group margin] [dict get $group room] \
            [dict get $group worst]]
        say $line
    }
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

# Least margin of each side, and where
set tightest {}
dict for {bus group} $groups {
    foreach {side corner} $sides {
        set margin [dict get $group $side$corner margin]
        if {![dict exists $tightest $side] || $margin < [lindex [dict get $tightest $side] 0]} {
            dict set tightest $side [list $margin $bus $corner]
        }
    }
}
lassign [dict get $tightest max] margin bus
lassign [dict get $tightest min] minimum_margin minimum_bus minimum_corner
say [format "PASS: %s hold at every slice, least margin %.1f ps on %s, minimum side %.1f ps on %s at %s" \
    $check_name $margin $bus $minimum_margin $minimum_bus $minimum_corner]
exit 0
