# ============================================================================
# handoff.tcl  Top abstract, timing view and parasitics for integration
# ============================================================================

set block    sab_top
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set out_dir  $::env(HANDOFF_DIR)

set_thread_count $::env(THREADS)

foreach library [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
    source $library
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------
# With several corners loaded every view would take the slow clock-to-output.
read_kit_lefs $platform {fakeram7_128x64}
read_lef $view_dir/sab_slice.lef
read_kit_liberty $platform $corner {fakeram7_128x64}
read_liberty $view_dir/sab_slice_$corner.lib
read_db $::env(TOP_DB)

# The SDC copy has no driving cells, which the model would count into every
# arc on top of the chip's own drivers.
set ::clock_tree_built 1
read_sdc $::env(SDC_COPY)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/${block}_$corner.lib

if {$corner eq "SS"} {
    write_spef $out_dir/$block.spef
}
