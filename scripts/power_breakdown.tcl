# ============================================================================
# power_breakdown.tcl  Cell power by level, group, threshold class and role
# ============================================================================

# Reads the flat design as check-idle-power does, at SS, TT and FF, with the
# full-load and idle activity of that check. It writes, for each level:
#   - cell power by group, split into internal, switching and leakage, at SS
#     and TT under both workloads;
#   - leakage at SS and TT by threshold class and by role;
#   - leakage at SS by class against setup slack at SS, and by role against
#     hold slack at FF;
#   - the masters that leak most.
# It judges nothing: the figures go into the power record, and a run that
# cannot read its inputs fails.

set corners        {SS TT FF}
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

# The tables also go to a tab-separated file for the record's tables.
set table [open $::env(CHECK_TABLE) w]
proc row {args} {
    puts $::table [join $args \t]
}

# ----------------------------------------------------------------------------
# Classes and roles
# ----------------------------------------------------------------------------
# Threshold class from the master's name; macros and the slice blocks have
# none.
proc vt_class {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
        return [dict get {SL SLVT L LVT R RVT} $flavor]
    }
    return ""
}

# Role from the names that the flow gives the cells it adds. Flops and
# latches go by their master, clock gates and tree buffers by theirs or by
# the tree builder's names.
proc cell_role {leaf master sequential} {
    if {[regexp {^ICG} $master] || [regexp {^(clkbuf|clkload|clkgate|cts)} $leaf] || [regexp {^clockgate} $leaf]} {
        return clock_tree
    }
    if {$sequential} {
        return flop
    }
    if {[regexp {^(input|output)[0-9]+$} $leaf]} {
        return port_buffer
    }
    if {[regexp {^hold[0-9]+$} $leaf]} {
        return hold_buffer
    }
    if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|remap|clone|gate_clone|place)[0-9]*} $leaf]} {
        return repair_buffer
    }
    if {[regexp {^(FILLER|DECAP|TAP|PHY_EDGE)} $leaf] || [regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
        return physical
    }
    return logic
}

