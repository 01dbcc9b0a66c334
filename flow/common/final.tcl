source [file dirname [info script]]/setup.tcl
read_stage eco
set block [ord::get_db_block]
set reports [stage_dir final]
file mkdir $reports

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage final

# Nothing may be left unplaced or off a supply.
set unplaced 0
set unpowered 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
puts "final: $unplaced cells unplaced, $unpowered supply pins open"
if {[report_single_cut_vias final]} {
    error "supply vias with a single cut in the final layout"
}
if {$unplaced || $unpowered} {
    error "cells unplaced or supply pins open"
}

# A net may not take a cell's name: the netlist that sign-off reads would
# hold a wire and a cell of one name, which its reader refuses.
set cell_names [dict create]
foreach inst [$block getInsts] {
    dict set cell_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
    if {[dict exists $cell_names [$net getName]]} {
        lappend clashes [$net getName]
    }
}
puts "final: [llength $clashes] nets named as a cell[expr {[llength $clashes] ? " ([join [lrange $clashes 0 4] {, }])" : ""}]"
if {[llength $clashes]} {
    error "nets named as a cell in the final layout"
}
