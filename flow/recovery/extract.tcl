# ============================================================================
# extract.tcl  Parasitics of a routed level by OpenROAD's extraction
# ============================================================================

# Run by openroad. Where a product's setting asks for it, the top's recovery
# holds its guard bands on these parasitics, those of sign-off's extraction
# engine, as well as on the router's own. On the speed grade's top the two
# read the long wires up to 8% apart in capacitance, either way: the router's
# extraction read 12 ps more setup slack than this one on the wires from the
# steering unit to the port registers, and 71 ps less on others once the
# recovery had timed on this one alone (runs/repairs_1_4.rst, section 10).
#
# Environment:
#   EXTRACT_LEFS  technology, cell and macro LEFs
#   EXTRACT_DEF   the routed level
#   EXTRACT_SPEF  the SPEF to write
#   PLATFORM_DIR  the kit's platform folder

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's RC values give the vias in kilohms for the estimates, and the
# extraction reads a cut layer's resistance in ohms, so each via line of
# setRC.tcl is read and set here in ohms.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set ohms [expr {$kilohms * 1000.0}]
        [$tech findLayer $name] setResistance $ohms
        puts [format "extract: %s %.1f ohms a cut" $name $ohms]
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
