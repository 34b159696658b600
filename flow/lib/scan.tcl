# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by odb
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------------
# Plain DFFHQNxN becomes SDFHxN of the same flavor, with its scan enable on
# the enable port. Inferred clock gates get the test port on their test
# enable, which synthesis ties low.
proc swap_scan_flops {enable_port test_port} {
    set db       [ord::get_db]
    set db_block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set test_net   [port_net $test_port]

    set swapped 0
    set gates   0
    foreach inst [$db_block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
            set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
            if {$scan_master eq "NULL"} {
                error "no scan twin for $master_name"
            }
            set name [$inst getName]
            set nets {}
            foreach pin {D CLK QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            set location [$inst getLocation]
            set status   [$inst getPlacementStatus]
            odb::dbInst_destroy $inst

            set scan_flop [odb::dbInst_create $db_block $scan_master $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$scan_flop findITerm $pin] connect $net
                }
            }
            [$scan_flop findITerm SE] connect $enable_net
            if {$status ne "NONE"} {
                $scan_flop setLocation {*}$location
                $scan_flop setPlacementStatus $status
            }
            incr swapped
        } elseif {[regexp {^ICGx} $master_name]} {
            set test_pin [$inst findITerm SE]
            set net [$test_pin getNet]
            if {$net eq "NULL" || [net_is_tied_low $net]} {
                $test_pin disconnect
                $test_pin connect $test_net
                incr gates
            }
        }
    }
    puts "scan: $swapped flops swapped, $gates clock gates opened by $test_port"
}

proc net_is_tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
# Flops are cut into equal columns from west to east, one chain a column. Each
# chain climbs the west half of its column and comes down the east half, so it
# starts and ends near the south pins. A lockup latch on the chain's last
# clock ends every chain ahead of its scan output.
proc stitch_scan_chains {scan_in scan_out chains latch_master} {
    set db       [ord::get_db]
    set db_block [ord::get_db_block]

    set flops {}
    foreach inst [$db_block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first  [expr {$chain * $total / $chains}]
        set last   [expr {($chain + 1) * $total / $chains - 1}]
        set column [lrange $flops $first $last]
        set half   [expr {[llength $column] / 2}]
        set up     [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set down   [lsort -integer -decreasing -index 2 [lrange $column $half end]]
        set order  [lmap entry [concat $up $down] { lindex $entry 0 }]
        set order  [move_first_stages_back $order]

        set previous_net [port_net "$scan_in\[$chain\]"]
        foreach flop $order {
            [$flop findITerm SI] connect $previous_net
            set previous_net [output_net $flop QN]
        }

        set tail  [lindex $order end]
        set latch [odb::dbInst_create $db_block [$db findMaster $latch_master] scan_lockup_$chain]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
        $latch setLocation {*}[$tail getLocation]
        $latch setPlacementStatus PLACED
        drive_port "$scan_out\[$chain\]" [output_net $latch Q]
        puts "scan: chain $chain holds [llength $order] flops"
    }
}

# A chain never ends on the first stage of a synchronizer, whose output is
# not settled within the cycle.
proc move_first_stages_back {order} {
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [string match *stage1* [[lindex $order $index] getName]]} {
        incr index -1
    }
    set tail [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $tail]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The port keeps the buffer that synthesis put in front of it, fed now by the
# chain instead of a tie cell.
proc drive_port {port net} {
    set port_net [port_net $port]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            $input disconnect
            $input connect $net
            return
        }
        $iterm disconnect
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $port_net
        }
    }
    odb::dbNet_destroy $net
}
