# ============================================================================
# clock.tcl  Slice clock tree and timing repair behind it
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place/$block.odb
keep_port_buffers
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]

# The clock runs on M5, whose resistance is far below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Entry gate
# ----------------------------------------------------------------------------
# The gate sits in the first row at the clock pin, so the whole tree hangs
# below it and the pin drives one short wire. A strong SLVT gate drives the
# trunk up into the slice. It is centred by the width of the original gate.
set entry_gate_master ICGx5_ASAP7_75t_SL
set entry_gate [$db_block findInst u_entry_gate.u_icg]
set clock_pin  [[$db_block findBTerm core_clk] getBBox]
set gate_width [[$entry_gate getMaster] getWidth]
set gate_x     [expr {([$clock_pin xMin] + [$clock_pin xMax] - $gate_width) / 2}]
$entry_gate setLocation $gate_x 0
$entry_gate swapMaster [[ord::get_db] findMaster $entry_gate_master]
$entry_gate setOrient R0
$entry_gate setPlacementStatus PLACED
detailed_placement
$entry_gate setPlacementStatus FIRM
puts [format "clock: entry gate at %.3f %.3f um" \
    [expr {double([lindex [$entry_gate getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$entry_gate getLocation] 1]) / $dbu}]]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their pins are taken off here and joined to
# the register tree below.
set sram_clocks {}
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Skew stays within the 30 ps that sign-off allows around the mean at the
# port registers. SLVT buffers and wide clusters keep the insertion inside
# the slice's 260 ps share.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set max_skew      25

build_clock_tree $max_skew -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_size 32

# The builder puts a root buffer between the pin and the entry gate. It is
# taken out, so the pin drives the gate alone.
foreach iterm [[port_net core_clk] getITerms] {
    set root [$iterm getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    set root_net [[$root findITerm Y] getNet]
    foreach load [$root_net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect [port_net core_clk]
        }
    }
    puts "clock: root buffer [$root getName] taken out"
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
}
global_connect

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, a sink of the nearest leaf net of its
# clock and placed beside that leaf's driver. The SRAM is then clocked one
# buffer after the clock gates, within about 40 ps of the registers, and its
# pin, which loads as much as 40 flops, stays off the leaf net.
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
estimate_parasitics -placement
read_constraints constraints/$block.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# The SRAM inputs need about 50 ps of hold, which their Liberty carries.
set hold_margin 10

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
report_insertion $report_dir/insertion.txt
check_stage_integrity $report_dir

write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog $report_dir/$block.v

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks clock
}
