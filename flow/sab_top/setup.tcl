# ============================================================================
# setup.tcl  Top libraries, slice views and settings for every stage
# ============================================================================

set block     sab_top
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set view_dir  $build_dir/views

set_thread_count $::env(THREADS)

foreach library [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
    source $library
}
source [file join [file dirname [info script]] report.tcl]

# Router hooks named by the make include
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# Kit views and slice views at the slow corner
# ----------------------------------------------------------------------------
set vt_flavors {L R SL}
set vt_names   {LVT RVT SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $view_dir/sab_slice.lef

set liberty_dir $platform/lib/NLDM
foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram7_128x64.lib
if {![info exists slice_view]} {
    set slice_view sab_slice_SS.lib
}
read_liberty $view_dir/$slice_view

# ----------------------------------------------------------------------------
# Cells the flow adds
# ----------------------------------------------------------------------------
set tap_cell     TAPCELL_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_R

# Tiny drive strengths congest the pins, and scan or gate cells only enter
# by script.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7*
    DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7* DFFASRHQN*_ASAP7*
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M8 and M9 carry the supply straps alone.
set signal_layers M2-M7
set clock_layers  M4-M7
set pin_layers_h  {M4 M6}
set pin_layers_v  {M5 M7}

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Each stage sets the extraction rules' values once its database is read.
proc set_power_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
