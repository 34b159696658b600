# ============================================================================
# function_eco.tcl  Functional change on the routed top
# ============================================================================

set block      sab_top
set start_db   $::env(ECO_START)
set cone_patch $::env(ECO_CONE)
set eco_dir    $::env(ECO_DIR)
set view_dir   $::env(ECO_VIEWS)
set platform   $::env(PLATFORM_DIR)
set macros     {fakeram7_128x64}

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
define_corners slow fast
read_kit_lefs $platform $macros
read_lef $view_dir/sab_slice.lef
read_kit_liberty $platform SS $macros slow
read_liberty -corner slow $view_dir/sab_slice_SS.lib
read_kit_liberty $platform FF $macros fast
read_liberty -corner fast $view_dir/sab_slice_FF.lib

read_db $start_db
set ::clock_tree_built 1
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
file mkdir $eco_dir/before $eco_dir/final

source $cone_patch

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------
set changed_pins {}
foreach root $cone_roots {
    lassign $root register pin
    lappend changed_pins [$db_block findITerm $register/$pin]
}

proc report_changed_stage {file_name changed_pins} {
    set channel [open $file_name w]
    foreach iterm $changed_pins {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        foreach corner {slow fast} delay {max min} {
            set ends [find_timing_paths -to $pin -path_delay $delay -corner $corner]
            set slack [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
            puts $channel [format "%-50s %-5s %-4s %10s" $name $corner $delay $slack]
        }
    }
    close $channel
    puts [read [set channel [open $file_name]]][close $channel]
}

extract_for_timing {*}$extract_options
read_constraints constraints/$block.sdc
report_stage_timing $eco_dir/before
report_changed_stage $eco_dir/before/changed_stage.txt $changed_pins

# ----------------------------------------------------------------------------
# Every start cell locked
# ----------------------------------------------------------------------------
# Fill comes out so that the new cells find sites, and goes back under its
# own names where no new cell stands.
set fill_cells {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

set start_cells {}
foreach inst [$db_block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cones
# ----------------------------------------------------------------------------
proc cone_net {end} {
    if {[lindex $end 0] eq "net"} {
        return [[ord::get_db_block] findNet [lindex $end 1]]
    }
    set iterm [[ord::get_db_block] findITerm [lindex $end 1]/[lindex $end 2]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on [lindex $end 1]/[lindex $end 2] in the start database"
    }
    return [$iterm getNet]
}

foreach name $cone_nets {
    odb::dbNet_create $db_block $name
}
set new_cells {}
foreach cell $cone_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $db_block $master $name]
    foreach {pin end} $connections {
        [$inst findITerm $pin] connect [cone_net $end]
    }
    lappend new_cells $inst
}

set old_nets {}
foreach root $cone_roots {
    lassign $root register pin end
    set iterm [$db_block findITerm $register/$pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [cone_net $end]
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A gate whose outputs drive nothing goes, and its inputs are looked at in
# turn. Registers, macros, clock cells and port nets stay.
set removed_cells {}
set freed_nets {}
set pending $old_nets
while {[llength $pending]} {
    set net [$db_block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver eq "NULL"} {
        lappend freed_nets [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|TIE)} [$master getName]]} continue
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set live 1
        }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    lappend freed_nets [$net getName]
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, the new cells
# moving a little closer to their places on each pass, and is then legalized
# with every start cell locked.
set position {}
foreach inst $new_cells {
    dict set position [$inst getName] {0 0}
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $position [$other_inst getName]]} {
                    if {$pass == 0} continue
                    lassign [dict get $position [$other_inst getName]] x y
                } else {
                    set box [$other_inst getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
proc reroute_cells {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict keys $nets]
}

set rerouted [reroute_cells $new_cells]
foreach name $freed_nets {
    set net [$db_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
    }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# ----------------------------------------------------------------------------
# Repair of what the change breaks
# ----------------------------------------------------------------------------
# Only the new cells are free, so a repair can size or buffer them alone.
# The setup margin covers what the sign-off extraction reads worse, as in
# the top's own repair. Legalizing and routing the sized cells gives back
# part of the gain, so a round is repeated on the extracted wires while the
# margin is missed, three rounds at most.
set setup_margin 20
set hold_margin  5

for {set round 1} {1} {incr round} {
    extract_for_timing {*}$extract_options
    read_constraints constraints/$block.sdc
    report_changed_stage $eco_dir/routed_stage_$round.txt $changed_pins
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: round %d, worst setup %.1f ps, hold %.1f ps" $round $setup_worst $hold_worst]
    if {($setup_worst >= $setup_margin && $hold_worst >= $hold_margin) || $round > 3} break

    set before_repair {}
    foreach inst [$db_block getInsts] {
        dict set before_repair [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    repair_timing_to_margin -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
    detailed_placement
    set changed {}
    foreach inst [$db_block getInsts] {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before_repair [$inst getName]] || [dict get $before_repair [$inst getName]] ne $state} {
            lappend changed $inst
        }
    }
    lappend rerouted {*}[reroute_cells $changed]
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

# ----------------------------------------------------------------------------
# Fill and start cells back
# ----------------------------------------------------------------------------
set taken {}
foreach inst [$db_block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
foreach fill $fill_cells {
    lassign $fill name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        lappend fill_removed $name
        continue
    }
    set inst [odb::dbInst_create $db_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Change record
# ----------------------------------------------------------------------------
set channel [open $eco_dir/final/change.txt w]
puts $channel [format "%-20s %8d" cells_added [llength $new_cells]]
puts $channel [format "%-20s %8d" cells_removed [llength $removed_cells]]
puts $channel [format "%-20s %8d" fill_removed [llength $fill_removed]]
puts $channel [format "%-20s %8d" nets_rerouted [llength [lsort -unique $rerouted]]]
foreach name [lsort $removed_cells] {
    puts $channel "removed  $name"
}
foreach name [lsort $fill_removed] {
    puts $channel "fill     $name"
}
close $channel

# ----------------------------------------------------------------------------
# Database, DEF, netlist and reports
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database is written first.
write_db  $eco_dir/final/$block.odb
write_def $eco_dir/final/$block.def
write_verilog -remove_cells $fillers $eco_dir/final/$block.v

extract_for_timing {*}$extract_options
read_constraints constraints/$block.sdc
report_stage_timing $eco_dir/final
report_changed_stage $eco_dir/final/changed_stage.txt $changed_pins
check_stage_integrity $eco_dir/final
