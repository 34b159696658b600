# ============================================================================
# final.tcl  Top fill, final checks, netlist and DEF
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/eco/$block.odb
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
source $platform/setRC.tcl
set_power_layer_rc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold flavor needs fillers of its own implant. Every row is
# filled, because the deck checks the implants across the gaps. Decap cells
# are left out, since their M1 can break spacing to the routed wires.
set fillers {}
foreach flavor $vt_flavors {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set report_dir $build_dir/final
file mkdir $report_dir

check_placement -verbose
check_stage_integrity $report_dir

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db  $report_dir/$block.odb
write_def $report_dir/$block.def
write_verilog -remove_cells $fillers $report_dir/$block.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints constraints/$block.sdc
report_stage_timing $report_dir
report_top_insertion $report_dir/insertion.txt [view_latency $view_dir/sab_slice_SS.latency]

if {[info commands layout_stage_checks] ne ""} {
    layout_stage_checks route
}
