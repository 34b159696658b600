# ============================================================================
# clock.tcl  Top clock trees and timing repair behind them
# ============================================================================

# The tree builder balances the top's flops to the slice's mean register
# latency, which this copy of the slow view gives as its clock tree path.
set slice_view sab_slice_SS.tree.lib
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place/$block.odb
keep_port_buffers
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_power_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The clock runs on M5, whose resistance is far below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the flow table SRAMs on the slices' macro tree,
# clocked about 250 ps ahead of the top's flops. Their pins are taken off
# here and hung on the register tree below.
set sram_clocks {}
foreach inst [find_macros fakeram7_128x64] {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The slice view carries the slice's mean register latency as a sink delay,
# so the tree reaches the slice pins that much early and balances the top's
# flops to the slice registers.
# The slice's tree is built of SLVT buffers. The top's own tree takes the
# same cells, so that both trees scale alike from the slow to the fast
# corner and stay balanced at each.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set max_skew      25

build_clock_tree $max_skew -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_size 24
global_connect

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets its own buffer, fed from the nearest leaf net of the
# register tree and placed by that leaf's driver. The SRAM pin loads as
# much as 40 flops, so it stays off the leaf net.
set sram_buffer   BUFx12f_ASAP7_75t_SL
set buffer_master [[ord::get_db] findMaster $sram_buffer]

foreach entry $sram_clocks {
    lassign $entry pin net
    set macro [$pin getInst]
    lassign [pin_center $pin] pin_x pin_y
    set best_driver NULL
    set best_span   0
    foreach leaf [$db_block getNets] {
        if {![string match "clknet_leaf_*_[$net getName]" [$leaf getName]]} continue
        set driver [leaf_driver $leaf]
        if {$driver eq "NULL"} continue
        lassign [pin_center $driver] driver_x driver_y
        set span [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$best_driver eq "NULL" || $span < $best_span} {
            set best_driver $driver
            set best_span   $span
        }
    }
    if {$best_driver eq "NULL"} {
        error "clock: no leaf of [$net getName] for [$macro getName]"
    }
    set feed [$best_driver getNet]

    set name   [string map {. _} [$macro getName]]_clk
    set buffer [odb::dbInst_create $db_block $buffer_master clkbuf_sram_$name]
    set leaf   [odb::dbNet_create $db_block clknet_sram_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation {*}[[$best_driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s fed from %s, %.1f um off" \
        [$macro getName] [$feed getName] [expr {double($best_span) / $dbu}]]
}
global_connect
detailed_placement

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
    estimate_parasitics -placement
    read_constraints constraints/$::block.sdc
}

# Hold repair pads only the ends under the margin. Padding ends that meet
# it put hold buffers on egress nets and pushed them over their budget.
read_mode func
repair_timing_to_margin -setup -hold -hold_margin $hold_margin

read_mode shift
repair_timing_to_margin -hold -hold_margin $hold_margin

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
report_top_insertion $report_dir/insertion.txt [view_latency $view_dir/sab_slice_SS.latency]
check_stage_integrity $report_dir

write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog $report_dir/$block.v

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks clock
}
