# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Run settings from make
# ----------------------------------------------------------------------------
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set sdc_file  $::env(SYNTH_SDC)
set threads   $::env(SYNTH_THREADS)
set rtl_files $::env(SYNTH_RTL)
set libraries $::env(SYNTH_LIBS)
set macro_libraries $::env(SYNTH_MACRO_LIBS)
set black_boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    set black_boxes $::env(SYNTH_BLACKBOX)
}
set ungated {}
if {[info exists ::env(SYNTH_UNGATED)]} {
    set ungated $::env(SYNTH_UNGATED)
}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, so that picoseconds and femtofarads are the units.
foreach library [concat $libraries $macro_libraries] {
    read_liberty $library
}

# Plain flops must keep a scan twin (DFFHQN to SDFH), so DFFHQx4 and the
# low-active flops stay out. Scan flops and latches come in later by script.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7*
    SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
    ICGx*DC_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach module $black_boxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$rtl_files

set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
# Only wide registers get a gate, which keeps the tree shallow. Registers
# held by a late port keep their multiplexer, because a gate's enable is due
# at the gate's earlier clock.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 32
if {[llength $ungated]} {
    set_clock_gating -except $ungated
}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_netlist $out_dir/$top.v
