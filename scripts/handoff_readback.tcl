# ============================================================================
# handoff_readback.tcl  Hand-off views timed against the final layouts
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set step      $::env(READBACK_STEP)
set check_dir $::env(READBACK_DIR)
set flow_lib  [file join [file dirname [info script]] .. flow lib]

file mkdir $check_dir

# Port groups and the clock of each
set port_groups {
    sab_top {
        in_*          {in_*}                                   input  core_clk
        time_base     {time_base*}                             input  core_clk
        in_tready     {in_tready}                              output core_clk
        out*_t*       {out*_t*}                                output core_clk
        out*_tready   {out*_tready}                            input  core_clk
        ring_in_*     {ring_in_*}                              input  ring_clk
        ring_out_*    {ring_out_*}                             output ring_clk
        core_rst_n    {core_rst_n}                             input  core_clk
        ring_rst_n    {ring_rst_n}                             input  ring_clk
        scan_en       {scan_en}                                input  core_clk
        test_mode     {test_mode}                              input  core_clk
        scan_in[0-7]  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                       scan_in[4] scan_in[5] scan_in[6] scan_in[7]} input  core_clk
        scan_in[8]    {scan_in[8]}                             input  ring_clk
        scan_out[0-7] {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                       scan_out[4] scan_out[5] scan_out[6] scan_out[7]} output core_clk
        scan_out[8]   {scan_out[8]}                            output ring_clk
    }
    sab_slice {
        in_*          {in_*}                                   input  core_clk
        meta_*        {meta_*}                                 input  core_clk
        time_base     {time_base*}                             input  core_clk
        reg_*         {reg_*}                                  input  core_clk
        clock_enable  {clock_enable}                           input  core_clk
        out_tready    {out_tready}                             input  core_clk
        out_t*        {out_t*}                                 output core_clk
        status        {idle reg_*}                             output core_clk
        core_rst_n    {core_rst_n}                             input  core_clk
        scan_en       {scan_en}                                input  core_clk
        test_mode     {test_mode}                              input  core_clk
        scan_in       {scan_in*}                               input  core_clk
        scan_out      {scan_out*}                              output core_clk
    }
}
set level_clocks {
    sab_top   {core_clk ring_clk}
    sab_slice {core_clk}
}
set level_names {
    sab_top   hand-off
    sab_slice slice
}

# Checks that take no path in both view and layout, and why. Any other check
# without a path fails.
set untimed {
    sab_top {
        *     scan_en       {setup hold} "held by case analysis"
        *     test_mode     {setup hold} "held by case analysis"
        *     core_rst_n    {hold}       "reset, set_false_path -hold"
        *     ring_rst_n    {hold}       "reset, set_false_path -hold"
        func  scan_out[0-7] {setup hold} "set_false_path -to scan_out in func"
        func  scan_out[8]   {setup hold} "set_false_path -to scan_out in func"
    }
    sab_slice {
        *     scan_en       {setup hold} "held by case analysis"
        *     test_mode     {setup hold} "held by case analysis"
        func  scan_in       {setup hold} "left out of the func view, timed in shift"
    }
}

proc say {channel text} {
    puts $text
    puts $channel $text
    flush $channel
}

