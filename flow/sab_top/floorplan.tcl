# ============================================================================
# floorplan.tcl  Top outline, slice row, grid, pins and scan swap
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $block
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_power_layer_rc

set db       [ord::get_db]
set db_block [ord::get_db_block]
set tech     [$db getTech]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc least_common_multiple {first second} {
    set product [expr {$first * $second}]
    while {$second} {
        lassign [list $second [expr {$first % $second}]] first second
    }
    expr {$product / $first}
}

proc instance_area {pattern} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# ----------------------------------------------------------------------------
# Placement grids
# ----------------------------------------------------------------------------
# A slice or SRAM lands where its M5 and M4 pins meet the top's tracks and
# its rows continue the top's rows.
set site       [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch   [[$tech findRoutingLayer 4] getPitch]
set m5_pitch   [[$tech findRoutingLayer 5] getPitch]
set m6_pitch   [[$tech findRoutingLayer 6] getPitch]

set grid_x [microns [least_common_multiple $site_width $m5_pitch]]
set grid_y [microns [least_common_multiple $row_height $m4_pitch]]

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------
set slice_master [$db findMaster sab_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set slices       [find_macros sab_slice]

set channel_target 10.0
set slice_pitch    [snap_up [expr {$slice_width + $channel_target}] $grid_x]
set channel        [expr {$slice_pitch - $slice_width}]
set die_width      [expr {($slice_pitch * ([llength $slices] - 1)) + $slice_width}]

# ----------------------------------------------------------------------------
# Strip height
# ----------------------------------------------------------------------------
# The bus to the farthest slice runs along the strip on M4 and M6 and may
# take a quarter of their tracks. The rest is left to the logic under each
# slice, the pin escapes and the SRAM wiring.
# The egress stream ends at the south pins below its slice, through the
# speed grade's register slice there, so it takes no bus track.
set far_slice [lindex $slices end]
set bus_signals 0
foreach iterm [$far_slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[string match out_t* [[$iterm getMTerm] getName]]} continue
    set other_slices 0
    foreach other [$net getITerms] {
        if {[$other getInst] ne $far_slice && [[[$other getInst] getMaster] isBlock]} {
            incr other_slices
        }
    }
    if {!$other_slices} {
        incr bus_signals
    }
}
set tracks_per_um [expr {1.0 / [microns $m4_pitch] + 1.0 / [microns $m6_pitch]}]
set bus_share     0.25
set bus_height    [expr {$bus_signals / ($tracks_per_um * $bus_share)}]

# West pins stand on every other track of M4 and M6.
set west_ports  [get_ports {in_t* time_base*}]
set pin_spacing 2
set pin_height  [expr {[llength $west_ports] * $pin_spacing / $tracks_per_um}]

# Cells grow by about a third through scan, port buffers and repair.
set strip_density 0.4
set cell_growth   1.35
set logic_area    [expr {[instance_area *] - [llength $slices] * $slice_width * $slice_height}]
set area_height   [expr {$logic_area * $cell_growth / $strip_density / $die_width}]

set strip_height [snap_up [tcl::mathfunc::max $bus_height $pin_height $area_height] $grid_y]
set die_height   [expr {$strip_height + $slice_height}]

puts [format "floorplan: %d bus signals need %.1f um, %d west pins %.1f um, cells %.1f um" \
    $bus_signals $bus_height [llength $west_ports] $pin_height $area_height]
puts [format "floorplan: die %.3f x %.3f um, strip %.2f um, channels %.3f um" \
    $die_width $die_height $strip_height $channel]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice 0 stands at the west edge by the ingress, all four unrotated.
set index 0
foreach slice $slices {
    place_macro -macro_name [$slice getName] -orientation R0 -exact \
        -location [list [expr {$index * $slice_pitch}] $strip_height]
    incr index
}

# ----------------------------------------------------------------------------
# Flow table SRAMs
# ----------------------------------------------------------------------------
# Both sit back to back under slice 0, between the ingress registers at the
# west pins and the timestamp pipeline. The mapping SRAM faces the ingress,
# the state SRAM faces the offset filter.
set macro_halo    2.16
set ingress_depth 21.6
set sram_master   [$db findMaster fakeram7_128x64]
set sram_width    [microns [$sram_master getWidth]]
set sram_height   [microns [$sram_master getHeight]]
set sram_y        [snap_up [expr {($strip_height - $sram_height) / 2 - $macro_halo}] $grid_y]

foreach inst [find_macros fakeram7_128x64] {
    set name [$inst getName]
    if {[string match *u_map_sram* $name]} {
        set x $ingress_depth
        set orientation R0
    } else {
        set x [snap_up [expr {$ingress_depth + $sram_width + 2 * $macro_halo}] $grid_x]
        set orientation MY
    }
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
}

foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# The slice abstract is drawn in detail along its pin edge, where the
# router would otherwise run M6 and M4 wires inside the outline and drop
# onto the pins from above, too close to the slice's own metal. These
# layers are blocked over the slices, so every pin is reached on M5 from
# below.
foreach slice $slices {
    set box [$slice getBBox]
    foreach layer {M2 M3 M4 M6} {
        odb::dbObstruction_create $db_block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap makes new instances, so it comes ahead of the regions.
swap_scan_flops scan_en test_mode

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The registers below each slice stay in a band along its pin edge, so the
# four slices see the same short wires. The ring node and the crossing keep
# to the east end by the ring pins. The ingress, flow table and timestamp
# registers get no region, because held under slice 0 they crowd the egress
# wires of slice 0 on their way to its south pins.
set band_density 0.35

proc add_region {name box patterns} {
    set db_block [ord::get_db_block]
    set dbu [$db_block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $db_block $name]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$db_block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "floorplan: region %s holds %d cells in %.2f %.2f %.2f %.2f" $name $members {*}$box]
}

set band_top [expr {$strip_height - $macro_halo}]
set index 0
foreach slice $slices {
    set area [instance_area "u_port$index.*"]
    set band [snap_up [expr {$area / ($slice_width * $band_density)}] $grid_y]
    set x [expr {$index * $slice_pitch}]
    add_region port$index [list $x [expr {$band_top - $band}] [expr {$x + $slice_width}] $band_top] "u_port$index.*"
    incr index
}

# The ring logic alone would fill a sliver, so the region keeps the width
# of the ingress area. It ends below the band of slice 3, since overlapping
# regions leave the cells in both illegal.
set ring_top   [expr {$band_top - $band}]
set ring_area  [expr {[instance_area u_ring.*] + [instance_area u_cdc.*]}]
set ring_width [snap_up [tcl::mathfunc::max [expr {$ring_area / ($ring_top * $band_density)}] $ingress_depth] $grid_x]
add_region ring [list [expr {$die_width - $ring_width}] 0 $die_width $ring_top] {u_ring* u_cdc.*}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows remain in the strip alone. The channels between slices are narrower
# than the least row piece, so they stay free of cells.
set tap_distance 24

cut_rows_for_taps $macro_halo 14 5.4
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M7 straps cross the strip rails and the slices' M6 supply pins, and M8 and
# M9 straps cover the whole die. Vias from M6 up are spaced by a cut pitch,
# since the generated arrays break the V6 to V8 spacing rules. The rails
# reach M7 through single-cut stacks, so the M7 straps stand every 5.4 um,
# which keeps the drop in the timestamp logic within the top's 1.8%. M9 is
# thin, and the bumps feed the slices' current along it, so the M8 and M9
# straps stand at their widest, 2 um, every 10.8 um.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set stack_cut_pitch {0.34 0.08}
set top_cut_pitch   0.114

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

define_pdn_grid -name slices -voltage_domains CORE -macro -cells sab_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $stack_cut_pitch

define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_128x64
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $stack_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ingress and time base come in at the west end of the strip, each egress
# leaves under its own slice, and the clock and core reset enter at mid
# south. Ring and test pins take the east end.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set strip_span "0-[format %.3f $band_top]"
set_io_pin_constraint -pin_names [port_names {in_t* time_base*}] -region left:$strip_span
set_io_pin_constraint -pin_names [port_names {ring_* scan_* test_mode}] -region right:$strip_span

set index 0
foreach slice $slices {
    set x [expr {$index * $slice_pitch}]
    set_io_pin_constraint -pin_names [port_names "out${index}_t*"] \
        -region [format "bottom:%.3f-%.3f" $x [expr {$x + $slice_width}]]
    incr index
}

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
    -region [format "bottom:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]]

set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    source $::env(PIN_PLAN)
} else {
    place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
        -min_distance $pin_spacing -min_distance_in_tracks -exclude top:* \
        -exclude left:[format %.3f $band_top]-[format %.3f $die_height] \
        -exclude right:[format %.3f $band_top]-[format %.3f $die_height]
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_design_area
write_db $build_dir/floorplan/$block.odb
write_def $build_dir/floorplan/$block.def

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks floorplan
}
