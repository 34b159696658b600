# ============================================================================
# kit.tcl  Kit views of one or more corners
# ============================================================================

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
proc read_kit_lefs {platform macros} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The SRAMs have one typical view, which every corner reads.
proc read_kit_liberty {platform corner macros {scene ""}} {
    set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    set liberty_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$scene_option \
                [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        read_liberty {*}$scene_option $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty {*}$scene_option $liberty_dir/$macro.lib
    }
}
