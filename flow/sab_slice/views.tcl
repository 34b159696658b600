# ============================================================================
# views.tcl  Abstract and timing views of the routed slice
# ============================================================================

set block     sab_slice
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set corner    $::env(VIEW_CORNER)
set view_dir  $build_dir/views
set macros    {fakeram_256x128 fakeram_256x64}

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
# With several corners loaded every view would take the slow clock-to-output
# and hide hold misses at the top.
read_kit_lefs $platform $macros
read_kit_liberty $platform $corner $macros
read_db $build_dir/final/$block.odb

# The SDC copy has no driving cells, which the model would count into every
# arc on top of the top's own port buffers.
set ::clock_tree_built 1
read_sdc $view_dir/$block.sdc
set_propagated_clock [all_clocks]

# Functional views leave out the scan inputs. Inside the slice scan_en at 0
# blocks their paths, but the model would keep the arcs, and the top would
# time the links between slice chains at the core period.
if {$::env(SIGNOFF_MODE) eq "func"} {
    set_false_path -from [get_ports scan_in*]
}

source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${block}_$corner -cell_name $block $view_dir/${block}_$corner.lib

# The model's clock tree path gives the latest register. Port budgets count
# from the mean, so the top balances its own flops to this figure.
set channel [open $view_dir/${block}_$corner.latency w]
puts $channel [format %.1f [mean_clock_arrival core_clk]]
close $channel

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
    write_spef $view_dir/$block.spef
}