# ============================================================================
# Compare
# ============================================================================
# Run after the view and layout steps of every run and corner, without a
# design. A run is a level and a mode, as in sab_top:func.
if {$step eq "compare"} {
    set tolerance $::env(READBACK_TOLERANCE)
    set runs      $::env(READBACK_RUNS)
    set corners   $::env(READBACK_CORNERS)
    set report    [open $::env(READBACK_REPORT) w]
    set failures  {}

    # Port slacks and shifts, reference arrivals, view arcs and case values
    proc read_figures {path} {
        set figures {}
        if {![file readable $path]} {
            return $figures
        }
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            switch -- [lindex $line 0] {
                port   { dict set figures port [lindex $line 1] [lrange $line 2 end] }
                clock  { dict set figures clock [lindex $line 1] [lrange $line 2 end] }
                arcs   { dict set figures arcs [lindex $line 1] [lindex $line 2] }
                case   { dict set figures case [lindex $line 1] [lindex $line 2] }
                lifted { dict set figures lifted [lindex $line 1] [lrange $line 2 end] }
            }
        }
        close $channel
        return $figures
    }

    # Checks compared at each corner
    set corner_checks {
        SS {setup}
        TT {setup hold}
        FF {hold}
    }
    set checks {}
    foreach corner $corners {
        if {![dict exists $corner_checks $corner]} {
            lappend failures "no checks are set for corner $corner"
            continue
        }
        foreach check [dict get $corner_checks $corner] {
            lappend checks $check $corner [expr {$check eq "setup" ? 1 : 2}]
        }
    }

    foreach run $runs {
        lassign [split $run :] level mode
        foreach corner $corners {
            foreach side {view layout} {
                set path [file join $check_dir ${level}_${mode}_${side}_$corner.txt]
                set figures($run,$side,$corner) [read_figures $path]
                if {![dict exists $figures($run,$side,$corner) port]} {
                    lappend failures "$path holds no port figures"
                }
            }
            foreach clock [dict get $level_clocks $level] {
                if {![dict exists $figures($run,layout,$corner) clock $clock]} {
                    lappend failures "no reference arrival of $clock for $run at $corner"
                }
            }
            if {[dict exists $figures($run,view,$corner) port] && [dict exists $figures($run,layout,$corner) port]} {
                set view_ports   [lsort [dict keys [dict get $figures($run,view,$corner) port]]]
                set layout_ports [lsort [dict keys [dict get $figures($run,layout,$corner) port]]]
                if {$view_ports ne $layout_ports} {
                    lappend failures "view and layout list different ports for $run at $corner"
                }
            }
        }
    }
    if {[llength $failures]} {
        say $report "FAIL: hand-off read-back: [join $failures {, }]"
        exit 1
    }

    proc format_value {value {width 8}} {
        if {$value eq "-"} {
            return [format " %${width}s" -]
        }
        format " %${width}.1f" $value
    }

    # Worst slack over a port's path groups
    proc worst_slack {paths} {
        set worst ""
        dict for {path_group figures} $paths {
            set slack [lindex $figures 0]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }

    # Residual: the view's slack against the layout's in each path group of
    # a port, once the reference arrival is taken off. Path groups are kept apart, so that a clocked path is never
    # compared with a bound that ignores clock latency, and so are paths
    # straight from port to port.
    set summary {}
    foreach run $runs {
        lassign [split $run :] level mode
        set rows  {}
        set notes {}
        foreach {group patterns direction clock} [dict get $port_groups $level] {
            set row [list $group]
            foreach {check corner index} $checks {
                set view_figures   $figures($run,view,$corner)
                set layout_figures $figures($run,layout,$corner)
                set view_worst   ""
                set layout_worst ""
                set residual     ""
                set worst_port   ""
                set over         {}
                set run_failures {}
                dict for {port layout} [dict get $layout_figures port] {
                    if {[lindex $layout 0] ne $group} continue
                    set view_paths   [lindex [dict get $view_figures port $port] $index]
                    set layout_paths [lindex $layout $index]
                    set compared 0
                    foreach path_group [lsort -unique [concat [dict keys $view_paths] [dict keys $layout_paths]]] {
                        if {![dict exists $view_paths $path_group] || ![dict exists $layout_paths $path_group]} {
                            set only [expr {[dict exists $view_paths $path_group] ? "view" : "layout"}]
                            lappend run_failures "$level $mode $port has a $check path ($path_group) at $corner in the $only only"
                            continue
                        }
                        lassign [dict get $layout_paths $path_group] layout_slack shift
                        set view_slack [lindex [dict get $view_paths $path_group] 0]
                        set off [expr {$view_slack - $layout_slack - $shift}]
                        if {$residual eq "" || abs($off) > abs($residual)} {
                            set residual $off
                            set worst_port $port
                        }
                        if {abs($off) > $tolerance} {
                            lappend over $port
                        }
                        set compared 1
                    }
                    if {!$compared} continue
                    set view_slack   [worst_slack $view_paths]
                    set layout_slack [worst_slack $layout_paths]
                    if {$view_worst eq "" || $view_slack < $view_worst} {
                        set view_worst $view_slack
                    }
                    if {$layout_worst eq "" || $layout_slack < $layout_worst} {
                        set layout_worst $layout_slack
                    }
                }
                lappend failures {*}$run_failures

                # A check without a path is reported with its reason.
                if {$view_worst eq ""} {
                    set reason ""
                    foreach {modes name skipped why} [dict get $untimed $level] {
                        if {$name eq $group && $check in $skipped && [string match $modes $mode]} {
                            set reason $why
                        }
                    }
                    lappend row - - - - -
                    if {[llength $run_failures]} {
                        set verdict FAIL
                        set reason "paths in view or layout only"
                    } elseif {$reason eq ""} {
                        lappend failures "$level $mode: no $check path of $group at $corner"
                        set verdict FAIL
                        set reason "no path"
                    } else {
                        set verdict "not timed"
                        lappend notes [list $group $check $corner $reason]
                    }
                    lappend summary [list $level $mode $group $check $corner - - - - $reason $verdict]
                    continue
                }
                set mean [lindex [dict get $layout_figures clock $clock] 0]
                lappend row $view_worst $layout_worst [expr {$view_worst - $layout_worst}] $mean $residual
                set verdict PASS
                if {abs($residual) > $tolerance} {
                    lappend failures [format "%s %s %s %s at %s is %.1f ps off the layout at %s" \
                        $level $mode $group $check $corner $residual $worst_port]
                    set verdict FAIL
                }
                if {[llength $run_failures]} {
                    set verdict FAIL
                }
                lappend summary [list $level $mode $group $check $corner $view_worst $layout_worst \
                    $residual [llength [lsort -unique $over]] $worst_port $verdict]
            }
            lappend rows $row
        }

        # --------------------------------------------------------------------
        # Report of one run
        # --------------------------------------------------------------------
        set name [dict get $level_names $level]
        say $report "$name views in a wrapper against the final layout, mode $mode (slack in ps)"
        say $report "residual: view less layout at each port, reference arrival taken off, layout without CRPR"
        say $report [format "%-8s %-9s %8s %8s %8s" corner clock mean early late]
        foreach corner $corners {
            foreach clock [dict get $level_clocks $level] {
                lassign [dict get $figures($run,layout,$corner) clock $clock] mean early late
                say $report [format "%-8s %-9s %8.1f %8.1f %8.1f" $corner $clock $mean $early $late]
            }
        }

        # One table a corner, its checks side by side
        foreach corner $corners {
            set columns {}
            set titles [format "%-14s" ""]
            set header [format "%-14s" group]
            set position 1
            foreach {check check_corner index} $checks {
                if {$check_corner eq $corner} {
                    lappend columns $position
                    append titles [format " %-44s" "$check at $corner"]
                    append header [format " %8s %8s %8s %8s %8s" view layout diff mean residual]
                }
                incr position 5
            }
            say $report ""
            say $report [string trimright $titles]
            say $report $header
            foreach row $rows {
                set line [format "%-14s" [lindex $row 0]]
                foreach first $columns {
                    foreach value [lrange $row $first [expr {$first + 4}]] {
                        append line [format_value $value]
                    }
                }
                say $report $line
            }
        }

        # Checks without a path, the view's arcs at each such port and what
        # the layout gives once the case analysis is lifted
        if {[llength $notes]} {
            say $report ""
            say $report "not timed in view or layout:"
            foreach note $notes {
                lassign $note group check corner reason
                set ports [lmap {port layout} [dict get $figures($run,layout,$corner) port] {
                    if {[lindex $layout 0] ne $group} continue
                    set port
                }]
                set arcs 0
                foreach port $ports {
                    if {[dict exists $figures($run,view,$corner) arcs $port]} {
                        incr arcs [dict get $figures($run,view,$corner) arcs $port]
                    }
                }
                set line [format "  %-13s %-5s at %s: %s, view arcs %d" $group $check $corner $reason $arcs]
                foreach port $ports {
                    if {[dict exists $figures($run,layout,$corner) case $port]} {
                        append line ", case value [dict get $figures($run,layout,$corner) case $port]"
                    }
                    if {[dict exists $figures($run,layout,$corner) lifted $port]} {
                        set lifted [dict get $figures($run,layout,$corner) lifted $port]
                        set slack [worst_slack [lindex $lifted [expr {$check eq "setup" ? 0 : 1}]]]
                        if {$slack eq ""} {
                            append line ", no layout path with the case lifted"
                        } else {
                            append line [format ", layout slack %.1f ps with the case lifted" $slack]
                        }
                    }
                }
                say $report $line
            }
        }
        say $report ""
    }

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    say $report "every run, port group and check (slack in ps)"
    say $report "over: ports whose residual exceeds the tolerance"
    say $report [format "%-9s %-5s %-13s %-5s %-6s %8s %8s %8s %5s  %-9s %s" \
        level mode group check corner view layout residual over verdict "worst port or reason"]
    foreach line $summary {
        lassign $line level mode group check corner view layout residual over port verdict
        set text [format "%-9s %-5s %-13s %-5s %-6s" $level $mode $group $check $corner]
        append text [format_value $view] [format_value $layout] [format_value $residual] [format " %5s" $over]
        append text [format "  %-9s %s" $verdict $port]
        say $report $text
    }

    say $report ""
    if {[llength $failures]} {
        say $report "FAIL: hand-off read-back: [join $failures {, }]"
        exit 1
    }
    say $report [format "PASS: hand-off views agree with the layout within %.1f ps at every port" $tolerance]
    exit 0
}

