# ============================================================================
# report.tcl  Stage timing summary and integrity checks
# ============================================================================

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------
proc report_stage_timing {report_dir} {
    file mkdir $report_dir
    set db_block [ord::get_db_block]
    set dbu [$db_block getDbUnitsPerMicron]

    set core [$db_block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set cell_area 0.0
    set cells 0
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {![$master isBlock]} {
            incr cells
        }
    }

    set setup_wns [sta::worst_slack_cmd max]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_wns  [sta::worst_slack_cmd min]
    set summary [open $report_dir/summary.txt w]
    puts $summary [format "%-22s %12s" cells $cells]
    puts $summary [format "%-22s %12.1f" core_area_um2 $core_area]
    puts $summary [format "%-22s %12.1f" instance_area_um2 $cell_area]
    puts $summary [format "%-22s %12.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
    puts $summary [format "%-22s %12.1f" setup_wns_ps [sta::time_sta_ui $setup_wns]]
    puts $summary [format "%-22s %12.1f" setup_tns_ps [sta::time_sta_ui $setup_tns]]
    puts $summary [format "%-22s %12.1f" hold_wns_ps [sta::time_sta_ui $hold_wns]]
    close $summary
    puts [read [set channel [open $report_dir/summary.txt]]][close $channel]

    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
}

# ----------------------------------------------------------------------------
# Integrity checks
# ----------------------------------------------------------------------------
# Unconstrained endpoints, illegal macros and floating supplies stop the flow.
proc check_stage_integrity {report_dir} {
    set faults {}
    set db_block [ord::get_db_block]

    with_output_to_variable text { check_setup -verbose }
    set setup_text [string trim $text]
    if {$setup_text ne ""} {
        lappend faults "check_setup:\n$setup_text"
    }

    set die [$db_block getDieArea]
    set macros {}
    foreach inst [$db_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "macro [$inst getName] is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "macro [$inst getName] leaves the die"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    set floating 0
    foreach inst [$db_block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating} {
        lappend faults "$floating supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "grid of $net: $message"
        }
    }

    set channel [open $report_dir/integrity.txt w]
    if {[llength $faults]} {
        puts $channel [join $faults \n]
        close $channel
        error "integrity: [llength $faults] faults, see $report_dir/integrity.txt"
    }
    puts $channel "clean"
    close $channel
}
