# ============================================================================
# layout_hooks.tcl  Run checks of the router for each stage
# ============================================================================

# A strict run (--no-guess) ends with these checks. Before the clock tree the
# clock nets are unbuffered, so pulse width and slew limits wait for it.
proc layout_stage_checks {stage} {
    switch -- $stage {
        floorplan { check_run {power_grid} }
        place     { check_run {placement power_grid clocked timed} }
        clock     { check_run {placement power_grid clocked timed setup hold} }
        route     { check_run {placement power_grid routed route_violations timed setup hold} }
    }
}

# ----------------------------------------------------------------------------
# Steps on the router's own commands
# ----------------------------------------------------------------------------
# The layout scripts keep to OpenROAD's commands and reach these three steps
# through the procs below.

# Repair rounds on the routed database, each extracted and routed again
proc repair_on_routed {setup_margin hold_margin extract_args route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args
}

# Wiring faults of the routed database
proc count_wiring_faults {} {
    return [check_wiring]
}

# GDS with the cells' layouts merged and the named masters left empty
proc write_layout_gds {tech cell_layouts empty_masters path} {
    write_gds -tech $tech -cells $cell_layouts -allow_empty $empty_masters $path
}

# Clock tree with its skew bound
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis -max_skew $max_skew {*}$args
}

# Rows cut around the macros, pieces too short or too low for taps dropped
proc cut_rows_for_taps {halo min_width min_height} {
    cut_rows -halo_width_x $halo -halo_width_y $halo \
        -row_min_width $min_width -row_min_height $min_height
}

# Extraction for timing, with the given rules
proc extract_for_timing {args} {
    extract_parasitics -for_timing {*}$args
}

# Buffer trees on nets of ports under case analysis
proc repair_case_port_nets {} {
    repair_design -case_ports
}

# Abstract of a block with its metal drawn near the pin edge
proc write_block_abstract {path} {
    write_abstract_lef -bloat_factor 0 -edge_detail 1 $path
}

# Switching activity of one window of a value change dump
proc read_activity_window {scope begin end dump} {
    read_vcd -scope $scope -nets -begin_time $begin -end_time $end $dump
}

# Timing repair whose hold part pads only the ends under the hold margin.
# By default the router also pads ends that already meet it.
proc repair_timing_to_margin {args} {
    repair_timing {*}$args -hold_missed_only
}

# Cells of the timing cone that ends at the pins (fanin) or starts there
# (fanout), over the flat design; ports are left out.
proc timing_cone_cells {direction pins} {
    if {$direction eq "fanin"} {
        set cells [get_fanin -to $pins -flat -only_cells]
    } else {
        set cells [get_fanout -from $pins -flat -only_cells]
    }
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name ne ""} {
            lappend found $name
        }
    }
    return $found
}
