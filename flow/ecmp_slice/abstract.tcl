source [file dirname [info script]]/../common/setup.tcl

# Views are written from an SDC without the port driver, one corner per
# session, because a second corner in the session gives every view the
# slow clock-to-output.
set ::env(TIMING_VIEWS) 1
read_stage $::env(ABSTRACT_SOURCE)

set views [stage_dir abstract]
file mkdir $views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
