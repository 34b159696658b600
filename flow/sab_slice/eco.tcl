# ============================================================================
# eco.tcl  Slice timing and limit repair on the routed database
# ============================================================================

set block     sab_slice
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set macros    {fakeram_256x128 fakeram_256x64}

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
# Slow and fast corners
# ----------------------------------------------------------------------------
# Both corners share one session, so that hold repair at the fast one keeps
# setup at the slow one.
define_corners slow fast
read_kit_lefs $platform $macros
read_kit_liberty $platform SS $macros slow
read_kit_liberty $platform FF $macros fast

read_db $build_dir/route/$block.odb
keep_port_buffers
source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints constraints/$block.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7*
    DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7* DFFASRHQN*_ASAP7*
}
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round repairs on extracted wires, then routes and extracts again. The
# hold margin covers what the sign-off extraction reads worse at the fast
# corner.
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
set route_options   {-bottom_routing_layer M2 -top_routing_layer M6}
set setup_margin    5
set hold_margin     8

repair_on_routed $setup_margin $hold_margin $extract_options $route_options
global_connect

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database is written first.
set report_dir $build_dir/eco
file mkdir $report_dir
write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog $report_dir/$block.v

extract_for_timing {*}$extract_options
read_constraints constraints/$block.sdc
report_stage_timing $report_dir
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
        > $report_dir/hold_paths_$corner.txt
}
check_stage_integrity $report_dir

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks route
}
