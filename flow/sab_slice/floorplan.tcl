# ============================================================================
# floorplan.tcl  Slice outline, macros, taps, grid, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $block
read_sdc constraints/$block.sdc
source $platform/setRC.tcl

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core fills the die. A width step of 1.35 um keeps the height at exactly
# 1.6 times the width and both on the row and site grid.
set outline_ratio      1.6
set target_utilization 0.54
set width_step         1.35

set cell_area  0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set steps     [expr {round(sqrt($core_area / $outline_ratio) / $width_step)}]
set width     [expr {$steps * $width_step}]
set height    [expr {$width * $outline_ratio}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.2f x %.2f um" \
    $cell_area $macro_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Packet buffer macros
# ----------------------------------------------------------------------------
# Low halves of every bank form the west group, high halves the east group.
# In each group banks 0 and 1 take the upper tier and banks 2 and 3 the lower
# one, each pair facing the group's spine. The macro pins sit on the west edge,
# so the west macro is mirrored. The tiers stand 0.96 um apart, because the
# end pins of abutted macros break M4 spacing. Every macro offset is a whole
# number of M4 pitches (0.048 um), or the pins miss their tracks.
set spine_width  20.0
set macro_width  16.72
set macro_height 84.0
set tier_gap     0.96
set buffer_depth [expr {2 * $macro_height + $tier_gap}]

set group_west(low)  0.0
set group_west(high) [expr {$width - 2 * $macro_width - $spine_width}]

foreach inst [find_macros fakeram_256x128] {
    set name [$inst getName]
    if {![regexp {u_bank\[?(\d)} $name -> bank] || ![regexp {u_(low|high)\M} $name -> half]} {
        error "floorplan: cannot tell bank and half of $name"
    }
    set tier_y [expr {$bank < 2 ? $height - $macro_height : $height - $buffer_depth}]
    if {$bank % 2 == 0} {
        set x $group_west($half)
        set orientation MY
    } else {
        set x [expr {$group_west($half) + $macro_width + $spine_width}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $tier_y] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Descriptor macro
# ----------------------------------------------------------------------------
# It hangs below the east group's outer macro, pins toward the east spine. A
# halo's gap keeps the lowest pins of the macro above it reachable.
set queue_height 42.0
set queue_gap    2.16
foreach inst [find_macros fakeram_256x64] {
    set queue_y [expr {$height - $buffer_depth - $queue_gap - $queue_height}]
    if {$queue_y < 0} {
        error "floorplan: the south band is too short for the descriptor macro"
    }
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {$width - $macro_width}] $queue_y]
}

foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The halo leaves room for the pin wiring and for hold buffers at the macro
# inputs. Row pieces too short for a tap are dropped.
set macro_halo   2.16
set tap_distance 24

cut_rows_for_taps $macro_halo 14 5.4
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M6 straps are the slice supply pins. M5 straps cross the macros and join
# their M4 rails.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin faces the top strip below the slice.
set_routing_layers -signal $signal_layers -clock $clock_layers
# A product that replaces another in the chip takes its pins from a plan.
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    source $::env(PIN_PLAN)
} else {
    set_io_pin_constraint -direction input -region bottom:*
    set_io_pin_constraint -direction output -region bottom:*
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
        -exclude left:* -exclude right:* -exclude top:*
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en test_mode
global_connect

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_design_area
write_db $build_dir/floorplan/$block.odb
write_def $build_dir/floorplan/$block.def

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks floorplan
}
