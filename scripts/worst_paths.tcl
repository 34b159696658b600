# ============================================================================
# worst_paths.tcl  Worst setup endpoints of a stage, for grouping by unit
# ============================================================================

# PATHS_LEVEL (sab_slice or sab_top), PATHS_STAGE (place, clock, route...),
# BUILD_DIR and PATHS_OUT name the database and the table. Every endpoint
# with negative slack is listed with its startpoint, up to PATHS_COUNT.
set level $::env(PATHS_LEVEL)
source flow/$level/setup.tcl

read_db $build_dir/$::env(PATHS_STAGE)/$block.odb
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(PATHS_STAGE) in {place floorplan}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set count 2000
if {[info exists ::env(PATHS_COUNT)]} {
    set count $::env(PATHS_COUNT)
}
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
              -sort_by_slack]

set table [open $::env(PATHS_OUT) w]
puts $table "slack_ps\tstart\tend\tstart_cell\tend_cell\tlevels"
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set first [get_property $path_end startpoint]
    set last  [get_property $path_end endpoint]
    set pins  [get_property $path_end points]
    set start_name [get_full_name $first]
    set end_name   [get_full_name $last]
    set start_cell ""
    set end_cell   ""
    if {![sta::Pin_is_top_level_port $first]} {
        set start_cell [get_property [get_cells -of_objects $first] ref_name]
    }
    if {![sta::Pin_is_top_level_port $last]} {
        set end_cell [get_property [get_cells -of_objects $last] ref_name]
    }
    puts $table [format "%.1f\t%s\t%s\t%s\t%s\t%d" $slack $start_name $end_name $start_cell $end_cell \
                     [llength $pins]]
}
close $table
puts "worst_paths: [llength $ends] endpoints written to $::env(PATHS_OUT)"

# ----------------------------------------------------------------------------
# Full paths
# ----------------------------------------------------------------------------
# PATHS_DETAIL names endpoint pin patterns whose worst path is written in
# full beside the table.
if {[info exists ::env(PATHS_DETAIL)]} {
    set detail $::env(PATHS_OUT).paths
    file delete $detail
    foreach pattern $::env(PATHS_DETAIL) {
        report_checks -path_delay max -to [get_pins $pattern] -fields {fanout cap slew} \
            -digits 1 >> $detail
    }
}
