# ============================================================================
# clock.tcl  Clock pin geometry and insertion report
# ============================================================================

# ----------------------------------------------------------------------------
# Pin geometry
# ----------------------------------------------------------------------------
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Insertion report
# ----------------------------------------------------------------------------
# Late rising arrival at each register and SRAM clock pin, counted from the
# clock port, so the port driver is left out as the slice budget asks.
proc report_insertion {file_name} {
    set port_arrival [get_property [get_ports core_clk] arrival_max_rise]
    set flop_arrivals {}
    set sram_arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set insertion [expr {$arrival - $port_arrival}]
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend sram_arrivals [list [get_full_name $pin] $insertion]
        } else {
            lappend flop_arrivals [list [get_full_name $pin] $insertion]
        }
    }

    set channel [open $file_name w]
    puts $channel [format "%-22s %12.1f" port_arrival_ps $port_arrival]
    foreach {group arrivals} [list flops $flop_arrivals srams $sram_arrivals] {
        set values [lsort -real [lmap entry $arrivals { lindex $entry 1 }]]
        if {![llength $values]} continue
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        puts $channel [format "%-22s %12d" ${group}_count [llength $values]]
        puts $channel [format "%-22s %12.1f" ${group}_min_ps [lindex $values 0]]
        puts $channel [format "%-22s %12.1f" ${group}_mean_ps [expr {$total / [llength $values]}]]
        puts $channel [format "%-22s %12.1f" ${group}_max_ps [lindex $values end]]
    }
    puts $channel ""
    foreach entry [lsort -real -index 1 $sram_arrivals] {
        puts $channel [format "%-50s %8.1f" {*}$entry]
    }
    puts $channel ""
    foreach entry [lrange [lsort -real -decreasing -index 1 $flop_arrivals] 0 9] {
        puts $channel [format "%-50s %8.1f" {*}$entry]
    }
    close $channel
    puts [read [set channel [open $file_name]]][close $channel]
}
