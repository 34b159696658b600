# ============================================================================
# place.tcl  Top scan stitching and timing-driven placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan/$block.odb
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_power_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The clock runs on M5, whose resistance is far below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

set db_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
set placement_density 0.6

global_placement -skip_io -density $placement_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Top chain k runs from scan_in[k] through segment k of the top's own core
# flops into chain k of slice 0, which the netlist already links through the
# slices to scan_out[k]. Chain 8 holds the ring clock flops.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Links the flops in order from a start net and ends with a lockup latch on
# the last flop's clock. Returns the latch output.
proc link_chain {chain start_net flops latch_master} {
    set db_block [ord::get_db_block]
    set previous_net $start_net
    foreach flop $flops {
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net $flop QN]
    }
    set tail  [lindex $flops end]
    set latch [odb::dbInst_create $db_block [[ord::get_db] findMaster $latch_master] scan_lockup_$chain]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    $latch setLocation {*}[$tail getLocation]
    $latch setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $flops] top flops"
    return [output_net $latch Q]
}

set core_flops {}
set ring_flops {}
foreach inst [$db_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    switch -- [clock_port $inst] {
        core_clk { lappend core_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default  { error "scan: [$inst getName] has no clock port" }
    }
}

# Segments are horizontal bands of the strip, each run from the east pins
# to slice 0 at the west end.
set top_chains  8
set first_slice [lindex [find_macros sab_slice] 0]
set core_flops  [lsort -integer -index 2 $core_flops]
set total       [llength $core_flops]

for {set chain 0} {$chain < $top_chains} {incr chain} {
    set band  [lrange $core_flops [expr {$chain * $total / $top_chains}] \
        [expr {($chain + 1) * $total / $top_chains - 1}]]
    set order [lmap entry [lsort -integer -decreasing -index 1 $band] { lindex $entry 0 }]
    set order [move_first_stages_back $order]

    set slice_pin [$first_slice findITerm "scan_in\[$chain\]"]
    set start_net [$slice_pin getNet]
    $slice_pin disconnect
    $slice_pin connect [link_chain $chain $start_net $order $lockup_latch]
}

# scan_in[8] has no load in the netlist, so its port gets a net here.
set ring_chain 8
set ring_in    [$db_block findBTerm "scan_in\[$ring_chain\]"]
if {[$ring_in getNet] eq "NULL"} {
    $ring_in connect [odb::dbNet_create $db_block "scan_in\[$ring_chain\]"]
}
set order [lmap entry [lsort -integer -index 2 $ring_flops] { lindex $entry 0 }]
set order [move_first_stages_back $order]
drive_port "scan_out\[$ring_chain\]" [link_chain $ring_chain [$ring_in getNet] $order $lockup_latch]

# Input buffers are kept as inserted, so they are the RVT buffer that the
# constraints name as driving cell. The default is an SLVT buffer, whose
# leakage at SS took idle power over its limit.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs
keep_port_buffers
global_connect

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $placement_density

# Port buffers at the pins
# The placer pulls each port buffer towards its logic, so the neighbour
# outside would drive or receive the wire between pin and buffer, which the
# timing views can only lump into the pin. Each buffer is moved onto its
# pin, on the edge that the pin lies on, and the wire behind it is repaired
# inside the top.
set die   [$db_block getDieArea]
set moved 0
foreach entry [find_port_buffers] {
    lassign $entry bterm buffer
    set box    [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set x [$die xMin]
    } elseif {[$box xMax] >= [$die xMax]} {
        set x [expr {[$die xMax] - [$master getWidth]}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set y [$die yMin]
    } else {
        set y [expr {[$die yMax] - [$master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
puts "place: $moved port buffers moved onto their pins"
detailed_placement
estimate_parasitics -placement

# The test controls stay at 0 as in the functional mode, because at the core
# period their paths into the slices and through the reset bypass exist in
# neither mode. -case_ports still gives their nets a buffer tree.
repair_case_port_nets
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
