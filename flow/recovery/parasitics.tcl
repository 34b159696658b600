# ============================================================================
# parasitics.tcl  Parasitics on which a stage times
# ============================================================================

# The router's extraction serves every corner. Where a SPEF of OpenROAD's
# extraction of the same layout is given (extract.tcl, the engine that
# sign-off extracts with), the corners slow_signoff and fast_signoff time on
# that file instead.
proc read_level_parasitics {spef extract_options} {
    extract_for_timing {*}$extract_options
    if {$spef ne ""} {
        foreach corner {slow_signoff fast_signoff} {
            read_spef -corner $corner $spef
        }
        puts "parasitics: $spef at slow_signoff and fast_signoff"
    }
}
