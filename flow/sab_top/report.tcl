# ============================================================================
# report.tcl  Top clock insertion by sink group
# ============================================================================

# Late rising arrival at each clock sink, counted from its clock port. The
# slices' registers lie behind their pins by the mean latency that the
# slice's views give.
proc report_top_insertion {file_name {slice_inside 0.0}} {
    set groups {core_flops {} ring_flops {} srams {} slice_pins {}}
    foreach clock {core_clk ring_clk} {
        set port_arrival($clock) [get_property [get_ports $clock] arrival_max_rise]
    }
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set cell   [get_property $pin instance]
        set master [get_property $cell ref_name]
        set clock  [get_full_name [lindex [get_property $pin clocks] 0]]
        set insertion [expr {$arrival - $port_arrival($clock)}]
        set entry [list [get_full_name $pin] $insertion]
        if {$master eq "sab_slice"} {
            dict lappend groups slice_pins $entry
        } elseif {[string match fakeram* $master]} {
            dict lappend groups srams $entry
        } elseif {$clock eq "ring_clk"} {
            dict lappend groups ring_flops $entry
        } else {
            dict lappend groups core_flops $entry
        }
    }

    set channel [open $file_name w]
    puts $channel [format "%-12s %6s %9s %9s %9s" group sinks min_ps mean_ps max_ps]
    dict for {group entries} $groups {
        if {![llength $entries]} continue
        set values [lsort -real [lmap entry $entries { lindex $entry 1 }]]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        puts $channel [format "%-12s %6d %9.1f %9.1f %9.1f" $group [llength $values] \
            [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
    }
    if {$slice_inside > 0} {
        set values [lmap entry [dict get $groups slice_pins] { expr {[lindex $entry 1] + $slice_inside} }]
        set values [lsort -real $values]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        puts $channel [format "%-12s %6d %9.1f %9.1f %9.1f" slice_regs [llength $values] \
            [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
    }
    puts $channel ""
    foreach group {slice_pins srams} {
        foreach entry [lsort -real -index 1 [dict get $groups $group]] {
            puts $channel [format "%-50s %8.1f" {*}$entry]
        }
    }
    puts $channel ""
    foreach entry [lrange [lsort -real -decreasing -index 1 [dict get $groups core_flops]] 0 9] {
        puts $channel [format "%-50s %8.1f" {*}$entry]
    }
    close $channel
    puts [read [set channel [open $file_name]]][close $channel]
}

# Mean register latency behind a block's clock pin, from its views
proc view_latency {latency_file} {
    set channel [open $latency_file]
    set latency [string trim [read $channel]]
    close $channel
    return $latency
}
