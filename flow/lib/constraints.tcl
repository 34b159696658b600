# ============================================================================
# constraints.tcl  Constraints read behind extracted wires
# ============================================================================

# Port delays take the flop nearest the mean clock arrival as their
# reference, and it is picked as the constraints are read. Behind a built
# tree they are read again once the wires are extracted, as sign-off reads
# them, or the reference can lie tens of picoseconds off the mean.
proc read_constraints {sdc_file} {
    if {[llength [all_clocks]]} {
        delete_clock [all_clocks]
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
