# ============================================================================
# abstract.tcl  Block abstract with its pin edge in detail
# ============================================================================

set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
        source $hook
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(ABSTRACT_LEFS)]} {
    foreach lef $::env(ABSTRACT_LEFS) {
        read_lef $lef
    }
}
read_db $::env(ABSTRACT_DB)

# An abstract that blocks every used layer over the whole outline also
# covers the pins, so the wires of the level above short to it. The
# block's shapes are kept as drawn, unmerged, within a micron of its edge,
# and the rest is closed. Merged shapes would read as wide metal and ask for
# more spacing than the pins have.
write_block_abstract $::env(ABSTRACT_OUT)

# ----------------------------------------------------------------------------
# Pin wires into the pins
# ----------------------------------------------------------------------------
# The slice's own wire on a pin is written as an obstruction over the pin,
# which a rule check reads as foreign metal at the end of every top wire.
# Each obstruction that lies within a signal pin's track and overlaps the
# pin on its layer is moved into that pin's port.
set lef_file $::env(ABSTRACT_OUT)
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

set pin_rects {}
set section ""
set layer ""
set index 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        set section $name
        set use ""
    } elseif {[regexp {^\s+USE (\S+)} $line -> use]} {
    } elseif {[regexp {^  OBS} $line]} {
        set section OBS
    } elseif {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
    } elseif {$section ni {"" OBS} && $use eq "SIGNAL" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
        lappend pin_rects [list $section $layer $x1 $y1 $x2 $y2 $index]
    }
    incr index
}

set moved {}
set dropped {}
set section ""
set index 0
foreach line $lines {
    if {[regexp {^  OBS} $line]} {
        set section OBS
    } elseif {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
    } elseif {$section eq "OBS" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
        foreach pin $pin_rects {
            lassign $pin name pin_layer px1 py1 px2 py2 pin_index
            if {$pin_layer ne $layer} continue
            if {$x1 < $px1 - 1e-6 || $x2 > $px2 + 1e-6} continue
            if {$y1 >= $py2 || $y2 <= $py1} continue
            dict lappend moved $pin_index [format "        RECT  %s %s %s %s ;" $x1 $y1 $x2 $y2]
            lappend dropped $index
            break
        }
    }
    incr index
}

set channel [open $lef_file w]
set index 0
foreach line $lines {
    if {$index ni $dropped} {
        puts -nonewline $channel $line
        if {$index < [llength $lines] - 1} {
            puts $channel ""
        }
    }
    if {[dict exists $moved $index]} {
        foreach rect [dict get $moved $index] {
            puts $channel $rect
        }
    }
    incr index
}
close $channel
puts "abstract: [llength $dropped] pin wires moved into their pins"
