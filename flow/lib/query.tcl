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
