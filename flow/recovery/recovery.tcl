# ============================================================================
# recovery.tcl  Leakage recovery by threshold class on a routed database
# ============================================================================

# Cells move to the next slower threshold class of the same footprint
# (SLVT to LVT to RVT) in rounds. A round takes every cell whose worst setup
# slack at the slow corner is at least the round's threshold, swaps it, times
# again and undoes the swaps on every path that then misses its guard band.
# Swaps change no place and no wire, so the routed wires and their
# extraction stay valid.

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------
# The next slower class of a master, or "" where there is none or where its
# footprint differs.
proc slower_master {name} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
        set next ${base}_ASAP7_75t_L
    } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        set next ${base}_ASAP7_75t_R
    } else {
        return ""
    }
    set db [ord::get_db]
    set from [$db findMaster $name]
    set to   [$db findMaster $next]
    if {$to eq "NULL" || [$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
        return ""
    }
    if {![llength [get_lib_cells -quiet */$next]]} {
        return ""
    }
    return $next
}

proc vt_class_of {name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
        return [dict get {SL SLVT L LVT R RVT} $flavor]
    }
    return ""
}

# The database keeps the backslashes of escaped bus-bit names, the timer
# does not. Names here are the timer's, which both accept.
proc odb_plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# ----------------------------------------------------------------------------
# Cells that may change
# ----------------------------------------------------------------------------
# Clock tree buffers and gates keep their class, so that insertion, balance
# and the views' register latency stay as signed off. Cells without a timing
# view (fill, taps) and blocks are left out, as are the names in excluded.
proc recovery_candidates {excluded} {
    set skip [dict create]
    foreach name $excluded {
        dict set skip $name 1
    }
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [odb_plain_name $inst]
        if {[dict exists $skip $name]} continue
        set master_name [$master getName]
        if {[regexp {^(ICG|FILLER|DECAP|TAPCELL)} $master_name]} continue
        if {[regexp {^(clkbuf|clkload|clockgate|cts)} $name]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} continue
        if {[slower_master $master_name] eq ""} continue
        lappend candidates $name
    }
    return $candidates
}

