# ============================================================================
# clock.tcl  Slice clock tree and timing repair behind it
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place/$block.odb
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]

# The clock runs on M5, whose resistance is far below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Skew stays within the 30 ps that sign-off allows around the mean at the
# port registers. SLVT buffers and wide clusters keep the insertion inside
# the slice's 260 ps share.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set max_skew      25

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
    -max_skew $max_skew -sink_clustering_size 32
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets follow the tree from here, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# The SRAM inputs need about 50 ps of hold, which their Liberty carries.
set hold_margin 10

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
set report_dir $build_dir/clock
estimate_parasitics -placement
report_stage_timing $report_dir
report_clock_skew > $report_dir/clock_skew.txt
report_clock_latency -include_internal_latency > $report_dir/clock_latency.txt
check_stage_integrity $report_dir

write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog $report_dir/$block.v

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks clock
}
