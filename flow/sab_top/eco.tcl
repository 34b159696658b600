# ============================================================================
# eco.tcl  Top hold and setup repair on the routed database
# ============================================================================

set block     sab_top
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set view_dir  $build_dir/views
set macros    {fakeram7_128x64}

set_thread_count $::env(THREADS)

foreach library [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
    source $library
}
source [file join [file dirname [info script]] report.tcl]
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
read_lef $view_dir/sab_slice.lef
read_kit_liberty $platform SS $macros slow
read_liberty -corner slow $view_dir/sab_slice_SS.lib
read_kit_liberty $platform FF $macros fast
read_liberty -corner fast $view_dir/sab_slice_FF.lib

read_db $build_dir/route/$block.odb
keep_port_buffers
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7*
    DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7* DFFASRHQN*_ASAP7*
}
set_routing_layers -signal M2-M7 -clock M4-M7

set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
set report_dir $build_dir/eco
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Port buffers, slew and load come first, then setup and hold. The hold
# margin covers what the sign-off extraction reads worse at the fast
# corner. With both corners loaded, the port delays take a reference flop
# that lies up to 10 ps later at the slow corner than the one picked with
# the slow corner alone, as sign-off times it, so setup keeps 15 ps. Cells
# that the repair adds or changes get their nets routed again, and every
# other wire stays.
set setup_margin 15
set hold_margin  8

extract_for_timing {*}$extract_options
read_constraints constraints/$block.sdc
report_stage_timing $report_dir/before

# Edge ports: where the product's setting asks for it (ECO_EDGE_HOLD, two
# values in ps, west inputs and egress outputs), the repair pads their hold
# paths for a minimum port delay that much under the budget. Sign-off's
# extraction reads less hold on the west capture registers than this
# session's, and flat timing counts the egress outputs from a later
# reference than this session's, both at FF.
set edge_hold [expr {[info exists ::env(ECO_EDGE_HOLD)] ? $::env(ECO_EDGE_HOLD) : {0 0}}]
lassign $edge_hold west_hold egress_hold
if {$west_hold > 0} {
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$west_hold}] \
        [get_ports {in_tdata* in_tkeep* in_tlast in_tvalid in_tuser* time_base*}]
    puts "eco: west inputs held for a minimum input delay of -$west_hold ps"
}
if {$egress_hold > 0} {
    set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$egress_hold}] \
        [get_ports -filter "direction == output" {out*_t*}]
    puts "eco: egress outputs held for a minimum output delay of -$egress_hold ps"
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

set before [cell_states]
global_route -start_incremental

# Port buffers
# Repair in the earlier stages can leave an input port straight on logic
# pins. Such a port gets its buffer back here, beside its pin.
set port_buffer BUFx4_ASAP7_75t_R
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set name port_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name $name -net_name $name
    puts "eco: buffer on port [$bterm getName]"
}

# A margin on slew covers what the sign-off extraction reads higher. The
# test controls are constants under case analysis, which hides the slew on
# their trees, so it is lifted for this repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_to_margin -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
global_connect
detailed_placement

set touched {}
set after [cell_states]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
global_connect

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database is written first.
write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog $report_dir/$block.v

extract_for_timing {*}$extract_options
read_constraints constraints/$block.sdc
report_stage_timing $report_dir
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 \
        > $report_dir/setup_paths_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
        > $report_dir/hold_paths_$corner.txt
}
check_stage_integrity $report_dir

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks route
}
