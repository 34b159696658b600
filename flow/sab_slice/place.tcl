# ============================================================================
# place.tcl  Slice scan stitching and timing-driven placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan/$block.odb
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The test controls stay free in the layout, so that the scan enable gets a
# buffer tree and the shift paths get hold repair. Each sign-off mode holds
# them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# The clock runs on M5, whose resistance is far below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
set placement_density 0.62

global_placement -skip_io -density $placement_density
stitch_scan_chains scan_in scan_out 8 $lockup_latch
buffer_ports
global_connect
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
    -exclude left:* -exclude right:* -exclude top:*

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $placement_density
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
set report_dir $build_dir/place
estimate_parasitics -placement
report_stage_timing $report_dir
check_stage_integrity $report_dir

write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog $report_dir/$block.v

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks place
}