# ============================================================================
# Timing of one level, mode and corner
# ============================================================================
set level   $::env(READBACK_LEVEL)
set mode    $::env(READBACK_MODE)
set corner  $::env(READBACK_CORNER)
set handoff $::env(HANDOFF_DIR)

# A derivative's views carry its suffix in their cell and file names.
set cell ${level}$::env(HANDOFF_SUFFIX)

# Functional views keep the plain names.
if {$mode eq "func"} {
    set view_name $corner
} else {
    set view_name ${mode}_$corner
}

set_thread_count $::env(THREADS)

source $flow_lib/kit.tcl
source $flow_lib/constraints.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

set ::SIGNOFF_MODE $mode
set top_macros   {fakeram7_128x64}
set slice_macros {fakeram_256x128 fakeram_256x64}

if {$step eq "view"} {
    # ------------------------------------------------------------------------
    # Wrapper around the views
    # ------------------------------------------------------------------------
    # Every port of the final netlist is brought out to a wrapper port of the
    # same name.
    set channel [open $handoff/$cell.v]
    set netlist [read $channel]
    close $channel
    set declarations {}
    set names {}
    set bits 0
    foreach {-> direction range name} [regexp -all -inline -line \
            {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist] {
        lappend declarations "  $direction $range$name;"
        lappend names $name
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            incr bits [expr {abs($high - $low) + 1}]
        } else {
            incr bits
        }
    }
    set instance [string map {sab_ u_} $level]
    set wrapper $check_dir/${level}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${level}_wrapper ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $cell $instance ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel

    set liberty $handoff/${cell}_$view_name.lib

    # The bad-input test reads a copy of the view with the delay and check
    # tables of one pin scaled (READBACK_SCALE, a pin and a factor).
    set channel [open $liberty]
    set lines [split [read $channel] \n]
    close $channel
    if {[info exists ::env(READBACK_SCALE)]} {
        lassign $::env(READBACK_SCALE) scaled_pin factor
        set inside 0
        set table  0
        set count  0
        set copy   {}
        foreach line $lines {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
                set inside [expr {$name eq $scaled_pin}]
            } elseif {$inside && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
                set table 1
                incr count
            } elseif {$table && [regexp {^\s*\}} $line]} {
                set table 0
            } elseif {$table} {
                set line [subst -nobackslashes -novariables \
                    [regsub -all -- {-?\d+(\.\d+)?} $line "\[format %.2f \[expr {&*$factor}\]\]"]]
            }
            lappend copy $line
        }
        if {$count == 0} {
            puts "FAIL: $liberty has no timing table on $scaled_pin"
            exit 1
        }
        set lines $copy
        set liberty $check_dir/[file rootname [file tail $liberty]]_scaled.lib
        set channel [open $liberty w]
        puts -nonewline $channel [join $lines \n]
        close $channel
        puts "$count timing tables of $scaled_pin scaled by $factor in $liberty"
    }

    # Arcs of each pin, its own checks and the arcs it is related pin of
    set arcs {}
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict incr arcs $pin 0
        } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
            dict incr arcs $pin
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            foreach name [split $related] {
                if {$name ne $pin} {
                    dict incr arcs $name
                }
            }
        }
    }

    read_kit_lefs $platform {}
    read_lef $handoff/$cell.lef
    if {$level eq "sab_top"} {
        read_kit_liberty $platform $corner $top_macros
    } else {
        read_kit_liberty $platform $corner $slice_macros
    }
    read_liberty $liberty
    read_verilog $wrapper
    link_design ${level}_wrapper

    set bound [llength [get_pins $instance/*]]
    if {$bound != $bits} {
        puts "FAIL: the view binds $bound of the netlist's $bits port bits"
        exit 1
    }

    # No tree is built here, so at_mean_arrival gives the bare clock. The
    # views carry the tree, so the constraints are read as behind it.
    set ::clock_tree_built 1
    read_sdc $handoff/$cell.sdc
    set_propagated_clock [all_clocks]
} else {
    # ------------------------------------------------------------------------
    # Final layout
    # ------------------------------------------------------------------------
    if {$level eq "sab_top"} {
        # The slices are read by their views of the same mode.
        if {$mode eq "func"} {
            set slice_liberty $::env(READBACK_VIEW_DIR)/sab_slice_$corner.lib
        } else {
            set slice_liberty $::env(READBACK_SLICE_VIEW_DIR)/sab_slice_$view_name.lib
        }
        read_kit_lefs $platform $top_macros
        read_lef $::env(READBACK_VIEW_DIR)/sab_slice.lef
        read_kit_liberty $platform $corner $top_macros
        read_liberty $slice_liberty
        read_db $::env(READBACK_TOP_DB)
    } else {
        read_kit_lefs $platform $slice_macros
        read_kit_liberty $platform $corner $slice_macros
        read_db $::env(READBACK_SLICE_DB)
    }

    source $platform/setRC.tcl
    extract_for_timing -ext_model_file $platform/rcx_patterns.rules
    read_constraints constraints/$level.sdc

    # The slice's func views leave out its scan inputs, which scan_en at 0
    # blocks, while the scan flops keep their check. The layout drops them
    # the same way, and shift compares them.
    if {$level eq "sab_slice" && $mode eq "func"} {
        set_false_path -from [get_ports scan_in*]
    }

    # A view's arc has no tree to share with the port reference, so the
    # layout is timed without the pessimism credit. With it, the worst path
    # at a port can be another than the one the arc stands for: at the speed
    # grade's egress outputs, whose reference flop sits behind a clock gate,
    # a register slice entry under that gate gave the earliest arrival while
    # the credit made a read pointer's path the worst.
    set ::sta_crpr_enabled 0
}

# ----------------------------------------------------------------------------
# Clock arrival at the port reference
# ----------------------------------------------------------------------------
# The layout's port delays take the early or late arrival at the reference
# flop that at_mean_arrival picks, where the wrapper's bare clock has none.
proc ps {seconds} {
    expr {1e12 * $seconds}
}

set reference {}
if {$step eq "layout"} {
    foreach clock [dict get $level_clocks $level] {
        set pin [lindex [at_mean_arrival $clock] 3]
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
            puts "FAIL: no clock arrival at the $clock reference [get_full_name $pin]"
            exit 1
        }
        dict set reference $clock [list [mean_clock_arrival $clock] $early $late]
    }
}

# What the bare clock moves a layout slack by: the reference arrival, with
# the sign of the check and direction. Delays that ignore clock latency take
# no reference.
proc reference_shift {end direction side} {
    if {$direction eq "output"} {
        set arrival [ps [$end target_clk_delay]]
    } elseif {[$end is_path_delay]} {
        set arrival 0.0
    } else {
        set times [dict get $::reference [get_name [$end startpoint_clock]]]
        set arrival [lindex $times [expr {$side eq "max" ? 2 : 1}]]
    }
    set sign [expr {($direction eq "input") == ($side eq "max") ? 1 : -1}]
    expr {$sign * $arrival}
}

# ----------------------------------------------------------------------------
# Worst slack of every port
# ----------------------------------------------------------------------------
# Path ends are read through their own methods, in seconds, as in the port
# budget check. Each path group of the port gives its worst slack and shift,
# and paths straight from an input to an output are kept apart from those
# into or out of the design, so that one never hides the other.
proc path_kind {end direction} {
    if {$direction eq "input"} {
        set far [$end pin]
    } else {
        set far [$end startpoint]
    }
    if {[$far is_top_level_port]} {
        return "[$end path_group_name], port to port"
    }
    $end path_group_name
}

proc port_figures {port direction side} {
    if {$direction eq "input"} {
        set search [list -from $port -group_path_count 1 -endpoint_path_count 1]
        set deeper [list -from $port -group_path_count 50 -endpoint_path_count 1]
    } else {
        set search [list -to $port -group_path_count 1 -endpoint_path_count 1]
        set deeper [list -to $port -endpoint_path_count 50 -unique_paths_to_endpoint]
    }
    set ends [find_timing_paths {*}$search -path_delay $side]
    foreach end $ends {
        if {[string match "*port to port" [path_kind $end $direction]]} {
            lappend ends {*}[find_timing_paths {*}$deeper -path_delay $side]
            break
        }
    }

    set found {}
    foreach end $ends {
        set kind [path_kind $end $direction]
        set slack [ps [$end slack]]
        if {[dict exists $found $kind] && [lindex [dict get $found $kind] 0] <= $slack} continue
        if {$::step eq "view"} {
            set shift 0.0
        } else {
            set shift [reference_shift $end $direction $side]
        }
        dict set found $kind [list $slack $shift]
    }
    return $found
}

set figures_file $check_dir/${level}_${mode}_${step}_$corner.txt
set figures [open $figures_file.part w]
set timed 0
set constants {}
foreach {group patterns direction clock} [dict get $port_groups $level] {
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] ne $direction} continue
        set name [get_full_name $port]
        set setup [port_figures $port $direction max]
        set hold [port_figures $port $direction min]
        puts $figures [list port $name $group $setup $hold]
        if {[dict size $setup] || [dict size $hold]} {
            incr timed
        }
        if {$step eq "view"} {
            puts $figures [list arcs $name [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]]
        } else {
            set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
            if {$value in {0 1}} {
                puts $figures [list case $name $value]
                lappend constants $port $direction $value
            }
        }
    }
}
dict for {clock times} $reference {
    puts $figures [list clock $clock {*}$times]
}

# The layout flow frees the test controls to buffer them, so each is also
# timed once with its case analysis lifted, one at a time.
foreach {port direction value} $constants {
    unset_case_analysis $port
    puts $figures [list lifted [get_full_name $port] [port_figures $port $direction max] \
        [port_figures $port $direction min]]
    set_case_analysis $value $port
}
close $figures
file rename -force $figures_file.part $figures_file

if {$timed == 0} {
    puts "FAIL: no port of the $step has a timed path at $corner"
    exit 1
}
puts "$level $mode $step at $corner: $timed ports timed"
exit 0
