# ============================================================================
# egress_trace.tcl  One egress port in flat timing, path in full
# ============================================================================

# The flat run of both levels, loaded with the constraints and parasitics of
# the flat timing check
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set port   $::env(TRACE_PORT)
set report [open $::env(CHECK_REPORT) w]

set paths [find_timing_paths -to [get_ports $port] -path_delay max -scenes SS -group_path_count 1]
if {![llength $paths]} {
    puts $report "FAIL: no setup path to $port"
    close $report
    exit 1
}
close $report

report_checks -to [get_ports $port] -path_delay max -scenes SS -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 >> $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT) a]
puts $report [format "PASS: flat setup at SS to %s, slack %.1f ps" $port \
    [get_property [lindex $paths 0] slack]]
close $report
