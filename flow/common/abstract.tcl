source [file dirname [info script]]/setup.tcl

# Views are written from an SDC without the port driver, one corner per
# session, because a second corner in the session gives every view the
# slow clock-to-output.
if {![info exists ::env(TIMING_VIEWS)]} {
    set ::env(TIMING_VIEWS) 1
}
set source $::env(ABSTRACT_SOURCE)
set ::clock_tree_built [expr {$source in {cts route eco final}}]
read_stage $source

# no port driver
# The session's constraints are written out and searched before anything
# is saved. A caller that sets TIMING_VIEWS=0 gets the driver and must stop
# here.
set scratch [file tempfile sdc_path .sdc]
close $scratch
write_sdc $sdc_path
set file [open $sdc_path]
set drivers [regexp -all -line {^set_driving_cell } [read $file]]
close $file
file delete $sdc_path
if {$drivers} {
    error "the $corner view would be written with $drivers port drivers"
}

set abstract_dir [stage_dir abstract]
file mkdir $abstract_dir
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}

# The constraints are read again once the wires are known, so that the
# port delays count from the tree's mean arrival with its wires.
if {$source in {route eco final}} {
    extract_routed $abstract_dir/${level}_$corner.spef
} else {
    estimate_parasitics -placement
}
read_timing_constraints

# mean register arrival
# The top aims each slice's clock pin so that this mean, counted from the
# pin, falls on the mean of its own registers.
set clock_file [open $abstract_dir/${level}_$corner.clock w]
foreach clock $clock_ports {
    puts $clock_file [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $clock_file

set model $abstract_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# The top's constraints once set a variable of the same name as the
# folder's, and the model went to the root folder.
if {![file exists $model] || [file size $model] == 0} {
    error "no timing model in $model"
}
