# ============================================================================
# power.tcl  Leakage recovery stage on a signed-off routed level
# ============================================================================

# Environment:
#   POWER_LEVEL  sab_slice or sab_top
#   POWER_START  the level's signed-off database
#   POWER_DIR    folder of this stage (final/ and before/ below it)
#   POWER_VIEWS  the top's slice views (the recovered slice's), top only
#   POWER_BANDS  setup and hold guard bands in ps, at SS and FF
#   POWER_ROUNDS the rounds' setup slack thresholds in ps
#   POWER_CLOCK_TREES 1 to move the clock trees one class slower first
#   POWER_CLOCK_HEIGHT the highest tree level that moves, counted from the
#                buffers that drive sinks (0); -1 for every level
#   POWER_KEEP_EDGE_PORTS 1 to keep the cones behind the top's edge ports
#   POWER_PORT_REGISTERS  1 to free the registers of the top's kept cones
#                but those that the edge inputs reach
#   POWER_KEEP_ENDPOINTS optional: register pins whose fanin cones keep
#                their class
#   POWER_FAST_INPUTS  optional, slice: input ports whose buffers take the
#                SLVT class of their cell before the rounds
#   POWER_SPEF   optional: OpenROAD's extraction of the start (extract.tcl);
#                the bands hold on it as well as on the router's extraction,
#                and since the swaps keep every wire it holds to the end

set block      $::env(POWER_LEVEL)
set start_db   $::env(POWER_START)
set power_dir  $::env(POWER_DIR)
set platform   $::env(PLATFORM_DIR)
lassign $::env(POWER_BANDS) setup_band hold_band

# Transition limit at the loads of a swapped cell, in ps, under sign-off's
# 320 ps at SS
set max_slew 300.0
set thresholds $::env(POWER_ROUNDS)

set_thread_count $::env(THREADS)

