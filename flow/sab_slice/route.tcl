# ============================================================================
# route.tcl  Slice global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/clock/$block.odb
keep_port_buffers
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The lower layers carry the cell pins, so they keep more room in reserve.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2

global_route -congestion_report_file $build_dir/route/congestion.rpt
estimate_parasitics -global_routing
read_constraints constraints/$block.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -hold -hold_margin 10
global_connect
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
global_connect

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database is written first.
set report_dir $build_dir/route
write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog $report_dir/$block.v

extract_for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints constraints/$block.sdc
report_stage_timing $report_dir
check_stage_integrity $report_dir

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks route
}
