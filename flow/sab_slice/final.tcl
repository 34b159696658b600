# ============================================================================
# final.tcl  Slice fill, final checks, netlist, DEF and GDS
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/eco/$block.odb
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold flavor needs fillers of its own implant. Every row is
# filled, because the deck checks the implants across the gaps.
set fillers    {}
set filler_set {}
foreach flavor $vt_flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
    lappend filler_set FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set report_dir $build_dir/final
file mkdir $report_dir

check_placement -verbose
set wiring_faults [count_wiring_faults]
if {$wiring_faults} {
    error "final: $wiring_faults wiring faults"
}
check_stage_integrity $report_dir

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog -remove_cells $filler_set $report_dir/$block.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's cell layouts are merged in. The SRAMs have no layout and stay
# empty outlines.
set cell_layouts {}
foreach flavor $vt_flavors {
    lappend cell_layouts $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
write_layout_gds $platform/KLayout/asap7.lyt $cell_layouts {fakeram.*} $report_dir/$block.gds

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints constraints/$block.sdc
report_stage_timing $report_dir
report_insertion $report_dir/insertion.txt

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks route
}
