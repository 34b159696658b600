# ============================================================================
# views.tcl  Abstract and timing views of the slice
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

set_thread_count $::env(THREADS)

if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# A session holds a single corner, because with several loaded every view
# takes the slow clock-to-output and hides hold misses at the top.
set liberty_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $liberty_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Slice database
# ----------------------------------------------------------------------------
read_db $::env(SLICE_DB)

# Behind the slice's own tree the views carry its insertion, which the top's
# tree balances against.
if {$::env(VIEW_STAGE) eq "clock"} {
    set ::clock_tree_built 1
}
read_sdc $view_dir/sab_slice.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Functional views leave out the scan inputs. Inside the slice scan_en at 0
# blocks their paths, but the model would keep the arcs, and the top would
# time the links between slice chains at the core period.
if {$::env(SIGNOFF_MODE) eq "func"} {
    set_false_path -from [get_ports scan_in*]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name sab_slice_$corner -cell_name sab_slice $view_dir/sab_slice_$corner.lib

# Mean register latency, 0 before the slice's tree
set channel [open $view_dir/sab_slice_$corner.latency w]
puts $channel [format %.1f [mean_clock_arrival core_clk]]
close $channel

# A fully blocked abstract would cover the pins, so the pin edge stays drawn
# as it is, unmerged.
if {$corner eq "SS"} {
    write_block_abstract $view_dir/sab_slice.lef
}
