# ============================================================================
# handoff_readback.tcl  Top hand-off views timed against the final layout
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set step      $::env(READBACK_STEP)
set check_dir $::env(READBACK_DIR)
set flow_lib  [file join [file dirname [info script]] .. flow lib]

file mkdir $check_dir

# Port groups and the clock of each
set port_groups {
    in_*        {in_*}        input  core_clk
    time_base   {time_base*}  input  core_clk
    in_tready   {in_tready}   output core_clk
    out*_t*     {out*_t*}     output core_clk
    out*_tready {out*_tready} input  core_clk
    ring_in_*   {ring_in_*}   input  ring_clk
    ring_out_*  {ring_out_*}  output ring_clk
}

proc say {channel text} {
    puts $text
    puts $channel $text
    flush $channel
}

# ============================================================================
# Compare
# ============================================================================
# Run after the view and layout steps of both corners, without a design.
if {$step eq "compare"} {
    set tolerance $::env(READBACK_TOLERANCE)
    set report [open $::env(READBACK_REPORT) w]
    set failures {}

    # Port slacks and shifts, and mean and reference arrivals of the clocks
    proc read_figures {path} {
        set figures {}
        if {![file readable $path]} {
            return $figures
        }
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            switch -- [lindex $line 0] {
                port  { dict set figures port [lindex $line 1] [lrange $line 2 end] }
                clock { dict set figures clock [lindex $line 1] [lrange $line 2 end] }
            }
        }
        close $channel
        return $figures
    }

    foreach run {view_SS view_FF layout_SS layout_FF} {
        set path [file join $check_dir $run.txt]
        set figures($run) [read_figures $path]
        if {![dict exists $figures($run) port]} {
            lappend failures "$path holds no port figures"
        }
    }
    foreach corner {SS FF} {
        foreach clock {core_clk ring_clk} {
            if {![dict exists $figures(layout_$corner) clock $clock]} {
                lappend failures "no reference arrival of $clock at $corner"
            }
        }
        if {[dict exists $figures(view_$corner) port] && [dict exists $figures(layout_$corner) port]} {
            set view_ports   [lsort [dict keys [dict get $figures(view_$corner) port]]]
            set layout_ports [lsort [dict keys [dict get $figures(layout_$corner) port]]]
            if {$view_ports ne $layout_ports} {
                lappend failures "view and layout list different ports at $corner"
            }
        }
    }
    if {[llength $failures]} {
        say $report "FAIL: hand-off read-back: [join $failures {, }]"
        exit 1
    }

    # Residual: the view's slack against the layout's, once the reference
    # arrival and the pessimism credit are taken off
    set checks {setup SS 1 hold FF 3}
    set rows {}
    foreach {group patterns direction clock} $port_groups {
        set row [list $group]
        foreach {check corner index} $checks {
            set view_worst   ""
            set layout_worst ""
            set residual     ""
            set worst_port   ""
            dict for {port layout} [dict get $figures(layout_$corner) port] {
                if {[lindex $layout 0] ne $group} continue
                set view_slack [lindex [dict get $figures(view_$corner) port $port] $index]
                lassign [lrange $layout $index [expr {$index + 1}]] layout_slack shift
                if {$layout_slack eq "-" && $view_slack eq "-"} continue
                if {$layout_slack eq "-" || $view_slack eq "-"} {
                    lappend failures "$port has a $check path at $corner in one of view and layout only"
                    continue
                }
                if {$view_worst eq "" || $view_slack < $view_worst} {
                    set view_worst $view_slack
                }
                if {$layout_worst eq "" || $layout_slack < $layout_worst} {
                    set layout_worst $layout_slack
                }
                set off [expr {$view_slack - $layout_slack - $shift}]
                if {$residual eq "" || abs($off) > abs($residual)} {
                    set residual $off
                    set worst_port $port
                }
            }
            if {$view_worst eq ""} {
                lappend failures "no $check path of $group at $corner"
                lappend row - - - - -
                continue
            }
            set mean [lindex [dict get $figures(layout_$corner) clock $clock] 0]
            lappend row $view_worst $layout_worst [expr {$view_worst - $layout_worst}] $mean $residual
            if {abs($residual) > $tolerance} {
                lappend failures [format "%s %s at %s is %.1f ps off the layout at %s" \
                    $group $check $corner $residual $worst_port]
            }
        }
        lappend rows $row
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    say $report "hand-off views in a wrapper against the final layout, mode func (slack in ps)"
    say $report "residual: view less layout at each port, reference arrival and CRPR taken off"
    say $report [format "%-8s %-9s %8s %8s %8s" corner clock mean early late]
    foreach corner {SS FF} {
        foreach clock {core_clk ring_clk} {
            lassign [dict get $figures(layout_$corner) clock $clock] mean early late
            say $report [format "%-8s %-9s %8.1f %8.1f %8.1f" $corner $clock $mean $early $late]
        }
    }
    say $report ""
    say $report [format "%-12s %-44s  %s" "" "setup at SS" "hold at FF"]
    set header [format "%-12s" group]
    foreach {check corner index} $checks {
        append header [format " %8s %8s %8s %8s %8s" view layout diff mean residual]
    }
    say $report $header
    foreach row $rows {
        set line [format "%-12s" [lindex $row 0]]
        foreach value [lrange $row 1 end] {
            if {$value eq "-"} {
                append line [format " %8s" -]
            } else {
                append line [format " %8.1f" $value]
            }
        }
        say $report $line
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
# Timing of one corner
# ============================================================================
set corner  $::env(READBACK_CORNER)
set handoff $::env(HANDOFF_DIR)

set_thread_count $::env(THREADS)

source $flow_lib/kit.tcl
source $flow_lib/constraints.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

set ::SIGNOFF_MODE func

if {$step eq "view"} {
    # ------------------------------------------------------------------------
    # Wrapper around the top's views
    # ------------------------------------------------------------------------
    # Every port of the final netlist is brought out to a wrapper port of the
    # same name.
    set channel [open $handoff/sab_top.v]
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
    set wrapper $check_dir/sab_top_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module sab_top_wrapper ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  sab_top u_top ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel

    set liberty $handoff/sab_top_$corner.lib

    # The bad-input test reads a copy of the view with the delay tables of
    # one pin scaled (READBACK_SCALE, a pin and a factor).
    if {[info exists ::env(READBACK_SCALE)]} {
        lassign $::env(READBACK_SCALE) scaled_pin factor
        set channel [open $liberty]
        set lines [split [read $channel] \n]
        close $channel
        set inside 0
        set table  0
        set count  0
        set copy   {}
        foreach line $lines {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
                set inside [expr {$name eq $scaled_pin}]
            } elseif {$inside && [regexp {^\s*cell_(rise|fall)\(} $line]} {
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
            puts "FAIL: $liberty has no delay table on $scaled_pin"
            exit 1
        }
        set liberty $check_dir/[file rootname [file tail $liberty]]_scaled.lib
        set channel [open $liberty w]
        puts -nonewline $channel [join $copy \n]
        close $channel
        puts "$count delay tables of $scaled_pin scaled by $factor in $liberty"
    }

    read_kit_lefs $platform {}
    read_lef $handoff/sab_top.lef
    read_kit_liberty $platform $corner {fakeram7_128x64}
    read_liberty $liberty
    read_verilog $wrapper
    link_design sab_top_wrapper

    set bound [llength [get_pins u_top/*]]
    if {$bound != $bits} {
        puts "FAIL: the view binds $bound of the netlist's $bits port bits"
        exit 1
    }

    # No tree is built here, so at_mean_arrival gives the bare clock.
    read_sdc $handoff/sab_top.sdc
    set_propagated_clock [all_clocks]
} else {
    # ------------------------------------------------------------------------
    # Final layout with the slice views
    # ------------------------------------------------------------------------
    set view_dir $::env(READBACK_VIEW_DIR)
    read_kit_lefs $platform {fakeram7_128x64}
    read_lef $view_dir/sab_slice.lef
    read_kit_liberty $platform $corner {fakeram7_128x64}
    read_liberty $view_dir/sab_slice_$corner.lib
    read_db $::env(READBACK_DB)

    source $platform/setRC.tcl
    extract_for_timing -ext_model_file $platform/rcx_patterns.rules
    read_constraints constraints/sab_top.sdc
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
    foreach clock {core_clk ring_clk} {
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
# the sign of the check and direction, less the layout's pessimism credit
# (CRPR) on the tree that the reference shares with the register. Delays
# that ignore clock latency take no reference.
proc reference_shift {end direction side} {
    set credit [expr {abs([ps [$end check_crpr]])}]
    if {$direction eq "output"} {
        set arrival [ps [$end target_clk_delay]]
    } elseif {[$end is_path_delay]} {
        set arrival 0.0
    } else {
        set times [dict get $::reference [get_name [$end startpoint_clock]]]
        set arrival [lindex $times [expr {$side eq "max" ? 2 : 1}]]
    }
    set sign [expr {($direction eq "input") == ($side eq "max") ? 1 : -1}]
    expr {$sign * $arrival - $credit}
}

# ----------------------------------------------------------------------------
# Worst slack of every port
# ----------------------------------------------------------------------------
# Path ends are read through their own methods, in seconds, as in the port
# budget check.
proc port_figures {port direction side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {- -}
    }
    if {$::step eq "view"} {
        return [list [ps [$worst slack]] 0.0]
    }
    list [ps [$worst slack]] [reference_shift $worst $direction $side]
}

set figures_file $check_dir/${step}_$corner.txt
set figures [open $figures_file.part w]
set timed 0
foreach {group patterns direction clock} $port_groups {
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] ne $direction} continue
        set setup [port_figures $port $direction max]
        set hold [port_figures $port $direction min]
        puts $figures [list port [get_full_name $port] $group {*}$setup {*}$hold]
        if {[lindex $setup 0] ne "-" || [lindex $hold 0] ne "-"} {
            incr timed
        }
    }
}
dict for {clock times} $reference {
    puts $figures [list clock $clock {*}$times]
}
close $figures
file rename -force $figures_file.part $figures_file

if {$timed == 0} {
    puts "FAIL: no port of the $step has a timed path at $corner"
    exit 1
}
puts "$step at $corner: $timed ports timed"
exit 0