foreach library [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
    source $library
}
source [file join [file dirname [info script]] recovery.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
if {$block eq "sab_top"} {
    source [file join [file dirname [info script]] .. sab_top report.tcl]
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------
# The design has no generated clock, so both corners share one session, as
# in the layout's repair stages.
if {$block eq "sab_slice"} {
    set macros {fakeram_256x128 fakeram_256x64}
} else {
    set macros {fakeram7_128x64}
}
# With POWER_SPEF the same two corners are loaded again as slow_signoff and
# fast_signoff, which time on that file, and the bands hold on both pairs.
set power_spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set corner_pairs {slow SS fast FF}
if {$power_spef ne ""} {
    lappend corner_pairs slow_signoff SS fast_signoff FF
}
define_corners {*}[dict keys $corner_pairs]
read_kit_lefs $platform $macros
dict for {corner lib_corner} $corner_pairs {
    read_kit_liberty $platform $lib_corner $macros $corner
}
if {$block eq "sab_top"} {
    set view_dir $::env(POWER_VIEWS)
    read_lef $view_dir/sab_slice.lef
    dict for {corner lib_corner} $corner_pairs {
        read_liberty -corner $corner $view_dir/sab_slice_$lib_corner.lib
    }
}

read_db $start_db
set ::clock_tree_built 1
source $platform/setRC.tcl
if {$block eq "sab_top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
read_level_parasitics $power_spef $extract_options
read_constraints constraints/$block.sdc

set db_block [ord::get_db_block]
file mkdir $power_dir/before $power_dir/final
report_stage_timing $power_dir/before
report_power -corner slow -digits 4 > $power_dir/before/power_SS.txt
set slew_faults_before [sta::max_slew_violation_count]

# ----------------------------------------------------------------------------
# Cells that keep their class
# ----------------------------------------------------------------------------
# Besides the clock trees (recovery.tcl):
# - slice: the cells that drive an output port or take an input port, since
#   their edges at the pin count in the port budgets outside the slice;
# - top: every cell on a path through a slice pin, which spends the slice's
#   port budgets on the top's side.
set excluded {}
if {$block eq "sab_slice"} {
    foreach bterm [$db_block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            lappend excluded [odb_plain_name [$iterm getInst]]
        }
    }
} else {
    set slice_pins_in  {}
    set slice_pins_out {}
    foreach cell [get_cells -filter "ref_name == sab_slice" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[string match *core_clk [get_full_name $pin]]} continue
            if {[get_property $pin direction] eq "input"} {
                lappend slice_pins_in $pin
            } else {
                lappend slice_pins_out $pin
            }
        }
    }
    set excluded [concat [timing_cone_cells fanin $slice_pins_in] [timing_cone_cells fanout $slice_pins_out]]

    # This session times the edge ports from the top flops' mean arrival,
    # and flat timing from the mean of all flops, which the slice registers
    # set. Where the two lie far apart, the cells behind the edge ports keep
    # their class as well.
    if {$::env(POWER_KEEP_EDGE_PORTS)} {
        set edge_inputs  [get_ports {in_t* time_base* out*_tready}]
        set edge_outputs [get_ports {in_tready out*_t*}]
        set edge_outputs [get_ports -filter "direction == output" $edge_outputs]
        set edge_input_cells [timing_cone_cells fanout $edge_inputs]
        lappend excluded {*}$edge_input_cells {*}[timing_cone_cells fanin $edge_outputs]
    }

    # Where the port budgets leave room on the top's side, the registers at
    # the ends of those paths may change class too: a slower launching flop
    # delays the arrival at the slice pin or the edge output, and a slower
    # capturing flop moves its own check, both within the budgets that the
    # top's side keeps (make check-port-budgets measures them). The rounds
    # time each swap as for any other cell. The registers that the edge
    # inputs reach keep their class, since flat timing counts those inputs
    # from a later clock arrival than this session does.
    if {$::env(POWER_PORT_REGISTERS)} {
        set held [dict create]
        if {[info exists edge_input_cells]} {
            foreach name $edge_input_cells {
                dict set held $name 1
            }
        }
        set kept {}
        foreach name $excluded {
            set inst [$db_block findInst $name]
            if {$inst ne "NULL" && ![dict exists $held $name] &&
                [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} continue
            lappend kept $name
        }
        set excluded $kept
    }
}
# Registers named by POWER_KEEP_ENDPOINTS (slice) keep the cells of their
# data fanin cones in class: flat timing reads some of their paths with the
# joint switching of one signal's copies at one gate in a single instance,
# which this session does not show.
if {[info exists ::env(POWER_KEEP_ENDPOINTS)] && $::env(POWER_KEEP_ENDPOINTS) ne ""} {
    set keep_pins {}
    foreach pattern $::env(POWER_KEEP_ENDPOINTS) {
        set found [get_pins -quiet $pattern]
        if {![llength $found]} {
            error "recovery: no pin matches $pattern"
        }
        lappend keep_pins {*}$found
    }
    set keep_cells [timing_cone_cells fanin $keep_pins]
    lappend excluded {*}$keep_cells
    puts "recovery: [llength $keep_cells] cells of the fanin of [llength $keep_pins] kept endpoints keep their class"
}
set excluded [lsort -unique $excluded]

proc report_level_insertion {file_name} {
    if {$::block eq "sab_slice"} {
        report_insertion $file_name
    } else {
        report_top_insertion $file_name [view_latency $::view_dir/sab_slice_SS.latency]
    }
}

set log [open $power_dir/final/rounds.txt w]

# ----------------------------------------------------------------------------
# Fast input buffers
# ----------------------------------------------------------------------------
# A late input whose buffer at the pin is the slice's worst path at sign-off
# gets the SLVT class of its cell, which has the same footprint. The buffer
# is a port cell, so the rounds keep its class.
if {[info exists ::env(POWER_FAST_INPUTS)] && $::env(POWER_FAST_INPUTS) ne ""} {
    set fast_ports $::env(POWER_FAST_INPUTS)
    set fast_found {}
    foreach entry [find_port_buffers] {
        lassign $entry bterm buffer
        if {[$bterm getName] ni $fast_ports} continue
        set master [[$buffer getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_SL} fast_name]} {
            error "recovery: input buffer [$buffer getName] of [$bterm getName] is a $master"
        }
        set fast_master [[ord::get_db] findMaster $fast_name]
        if {$fast_master eq "NULL"} {
            error "recovery: no master $fast_name"
        }
        if {$fast_name ne $master} {
            set kept [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            $buffer swapMaster $fast_master
            $buffer setDoNotTouch $kept
        }
        puts $log "fast input [$bterm getName]: [$buffer getName] $master -> $fast_name"
        lappend fast_found [$bterm getName]
    }
    foreach port $fast_ports {
        if {$port ni $fast_found} {
            error "recovery: no input buffer at port $port"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock trees one class slower
# ----------------------------------------------------------------------------
report_level_insertion $power_dir/before/insertion.txt
set hold_before [dict create]
foreach end [paths_under min fast $hold_band] {
    dict set hold_before [end_name $end] [end_slack_ps $end]
}
if {$::env(POWER_CLOCK_TREES)} {
    set clock_changes [swap_clock_tree_class sab_slice $::env(POWER_CLOCK_HEIGHT)]
} else {
    set clock_changes [dict create]
}

# The port delays count from the flop nearest the mean clock arrival, which
# is picked as the constraints are read, so they are read again behind the
# slower trees, as sign-off reads them.
read_constraints constraints/$block.sdc
puts $log [format "clock trees: %d buffers one class slower, %s" [dict size $clock_changes] [slack_summary slow fast]]
set clock_changes [repair_clock_hold $clock_changes fast $hold_band $hold_before $log]
report_level_insertion $power_dir/final/insertion_clock.txt
puts $log [format "clock trees: %d buffers stay one class slower, %s" [dict size $clock_changes] [slack_summary slow fast]]

set candidates [recovery_candidates $excluded]
puts $log [format "level %s, %d cells may change, %d kept for their ports" $block [llength $candidates] [llength $excluded]]
puts $log [format "guard bands: setup %.1f ps at SS, hold %.1f ps at FF" $setup_band $hold_band]
puts $log "start of the rounds: [slack_summary slow fast]"

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set also [expr {$power_spef eq "" ? {} : {slow_signoff fast_signoff}}]
if {[llength $also]} {
    puts $log [format "start on %s: setup %.1f ps, hold %.1f ps" $power_spef \
        [worst_slack_ps max slow_signoff] [worst_slack_ps min fast_signoff]]
}
set history [recover_thresholds -candidates $candidates -thresholds $thresholds \
    -setup_band $setup_band -hold_band $hold_band -max_slew $max_slew -slow slow -fast fast -also $also -log $log]
close $log

# Every changed cell with its masters, and the count of each change
dict for {name masters} $clock_changes {
    dict set history $name $masters
}
set changes [open $power_dir/final/changes.txt w]
set moves [dict create]
dict for {name masters} $history {
    if {[llength $masters] < 2} continue
    puts $changes "$name [join $masters { -> }]"
    set move "[vt_class_of [lindex $masters 0]] -> [vt_class_of [lindex $masters end]]"
    dict incr moves $move
}
close $changes
set summary [open $power_dir/final/moves.txt w]
dict for {move count} $moves {
    puts $summary [format "%-16s %6d" $move $count]
}
close $summary

# ----------------------------------------------------------------------------
# Database, DEF, netlist and reports
# ----------------------------------------------------------------------------
# Swaps keep every place and wire; the fill stays as it was.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
write_db  $power_dir/final/$block.odb
write_def $power_dir/final/$block.def
write_verilog -remove_cells $fillers $power_dir/final/$block.v

if {$block eq "sab_slice"} {
    set cell_layouts {}
    foreach flavor {L R SL} {
        lappend cell_layouts $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
    }
    write_layout_gds $platform/KLayout/asap7.lyt $cell_layouts {fakeram.*} $power_dir/final/$block.gds
}

read_level_parasitics $power_spef $extract_options
read_constraints constraints/$block.sdc
report_stage_timing $power_dir/final
report_power -corner slow -digits 4 > $power_dir/final/power_SS.txt

# The recovery may not add a transition fault to those of the start
set slew_faults [sta::max_slew_violation_count]
if {$slew_faults > $slew_faults_before} {
    error "recovery: $slew_faults transition faults against $slew_faults_before at the start"
}
check_stage_integrity $power_dir/final
report_level_insertion $power_dir/final/insertion.txt
