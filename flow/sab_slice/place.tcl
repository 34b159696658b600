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
# Input buffers are kept as inserted, so they are the RVT buffer that the
# constraints name as driving cell. The default is an SLVT buffer, whose
# leakage at SS took idle power over its limit.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs
keep_port_buffers
global_connect
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    source $::env(PIN_PLAN)
} else {
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
        -exclude left:* -exclude right:* -exclude top:*
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $placement_density

# Port buffers at the pins
# The placer pulls each port buffer to its logic, up to 130 um inside, so
# the top would drive or receive that wire through a slow edge that counts
# against its own share of the budget. Each buffer is moved onto its pin
# and the wire behind it is repaired inside the slice.
set db_block [ord::get_db_block]
set moved 0
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match {input*} [$buffer getName]] && ![string match {output*} [$buffer getName]]} continue
    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {[$box yMin] < 1 ? 0 : [$box yMax] - [$master getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
puts "place: $moved port buffers moved onto their pins"
detailed_placement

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