proc cell_group {role master} {
    if {[regexp {^fakeram} $master]} {
        return macro
    }
    switch -- $role {
        clock_tree { return clock }
        flop       { return sequential }
        default    { return combinational }
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == false" *]
set cells {}
foreach cell $leaf_cells {
    set master [get_property $cell ref_name]
    if {$master eq $slice_module} {
        continue
    }
    set name [get_full_name $cell]
    if {[regexp {^(u_slice[0-9]+)/} $name]} {
        set level slice
    } else {
        set level top
    }
    set leaf [lindex [split $name /] end]
    set library_cell [get_lib_cells -quiet */$master]
    set sequential 0
    if {[llength $library_cell] && [get_property [lindex $library_cell 0] is_sequential]} {
        set sequential 1
    }
    set role  [cell_role $leaf $master $sequential]
    set group [cell_group $role $master]
    dict set cells $name [list $level $master [vt_class $master] $role $group]
}
if {[dict size $cells] == 0} {
    say "FAIL: power breakdown: no cells read"
    exit 1
}

# Worst slack through any pin: setup at SS, hold at FF
set setup_scene [sta::find_scene SS]
set hold_scene  [sta::find_scene FF]
proc cell_slacks {name} {
    set setup ""
    set hold  ""
    foreach pin [get_pins -quiet $name/*] {
        foreach {side scene variable} [list max $::setup_scene setup min $::hold_scene hold] {
            set vertex_slack [get_property $pin slack_$side]
            if {$vertex_slack eq "" || ![string is double -strict $vertex_slack] || abs($vertex_slack) > 1e6} {
                continue
            }
            if {[set $variable] eq "" || $vertex_slack < [set $variable]} {
                set $variable $vertex_slack
            }
        }
    }
    return [list $setup $hold]
}

dict for {name facts} $cells {
    dict set slacks $name [cell_slacks $name]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
proc read_workload {activity} {
    set upper  [string toupper $activity]
    set vcd    $::env(CHECK_${upper}_VCD)
    set scope  $::env(CHECK_${upper}_SCOPE)
    set window $::env(CHECK_${upper}_WINDOW)
    if {![file readable $vcd] || [llength $window] != 2} {
        say "FAIL: power breakdown: no $activity dump $vcd or window '$window'"
        exit 1
    }
    set channel [open $vcd]
    set header [read $channel 4096]
    close $channel
    if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns)} $header -> count unit]} {
        say "FAIL: power breakdown: time scale of $vcd not read"
        exit 1
    }
    set steps [expr {1.0 / ($count * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit])}]
    lassign $window begin_ns end_ns
    with_output_to_variable annotation {
        read_activity_window $scope [expr {round($begin_ns * $steps)}] [expr {round($end_ns * $steps)}] $vcd
    }
    if {![regexp {Annotated (\d+) pin} $annotation -> annotated] || $annotated == 0} {
        say "FAIL: power breakdown: no pin took its activity from $vcd"
        exit 1
    }
}

# power ACTIVITY CORNER -> per cell {internal switching leakage} in W
foreach activity {load idle} {
    read_workload $activity
    foreach corner {SS TT} {
        set scene [sta::find_scene $corner]
        dict for {name facts} $cells {
            set figures [sta::instance_power [sta::find_instance $name] $scene]
            if {[llength $figures] < 3} {
                say "FAIL: power breakdown: no power read for $name at $corner"
                exit 1
            }
            dict set power $activity $corner $name [lrange $figures 0 2]
        }
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc mw {watts} { format %.3f [expr {1e3 * $watts}] }
proc add {array key value} {
    upvar 1 $array sums
    if {![info exists sums($key)]} {
        set sums($key) 0.0
    }
    set sums($key) [expr {$sums($key) + $value}]
}

# Slack bins in ps; a cell with no timed pin is untimed in func.
proc setup_bin {slack} {
    if {$slack eq ""} { return untimed }
    foreach {limit label} {15 <15 30 15-30 60 30-60 120 60-120} {
        if {$slack < $limit} { return $label }
    }
    return >=120
}
proc hold_bin {slack} {
    if {$slack eq ""} { return untimed }
    foreach {limit label} {5 <5 10 5-10 20 10-20 50 20-50} {
        if {$slack < $limit} { return $label }
    }
    return >=50
}
set setup_bins {<15 15-30 30-60 60-120 >=120 untimed}
set hold_bins  {<5 5-10 10-20 20-50 >=50 untimed}
set classes    {SLVT LVT RVT}
set roles      {clock_tree flop port_buffer hold_buffer repair_buffer logic physical}
set groups     {clock sequential combinational macro}

dict for {name facts} $cells {
    lassign $facts level master vt role group
    lassign [dict get $slacks $name] setup hold
    foreach activity {load idle} {
        foreach corner {SS TT} {
            lassign [dict get $power $activity $corner $name] internal switching leakage
            foreach {part value} [list internal $internal switching $switching leakage $leakage] {
                add group_sum $level,$activity,$corner,$group,$part $value
                if {$group ne "macro"} {
                    add group_sum $level,$activity,$corner,cells,$part $value
                }
            }
        }
    }
    if {$group eq "macro"} {
        continue
    }
    foreach corner {SS TT} {
        set leakage [lindex [dict get $power load $corner $name] 2]
        add leak $level,$corner,all $leakage
        add leak $level,$corner,class,$vt $leakage
        add leak $level,$corner,role,$role $leakage
        add leak $level,$corner,role,$role,$vt $leakage
        add count $level,$corner,class,$vt 1
        add count $level,$corner,role,$role 1
        if {$corner eq "SS"} {
            add leak $level,setup,$vt,[setup_bin $setup] $leakage
            add count $level,setup,$vt,[setup_bin $setup] 1
            add leak $level,setup_role,$role,[setup_bin $setup] $leakage
            add leak $level,hold,$role,[hold_bin $hold] $leakage
            add count $level,hold,$role,[hold_bin $hold] 1
            add leak $level,master,$master $leakage
            add count $level,master,$master 1
        }
    }
}
proc value {array key} {
    upvar 1 $array sums
    if {[info exists sums($key)]} {
        return $sums($key)
    }
    return 0.0
}

set levels {slice top}
say ""
say "Levels: slice is the four slice instances together, top the top's own cells."
say "Leakage tables use the full-load state probabilities; slack is the worst"
say "through any pin of the cell, setup at SS and hold at FF, mode func."

# Group totals
say ""
say "cell power in mW by group"
say [format "%-6s %-5s %-3s %-14s %9s %9s %9s %9s" level run cor group internal switching leakage total]
foreach level $levels {
    foreach activity {load idle} {
        foreach corner {SS TT} {
            foreach group [concat $groups cells] {
                set parts {}
                foreach part {internal switching leakage} {
                    lappend parts [value group_sum $level,$activity,$corner,$group,$part]
                }
                lassign $parts internal switching leakage
                set total [expr {$internal + $switching + $leakage}]
                say [format "%-6s %-5s %-3s %-14s %9s %9s %9s %9s" $level $activity $corner $group \
                    [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
                row group $level $activity $corner $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]
            }
        }
    }
}

# Leakage by threshold class and by role
say ""
say "leakage in mW by threshold class and role (cells: count)"
say [format "%-6s %-3s %-14s %7s %9s %7s %9s %9s %9s" level cor "class/role" cells leakage share SLVT LVT RVT]
foreach level $levels {
    foreach corner {SS TT} {
        set all [value leak $level,$corner,all]
        foreach vt $classes {
            set leakage [value leak $level,$corner,class,$vt]
            say [format "%-6s %-3s %-14s %7d %9s %6.1f%%" $level $corner $vt \
                [expr {int([value count $level,$corner,class,$vt])}] [mw $leakage] [expr {100.0 * $leakage / $all}]]
            row class $level $corner $vt [expr {int([value count $level,$corner,class,$vt])}] [mw $leakage] \
                [format %.1f [expr {100.0 * $leakage / $all}]]
        }
        foreach role $roles {
            set leakage [value leak $level,$corner,role,$role]
            set split [lmap vt $classes { mw [value leak $level,$corner,role,$role,$vt] }]
            say [format "%-6s %-3s %-14s %7d %9s %6.1f%% %9s %9s %9s" $level $corner $role \
                [expr {int([value count $level,$corner,role,$role])}] [mw $leakage] \
                [expr {100.0 * $leakage / $all}] {*}$split]
            row role $level $corner $role [expr {int([value count $level,$corner,role,$role])}] [mw $leakage] \
                [format %.1f [expr {100.0 * $leakage / $all}]] {*}$split
        }
        say [format "%-6s %-3s %-14s %7s %9s" $level $corner all "" [mw $all]]
        row all $level $corner [mw $all]
    }
}

# Leakage against setup slack
say ""
say "leakage at SS in mW (cells) against setup slack at SS in ps"
say [format "%-6s %-14s %s" level "class/role" [join [lmap bin $setup_bins { format %16s $bin }] ""]]
foreach level $levels {
    foreach vt $classes {
        set fields [lmap bin $setup_bins {
            format "%9s (%5d)" [mw [value leak $level,setup,$vt,$bin]] [expr {int([value count $level,setup,$vt,$bin])}]
        }]
        say [format "%-6s %-14s %s" $level $vt [join $fields ""]]
        row setup $level $vt {*}[lmap bin $setup_bins { mw [value leak $level,setup,$vt,$bin] }]
    }
    foreach role $roles {
        set fields [lmap bin $setup_bins { format "%16s" [mw [value leak $level,setup_role,$role,$bin]] }]
        say [format "%-6s %-14s %s" $level $role [join $fields ""]]
        row setup_role $level $role {*}[lmap bin $setup_bins { mw [value leak $level,setup_role,$role,$bin] }]
    }
}

# Leakage against hold slack
say ""
say "leakage at SS in mW (cells) against hold slack at FF in ps"
say [format "%-6s %-14s %s" level role [join [lmap bin $hold_bins { format %16s $bin }] ""]]
foreach level $levels {
    foreach role $roles {
        set fields [lmap bin $hold_bins {
            format "%9s (%5d)" [mw [value leak $level,hold,$role,$bin]] [expr {int([value count $level,hold,$role,$bin])}]
        }]
        say [format "%-6s %-14s %s" $level $role [join $fields ""]]
        row hold $level $role {*}[lmap bin $hold_bins { mw [value leak $level,hold,$role,$bin] }]
    }
}

# Masters that leak most
say ""
say "the ten masters that leak most at SS"
foreach level $levels {
    set masters {}
    foreach key [array names leak $level,master,*] {
        lappend masters [list [lindex [split $key ,] 2] $leak($key)]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $masters] 0 9] {
        lassign $entry master leakage
        set number [expr {int([value count $level,master,$master])}]
        say [format "%-6s %-28s %7d %9s" $level $master $number [mw $leakage]]
        row master $level $master $number [mw $leakage]
    }
}

close $table
say ""
say "PASS: power breakdown written"
exit 0
