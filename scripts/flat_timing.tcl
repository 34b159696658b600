# ============================================================================
# flat_timing.tcl  Flat timing of the top with its four slices
# ============================================================================

set top_module   sab_top
set slice_module sab_slice

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Parasitics of one level
# ----------------------------------------------------------------------------
# Make runs this part alone for a level whose layout has no SPEF yet. A routed
# database is extracted, a placed one estimated as the flow estimates it.
if {[info exists ::env(CHECK_LEVEL_DB)]} {
    foreach library $::env(CHECK_LIBS_SS) {
        read_liberty $library
    }
    read_db $::env(CHECK_LEVEL_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }

    set spef $::env(CHECK_LEVEL_SPEF)
    if {$routed} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        set source "extracted from the routed layout"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement -spef_file $spef
        set source "estimated from placement"
    }
    set note [open $spef.source w]
    puts $note "$source ($::env(CHECK_LEVEL_DB))"
    close $note
    exit 0
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Figures and the verdict go to the log and to the check's own report.
set report [open $::env(CHECK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Scripts that source this file for the flat design alone set their own
# corners first.
if {![info exists corners]} {
    set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(CHECK_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
set levels [list \
    $slice_module $::env(CHECK_SLICE_NETLIST) $::env(CHECK_SLICE_SPEF) \
    $top_module   $::env(CHECK_TOP_NETLIST)   $::env(CHECK_TOP_SPEF)]

foreach {module netlist spef} $levels {
    foreach file [list $netlist $spef] {
        if {![file readable $file]} {
            say "FAIL: $module has no readable $file"
            exit 1
        }
    }
    read_verilog $netlist
}
link_design $top_module

set slice_instances [lsort [lmap cell [get_cells -filter "ref_name == $slice_module" *] { get_full_name $cell }]]
if {[llength $slice_instances] == 0} {
    say "FAIL: $top_module holds no $slice_module"
    exit 1
}

say [format "%-10s %-6s %s" level stage parasitics]
# Each corner reads the files for itself, because parasitics read once for
# both corners can leave fast-corner hold a few picoseconds off sign-off's.
foreach {module netlist spef} $levels {
    foreach corner $corners {
        if {$module eq $slice_module} {
            foreach instance $slice_instances {
                read_spef -corner $corner -path $instance $spef
            }
        } else {
            read_spef -corner $corner $spef
        }
    }
    if {[file readable $spef.source]} {
        set note [open $spef.source]
        set source [string trim [read $note]]
        close $note
    } else {
        set source "SPEF of the layout ($spef)"
    }
    say [format "%-10s %-6s %s" $module [file tail [file dirname $netlist]] $source]
}

# Each level's SPEF ends at the slice pins, so a net that crosses one keeps
# the wire of one level alone.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated} $annotation -> missing] ||
    ![regexp {Found (\d+) partially} $annotation -> partial]} {
    say "FAIL: parasitic annotation not read"
    exit 1
}
say "drivers without parasitics $missing, with part of their net $partial"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
} else {
    set mode func
}
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only its own SRAMs, so the slices' SRAMs get
# their doubled derate here. The count shows what it reached.
read_sdc $::env(CHECK_FLAT_SDC)
set flat_macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_256x*"]
say "slice SRAMs derated by 10%: [llength $flat_macros]"

if {[info exists flat_load_only]} {
    return
}

# Scan flops ignore SI while scan_en is held at 0, and the slice's functional
# views leave the scan inputs out for that reason. The flat run does the same
# in func, and times the links between slice chains in shift.
if {$mode eq "func"} {
    foreach instance $slice_instances {
        set scan_inputs [get_pins -quiet $instance/scan_in*]
        if {[llength $scan_inputs]} {
            set_false_path -through $scan_inputs
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set checks {setup SS max hold SS min}
if {"FF" in $corners} {
    lappend checks hold FF min
}
set report_dir $::env(CHECK_DIR)
file mkdir $report_dir

set top_endpoints [concat \
    [get_cells -filter "ref_name != $slice_module" *] [all_outputs]]

# Guard bands: the worst slack of each check at each corner must reach its
# band, setup at SS and hold at every corner (CHECK_BANDS, setup and hold in
# ps; 0 0 asks only for no negative slack).
if {![info exists ::env(CHECK_BANDS)] || [llength $::env(CHECK_BANDS)] != 2 ||
    ![string is double -strict [lindex $::env(CHECK_BANDS) 0]] ||
    ![string is double -strict [lindex $::env(CHECK_BANDS) 1]]} {
    say "FAIL: no setup and hold bands given (CHECK_BANDS)"
    exit 1
}
set bands [dict create setup [lindex $::env(CHECK_BANDS) 0] hold [lindex $::env(CHECK_BANDS) 1]]
say "bands: setup [dict get $bands setup] ps, hold [dict get $bands hold] ps"

set failures {}
set figures  {}
foreach {check corner side} $checks {
    report_checks -path_delay $side -scenes $corner -format full_clock_expanded \
        -group_path_count 10 -fields {slew capacitance} -digits 1 \
        > $report_dir/flat_${mode}_${check}_$corner.txt

    set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }

    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        lappend failures "no $check path timed at $corner"
        continue
    }
    dict set figures $check $corner [list $worst $tns [llength $failing] $endpoint]
    if {$worst < 0} {
        lappend failures [format "%s at %s misses by %.1f ps" $check $corner [expr {-$worst}]]
    } elseif {$worst < [dict get $bands $check]} {
        lappend failures [format "%s at %s keeps %.1f ps at %s under the %s ps band" \
            $check $corner $worst $endpoint [dict get $bands $check]]
    }

    # Worst path ending in each slice and in the top's own logic
    foreach instance [concat $slice_instances top] {
        if {$instance eq "top"} {
            set endpoints $top_endpoints
        } else {
            set endpoints [get_cells $instance/*]
        }
        set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -to $endpoints] {
            get_property $path slack
        }]
        if {[llength $slacks] == 0} {
            dict set figures $instance $check$corner "-"
        } else {
            dict set figures $instance $check$corner [format %.1f [tcl::mathfunc::min {*}$slacks]]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
say "flat timing, mode $mode (slack in ps)"
say [format "%-6s %-6s %9s %11s %8s  %s" check corner worst_ps tns_ps failing "worst endpoint"]
foreach {check corner side} $checks {
    if {![dict exists $figures $check $corner]} {
        say [format "%-6s %-6s %9s" $check $corner "no path"]
        continue
    }
    lassign [dict get $figures $check $corner] worst tns count endpoint
    say [format "%-6s %-6s %9.1f %11.1f %8d  %s" $check $corner $worst $tns $count $endpoint]
}

say ""
set header [format "%-10s" endpoints]
foreach {check corner side} $checks {
    append header [format " %10s" ${check}_$corner]
}
say $header
foreach instance [concat $slice_instances top] {
    set line [format "%-10s" $instance]
    foreach {check corner side} $checks {
        set value "-"
        if {[dict exists $figures $instance $check$corner]} {
            set value [dict get $figures $instance $check$corner]
        }
        append line [format " %10s" $value]
    }
    say $line
}

say ""
if {[llength $failures]} {
    say "FAIL: flat timing $mode: [join $failures {, }]"
    exit 1
}
say "PASS: flat timing $mode meets setup and hold at every corner within the bands"
exit 0
