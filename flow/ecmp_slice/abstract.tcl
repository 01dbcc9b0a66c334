source [file dirname [info script]]/../common/setup.tcl

# Views are written from an SDC without the port driver, one corner per
# session, because a second corner in the session gives every view the
# slow clock-to-output.
set ::env(TIMING_VIEWS) 1
set source $::env(ABSTRACT_SOURCE)
set ::clock_tree_built [expr {$source in {cts route final}}]
read_stage $source

set views [stage_dir abstract]
file mkdir $views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# The constraints are read again once the wires are known, so that the
# port delays count from the tree's mean arrival with its wires.
if {$source in {route final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${level}_$corner.spef
    read_spef $views/${level}_$corner.spef
} else {
    estimate_parasitics -placement
}
read_timing_constraints
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
