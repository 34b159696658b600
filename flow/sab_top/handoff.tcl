# ============================================================================
# handoff.tcl  Top abstract, timing view and parasitics for integration
# ============================================================================

set block    sab_top
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set out_dir  $::env(HANDOFF_DIR)
set mode     $::env(VIEW_MODE)

set_thread_count $::env(THREADS)

foreach library [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
    source $library
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# One corner and mode a session
# ----------------------------------------------------------------------------
# With several corners loaded every view would take the slow clock-to-output.
# The slices are read by their view of the same mode.
read_kit_lefs $platform {fakeram7_128x64}
read_lef $view_dir/sab_slice.lef
read_kit_liberty $platform $corner {fakeram7_128x64}
read_liberty $::env(SLICE_LIBERTY)
read_db $::env(TOP_DB)

# The SDC copy has no driving cells, which the model would count into every
# arc on top of the chip's own drivers.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_COPY)
set_propagated_clock [all_clocks]

# With scan_en held at 1 the model takes other checks at the scan flops' D
# pins, 4 to 20 ps longer than the layout's on the ingress inputs. The shift
# view is written with scan_en free, and the chip's shift mode holds it.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Functional views keep their names, and shift views carry the mode. The
# cell and files take the hand-off name, which carries a derivative's suffix.
set name $::env(HANDOFF_NAME)
if {$mode eq "func"} {
    set view ${name}_$corner
} else {
    set view ${name}_${mode}_$corner
}
write_timing_model -library_name $view -cell_name $name $out_dir/$view.lib

if {$corner eq "SS" && $mode eq "func"} {
    write_spef $out_dir/$name.spef
}

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# The reset inputs are bounded by set_max_delay -ignore_clock_latency. The
# model cannot carry that bound: its check arc at the clock pin takes the
# synchronizer's clock latency off the path, so a chip that applies the same
# bound to the view reads it looser than the layout has it (267 ps at
# core_rst_n at SS on the release 1.1 layout). Each row of a reset input's
# check arc, which stands for one transition at the clock pin, is moved by
# that credit, measured here on the layout at this corner and mode with that
# transition: the worst need at the input's registers under the bound
# (arrival and setup) less the worst need once each register's clock
# latency is taken off.
set reset_ports {core_rst_n ring_rst_n}
set view_lib $out_dir/$view.lib

proc seconds_to_ps {seconds} {
    expr {1e12 * $seconds}
}

proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

proc lib_lines {lib_file} {
    set channel [open $lib_file r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Every check arc of the named pins, one walk over the Liberty text. Calls
# the script with the pin, its timing type, its related pin, the table's
# template, the row and the line, and writes back what the script returns.
proc walk_check_arcs {lib_file pins script} {
    set out {}
    set pin ""
    set depth 0
    set arc ""
    set related ""
    set template ""
    set row -1
    foreach line [lib_lines $lib_file] {
        if {$pin eq "" && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && $name in $pins} {
            set pin $name
            set depth 0
        }
        if {$pin ne ""} {
            regexp {timing_type\s*:\s*(\w+)} $line -> arc
            regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related
            regexp {_constraint\((\w+)\)} $line -> template
            if {[string match "*values(*" $line]} {
                set row 0
            }
            if {$row >= 0} {
                set line [{*}$script $pin $arc $related $template $row $line]
                incr row
                if {[string match "*)*" $line]} {
                    set row -1
                }
            }
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0} {
                set pin ""
                set arc ""
                set related ""
            }
        }
        lappend out $line
    }
    return $out
}

# Numbers of one line of a table
proc line_numbers {line} {
    regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [regsub {^\s*values\(} $line ""]
}

# First pass: the arcs of each reset input and the clock transitions that
# their rows stand for
proc note_arc {pin arc related template row line} {
    if {$arc ni {setup_rising setup_falling recovery_rising recovery_falling}} {
        stop "$pin has a $arc arc, which its bound does not cover"
    }
    dict set ::reset_arcs $pin $related $template 1
    return $line
}

# Second pass: each row moved by its credit
proc move_row {pin arc related template row line} {
    set moves [dict get $::arc_moves $pin $related $template]
    if {$row >= [llength $moves]} {
        stop "$pin has more rows than $template has clock transitions"
    }
    set move [lindex $moves $row]
    set fixed ""
    set rest $line
    if {[regexp -indices {values\(} $rest span]} {
        set cut [lindex $span 1]
        set fixed [string range $rest 0 $cut]
        set rest [string range $rest [expr {$cut + 1}] end]
    }
    while {[regexp -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $rest span]} {
        lassign $span first last
        set number [string range $rest $first $last]
        append fixed [string range $rest 0 [expr {$first - 1}]] [format %.2f [expr {$number + $move}]]
        set rest [string range $rest [expr {$last + 1}] end]
    }
    dict incr ::rows_moved $pin
    return "$fixed$rest"
}

# Clock transitions of a table template
proc template_transitions {lib_file template} {
    set lines [lib_lines $lib_file]
    set inside 0
    set related ""
    foreach line $lines {
        if {[regexp [format {lu_table_template\(%s\)} $template] $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        regexp {variable_(\d)\s*:\s*related_pin_transition} $line -> related
        if {[regexp {index_(\d)\("([^"]+)"\)} $line -> index values] && $index eq $related} {
            return [split $values ","]
        }
        if {[string match "*\}*" $line]} break
    }
    stop "template $template gives no clock transition"
}

# Ends of a port's paths at registers, by end pin: the need under the
# bound, or the clock latency once the bound is lifted. Ports, and pins
# where case analysis ends the path (the reset bypass gate's input in func),
# have no clock to check against, so the model has no arc for them.
proc register_ends {port field} {
    set ends {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[[$end pin] is_top_level_port] || [$end target_clk] eq "NULL"} continue
        set pin [get_full_name [$end pin]]
        if {$field eq "need"} {
            if {![$end is_path_delay]} {
                stop "$port reaches $pin through a clocked check, not its bound"
            }
            dict set ends $pin [seconds_to_ps [expr {[$end data_arrival_time] + [$end margin]}]]
        } else {
            dict set ends $pin [seconds_to_ps [$end target_clk_delay]]
        }
    }
    return $ends
}

if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange [lib_lines $view_lib] 0 40] "\n"]]} {
    stop "$view.lib is not in ps"
}
set reset_arcs {}
walk_check_arcs $view_lib $reset_ports note_arc
foreach port $reset_ports {
    if {![dict exists $reset_arcs $port]} {
        stop "no check arc of $port in $view.lib"
    }
}

set needs {}
foreach port $reset_ports {
    dict set needs $port [register_ends $port need]
    if {![dict size [dict get $needs $port]]} {
        stop "$port reaches no register under its bound"
    }
}
set arc_moves {}
foreach port $reset_ports {
    unset_path_exceptions -from [get_ports $port]
    dict for {clock_port templates} [dict get $reset_arcs $port] {
        dict for {template unused} $templates {
            set moves {}
            foreach transition [template_transitions $view_lib $template] {
                set_input_transition $transition [get_ports $clock_port]
                set latencies [register_ends $port latency]
                set bounded ""
                set credited ""
                dict for {pin need} [dict get $needs $port] {
                    if {![dict exists $latencies $pin]} {
                        stop "no clock latency at $pin once the bound of $port is lifted"
                    }
                    set less [expr {$need - [dict get $latencies $pin]}]
                    if {$bounded eq "" || $need > $bounded} { set bounded $need }
                    if {$credited eq "" || $less > $credited} { set credited $less }
                }
                lappend moves [expr {$bounded - $credited}]
            }
            set_input_transition 0 [get_ports $clock_port]
            dict set arc_moves $port $clock_port $template $moves
            puts [format "reset arc: %s to %s at %s %s, %d registers, rows moved by %s ps" $port $clock_port \
                $corner $mode [dict size [dict get $needs $port]] [join [lmap move $moves {format %.1f $move}] " "]]
        }
    }
}

set rows_moved {}
set lines [walk_check_arcs $view_lib $reset_ports move_row]
foreach port $reset_ports {
    if {![dict exists $rows_moved $port]} {
        stop "no row of $port moved in $view.lib"
    }
}
set channel [open $view_lib.part w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $view_lib.part $view_lib
