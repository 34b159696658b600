# ============================================================================
# sab_flat.sdc  Slice SRAM derates for the top with slice netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The slice's SRAM macros have a typical view only, so they get twice the
# derate, as in sab_slice.sdc. They exist only where the slices are read as
# netlists, and a derate given an empty list would reach every cell, so each
# is set only when its cells are there.
foreach flat_macro {fakeram_256x128 fakeram_256x64} {
    set flat_macro_cells [get_lib_cells -quiet */$flat_macro]
    if {[llength $flat_macro_cells] > 0} {
        set_timing_derate -early 0.90 -cell_delay $flat_macro_cells
        set_timing_derate -late  1.10 -cell_delay $flat_macro_cells
    }
}
