# Extraction of a routed layout, run by the program that sign-off extracts
# with, on the layout's DEF and the same physical views.
#
# The layout tool's own extraction cuts a long straight wire into pieces of
# about 45 ohm, while sign-off's keeps it as one resistor with the wire's
# coupling at its far end. On the top's 92 um clock trunk wires that made
# a slice's clock pin 7 to 10 ps later in sign-off at the fast corner than
# in the flow (runs/top_clock.rst, "Extraction"). Timed on this file, the
# flow reads what sign-off reads.
#
# Environment: EXTRACT_LEFS (a Tcl list of LEF files, the technology first),
# EXTRACT_DEF, EXTRACT_CUTS (cut layer and ohms, pairs, from the flow's
# database, since the technology LEF has no via resistance), EXTRACT_RULES
# and EXTRACT_SPEF.
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_CUTS EXTRACT_RULES EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract_def.tcl needs $name"
    }
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACT_CUTS) {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
        error "no cut layer $layer in the technology"
    }
    $found setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_def: done"
