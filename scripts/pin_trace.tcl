# ============================================================================
# pin_trace.tcl  Worst flat setup path through one pin or port
# ============================================================================

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# A top-level port is traced as well as a pin of the hierarchy.
set pin    $::env(TRACE_PIN)
set object [get_ports -quiet $pin]
if {![llength $object]} {
    set object [get_pins $pin]
}
set report [open $::env(CHECK_REPORT) w]
set paths  [find_timing_paths -through $object -path_delay max -scenes SS -group_path_count 1]
if {![llength $paths]} {
    puts $report "FAIL: no setup path through $pin"
    close $report
    exit 1
}
close $report

report_checks -through $object -path_delay max -scenes SS -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT) a]
puts $report [format "PASS: flat setup at SS through %s, slack %.1f ps" $pin \
    [get_property [lindex $paths 0] slack]]
close $report
