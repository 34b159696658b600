# ============================================================================
# handoff.tcl  Top abstract, timing view and parasitics for integration
# ============================================================================

set block    sab_top
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set out_dir  $::env(HANDOFF_DIR)
set mode     $::env(VIEW_MODE)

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
# One corner and mode a session
# ----------------------------------------------------------------------------
# With several corners loaded every view would take the slow clock-to-output.
# The slices are read by their view of the same mode.
read_kit_lefs $platform {fakeram7_128x64}
read_lef $view_dir/sab_slice.lef
read_kit_liberty $platform $corner {fakeram7_128x64}
read_liberty $::env(SLICE_LIBERTY)
read_db $::env(TOP_DB)

# The SDC copy has no driving cells, which the model would count into every
# arc on top of the chip's own drivers.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_COPY)
set_propagated_clock [all_clocks]

# With scan_en held at 1 the model takes other checks at the scan flops' D
# pins, 4 to 20 ps longer than the layout's on the ingress inputs. The shift
# view is written with scan_en free, and the chip's shift mode holds it.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Functional views keep their names, and shift views carry the mode.
if {$mode eq "func"} {
    set view ${block}_$corner
} else {
    set view ${block}_${mode}_$corner
}
write_timing_model -library_name $view -cell_name $block $out_dir/$view.lib

if {$corner eq "SS" && $mode eq "func"} {
    write_spef $out_dir/$block.spef
}
