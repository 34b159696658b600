# ============================================================================
# clock.tcl  Top clock trees and timing repair behind them
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place/$block.odb
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_power_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The clock runs on M5, whose resistance is far below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Views taken behind the slice's own tree give each slice clock pin the
# slice insertion as a sink delay. The tree then reaches the slice pins that
# much early and balances the top's flops to the slice registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew      25

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -max_skew $max_skew -sink_clustering_size 24
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets follow the tree from here, so the constraints are read again.
# Hold on the shift paths is only seen with the scan enable at 1, so the
# shift mode gets a hold repair of its own before the functional mode is
# read back for the reports.
set ::clock_tree_built 1
set hold_margin 10

proc read_mode {mode} {
    set ::SIGNOFF_MODE $mode
    delete_clock [all_clocks]
    read_sdc constraints/$::block.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

read_mode func
repair_timing -setup -hold -hold_margin $hold_margin

read_mode shift
repair_timing -hold -hold_margin $hold_margin

read_mode func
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