# Worst setup slack through any pin of a cell at the given corner, in ps;
# "" where no path is timed through it.
proc cell_setup_slack {name} {
    set worst ""
    foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/*] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst transition in ps at the loads of the nets that a cell drives, over
# the corners; "" where it drives nothing timed.
proc cell_load_slew {name} {
    set worst ""
    foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/*] {
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew eq "" || ![string is double -strict $slew]} continue
            if {$worst eq "" || $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Paths under a guard band
# ----------------------------------------------------------------------------
# Endpoint and slack in ps of every worst path per endpoint under the band.
proc paths_under {side corner band} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max $band \
                     -group_path_count 100000 -endpoint_path_count 1] {
        lappend found $end
    }
    return $found
}

proc worst_slack_ps {side corner} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -corner $corner] {
        set slack [expr {1e12 * [$end slack]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_summary {slow fast} {
    format "setup %.1f/%.1f ps, hold %.1f/%.1f ps (slow/fast)" \
        [worst_slack_ps max $slow] [worst_slack_ps max $fast] [worst_slack_ps min $slow] [worst_slack_ps min $fast]
}

proc end_slack_ps {end} {
    expr {1e12 * [$end slack]}
}

proc end_name {end} {
    get_full_name [[$end vertex] pin]
}

# The timer escapes the brackets of bus-bit names, the database does not.
proc plain_name {object} {
    string map {\\ ""} [get_full_name $object]
}

# Instances whose pins lie on a path, and those that its nets drive
proc path_instances {end} {
    set on_path {}
    set beside  {}
    foreach point [$end points] {
        set pin [$point pin]
        set inst [get_property $pin instance]
        if {$inst ne ""} {
            lappend on_path [plain_name $inst]
        }
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set other [get_property $load instance]
                    if {$other ne ""} {
                        lappend beside [plain_name $other]
                    }
                }
            }
        }
    }
    return [list [lsort -unique $on_path] [lsort -unique $beside]]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Every buffer and inverter that drives a clock net moves one class slower
# at once, so that each sink's insertion grows by about the same share and
# the trees keep their balance. Clock gates keep their class, and so does
# the last buffer before each block's clock pin: an SRAM's hold check takes
# 50 ps and its clock already comes later than its flops'. For blocks whose
# master matches whole_paths (the slices, at the top) the whole way from the
# root keeps its class: the top's flops, which grow later, were balanced
# against the slices' registers, which grow later inside the slice. Returns
# the changed cells as name -> {from to}.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Cells on the clock paths to the clock pins of blocks: the whole path to a
# block whose master matches whole_paths, the last buffer to any other.
proc block_clock_paths {whole_paths} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set whole [string match $whole_paths [$master getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set driver [clock_driver $net]
            if {!$whole && $driver ne "NULL"} {
                dict set found [$driver getName] 1
                continue
            }
            while {$driver ne "NULL" && ![dict exists $found [$driver getName]]} {
                dict set found [$driver getName] 1
                set next NULL
                foreach input [$driver getITerms] {
                    set upstream [$input getNet]
                    if {[$input isInputSignal] && $upstream ne "NULL" && [$upstream getSigType] eq "CLOCK"} {
                        set next [clock_driver $upstream]
                    }
                }
                set driver $next
            }
        }
    }
    return $found
}

# Height of a clock cell above the sinks: 0 for a buffer that drives only
# sinks, one more than the highest buffer that it drives otherwise. A clock
# gate counts as the buffers behind it.
proc clock_height {inst} {
    global clock_heights
    set name [$inst getName]
    if {[info exists clock_heights($name)]} {
        return $clock_heights($name)
    }
    set height 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "CLOCK"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            set master [[$other getMaster] getName]
            if {[string match ICG* $master]} {
                set height [expr {max($height, [clock_height $other])}]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set height [expr {max($height, [clock_height $other] + 1)}]
            }
        }
    }
    set clock_heights($name) $height
    return $height
}

proc swap_clock_tree_class {whole_paths {max_height -1} {kept_sinks {}}} {
    global clock_heights
    array unset clock_heights
    set changed [dict create]
    set kept [block_clock_paths $whole_paths]
    # The buffers that clock the registers named in kept_sinks keep theirs
    set db_block [ord::get_db_block]
    foreach name $kept_sinks {
        set inst [$db_block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set driver [clock_driver $net]
            if {$driver ne "NULL"} {
                dict set kept [$driver getName] 1
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $kept [$inst getName]]} continue
        if {$max_height >= 0 && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] &&
            [clock_height $inst] > $max_height} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {!$on_clock} continue
        set next [slower_master $master]
        if {$next eq ""} continue
        set name [odb_plain_name $inst]
        replace_cell $name $next
        dict set changed $name [list $master $next]
    }
    return $changed
}

# Hold ends that the slower trees brought under the band get their own clock
# back: the buffer that clocks the capturing flop returns to its class, which
# takes back part of the capture clock's new delay. Where that buffer is back
# already, the one that clocks the launching flop goes one class slower
# still, once. before holds the ends under the band ahead of the swap, with
# their slack. Returns the changed cells as name -> {start master, master}.
proc clock_leaf_of {pin_name} {
    if {[string first / $pin_name] < 0} {
        return ""
    }
    set inst [[ord::get_db_block] findInst [join [lrange [split $pin_name /] 0 end-1] /]]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        set driver [clock_driver $net]
        if {$driver ne "NULL"} {
            return [odb_plain_name $driver]
        }
    }
    return ""
}

proc repair_clock_hold {changed corner band before log} {
    set db_block [ord::get_db_block]
    set launched [dict create]
    for {set pass 1} {$pass <= 40} {incr pass} {
        set reverted 0
        foreach end [paths_under min $corner $band] {
            set endpoint [end_name $end]
            set slack [end_slack_ps $end]
            if {[dict exists $before $endpoint] && $slack >= [dict get $before $endpoint] - 0.2} continue
            set capture [clock_leaf_of $endpoint]
            set launch  [clock_leaf_of [get_full_name [$end startpoint]]]
            if {$capture ne "" && [dict exists $changed $capture]} {
                replace_cell $capture [lindex [dict get $changed $capture] 0]
                dict unset changed $capture
                puts $log [format "  clock hold: %s back to its class for %s at %.1f ps" $capture $endpoint $slack]
                incr reverted
            } elseif {$launch ne "" && $launch ne $capture && ![dict exists $launched $launch]} {
                # The launching flop's buffer goes one class slower still
                set master [[[$db_block findInst $launch] getMaster] getName]
                set next [slower_master $master]
                if {$next eq ""} continue
                replace_cell $launch $next
                dict set launched $launch 1
                if {[dict exists $changed $launch]} {
                    dict set changed $launch [list [lindex [dict get $changed $launch] 0] $next]
                } else {
                    dict set changed $launch [list $master $next]
                }
                puts $log [format "  clock hold: %s one class slower again for %s at %.1f ps" $launch $endpoint $slack]
                incr reverted
            }
        }
        if {!$reverted} break
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# recover_thresholds OPTIONS
#   -candidates NAMES     cells that may change
#   -thresholds PS        the rounds' setup slack thresholds, falling
#   -setup_band PS        setup guard band at the slow corner
#   -hold_band PS         hold guard band at the fast corner
#   -max_slew PS          transition limit at the loads of a swapped cell
#   -slow CORNER -fast CORNER
#   -also {SLOW FAST}     optional: a slow and a fast corner on another
#                         extraction, on which the bands hold as well
#   -log CHANNEL
# Returns a dict: swaps (name -> list of masters, first the start's).
proc recover_thresholds {args} {
    array set option {-also {}}
    array set option $args
    set candidates $option(-candidates)
    set setup_band $option(-setup_band)
    set hold_band  $option(-hold_band)
    set max_slew   $option(-max_slew)
    set slow       $option(-slow)
    set fast       $option(-fast)
    set log        $option(-log)

    set history [dict create]
    foreach name $candidates {
        dict set history $name [list [[[[ord::get_db_block] findInst $name] getMaster] getName]]
    }

    foreach threshold $option(-thresholds) {
        # Ends already under a band before the round keep their slack as
        # their own band, so that the round only answers for what it changes.
        set before_setup [dict create]
        foreach end [paths_under max $slow $setup_band] {
            dict set before_setup [end_name $end] [end_slack_ps $end]
        }
        set before_hold [dict create]
        foreach end [paths_under min $fast $hold_band] {
            dict set before_hold [end_name $end] [end_slack_ps $end]
        }
        set before_setup_fast [dict create]
        foreach end [paths_under max $fast $setup_band] {
            dict set before_setup_fast [end_name $end] [end_slack_ps $end]
        }
        set before_hold_slow [dict create]
        foreach end [paths_under min $slow $hold_band] {
            dict set before_hold_slow [end_name $end] [end_slack_ps $end]
        }
        set checked [list max $slow $setup_band $before_setup max $fast $setup_band $before_setup_fast \
                          min $fast $hold_band $before_hold min $slow $hold_band $before_hold_slow]
        if {[llength $option(-also)]} {
            lassign $option(-also) also_slow also_fast
            set before_also_setup [dict create]
            foreach end [paths_under max $also_slow $setup_band] {
                dict set before_also_setup [end_name $end] [end_slack_ps $end]
            }
            set before_also_hold [dict create]
            foreach end [paths_under min $also_fast $hold_band] {
                dict set before_also_hold [end_name $end] [end_slack_ps $end]
            }
            lappend checked max $also_slow $setup_band $before_also_setup min $also_fast $hold_band $before_also_hold
        }

        # Swap every candidate at or above the threshold
        set swapped [dict create]
        foreach name $candidates {
            set master [lindex [dict get $history $name] end]
            set next [slower_master $master]
            if {$next eq ""} continue
            set slack [cell_setup_slack $name]
            if {$slack ne "" && $slack < $threshold} continue
            dict set swapped $name $master
        }
        set swap_slack [dict create]
        set swap_slew  [dict create]
        dict for {name master} $swapped {
            dict set swap_slack $name [cell_setup_slack $name]
            dict set swap_slew $name [cell_load_slew $name]
        }
        dict for {name master} $swapped {
            replace_cell $name [slower_master $master]
        }
        set swapped_count [dict size $swapped]

        # Undo along each path that now misses its band
        set undone 0
        set accepted {}
        for {set pass 1} {$pass <= 60} {incr pass} {
            set revert [dict create]
            set misses 0
            foreach {side corner band before} $checked {
                foreach end [paths_under $side $corner $band] {
                    set endpoint [end_name $end]
                    set slack [end_slack_ps $end]
                    if {[dict exists $before $endpoint] && $slack >= [dict get $before $endpoint] - 0.2} continue
                    if {[lsearch -exact $accepted $side:$corner:$endpoint] >= 0} continue
                    incr misses
                    lassign [path_instances $end] on_path beside
                    set found 0
                    foreach group [list $on_path $beside] {
                        # Half of the path's swaps go back at a time, those
                        # that had the least slack first, and the next pass
                        # times the path again.
                        set here {}
                        foreach name $group {
                            if {[dict exists $swapped $name]} {
                                set slack_then [dict get $swap_slack $name]
                                lappend here [list $name [expr {$slack_then eq "" ? 1e9 : $slack_then}]]
                            }
                        }
                        if {[llength $here]} {
                            set here [lsort -real -index 1 $here]
                            set count [expr {([llength $here] + 1) / 2}]
                            foreach entry [lrange $here 0 [expr {$count - 1}]] {
                                dict set revert [lindex $entry 0] 1
                            }
                            set found 1
                            break
                        }
                    }
                    if {!$found} {
                        lappend accepted $side:$corner:$endpoint
                        puts $log [format "  round %5.1f: %s %s %s at %.1f ps has no swapped cell on or beside its path" \
                            $threshold $side $corner $endpoint $slack]
                    }
                }
            }
            # A swapped driver whose loads' transition now passes the limit,
            # and grew, goes back too.
            dict for {name master} $swapped {
                set slew [cell_load_slew $name]
                if {$slew ne "" && $slew > $max_slew && $slew > [dict get $swap_slew $name] + 0.5} {
                    dict set revert $name 1
                }
            }
            if {[dict size $revert] == 0} break
            foreach name [dict keys $revert] {
                replace_cell $name [dict get $swapped $name]
                dict unset swapped $name
                incr undone
            }
        }
        if {$pass > 60} {
            error "recovery: round $threshold did not settle"
        }

        dict for {name master} $swapped {
            dict lappend history $name [slower_master $master]
        }
        set summary [slack_summary $slow $fast]
        if {[llength $option(-also)]} {
            append summary [format "; %s: setup %.1f ps, hold %.1f ps" [join $option(-also) /] \
                [worst_slack_ps max $also_slow] [worst_slack_ps min $also_fast]]
        }
        puts $log [format "round %6.1f ps: %5d swapped, %5d undone, %5d kept, %s" \
            $threshold $swapped_count $undone [dict size $swapped] $summary]
        flush $log
    }
    return $history
}
