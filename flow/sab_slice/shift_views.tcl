# ============================================================================
# shift_views.tcl  Timing views of the routed slice in mode shift
# ============================================================================

set block    sab_slice
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set macros   {fakeram_256x128 fakeram_256x64}

set_thread_count $::env(THREADS)

if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

foreach library [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
    source $library
}

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------
read_kit_lefs $platform $macros
read_kit_liberty $platform $corner $macros
read_db $::env(SLICE_DB)

# The mode is set here and not taken from make, whose setting also keys the
# functional views that the top reads. The SDC copy has no driving cells.
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $view_dir/$block.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
write_timing_model -library_name ${block}_shift_$corner -cell_name $block $view_dir/${block}_shift_$corner.lib
