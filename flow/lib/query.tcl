# ============================================================================
# query.tcl  Design object lookups shared by the stages
# ============================================================================

# ----------------------------------------------------------------------------
# Macros and ports
# ----------------------------------------------------------------------------
proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {first second} {
    string compare [$first getName] [$second getName]
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    return [$bterm getNet]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# {port buffer} of each signal port whose net reaches one buffer alone
proc find_port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        lappend found [list $bterm $buffer]
    }
    return $found
}

# Timing-driven placement and timing repair take out input buffers that they
# find slow and buffer the port net again near the logic, which leaves the
# pin wire outside the buffer, where the timing views can only lump it into
# the pin. Input buffers and their port nets are kept as they are. Output
# buffers stay free, so that repair can size them for the egress budget.
proc keep_port_buffers {} {
    set kept 0
    foreach entry [find_port_buffers] {
        lassign $entry bterm buffer
        if {[$bterm getIoType] ne "INPUT"} continue
        set_dont_touch [get_cells [$buffer getName]]
        set_dont_touch [get_nets [[$bterm getNet] getName]]
        incr kept
    }
    puts "ports: $kept input buffers kept in place"
}
