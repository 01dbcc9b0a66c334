set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
read_stage cts
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set reports [stage_dir route]
file mkdir $reports

# limits at a level with blocks
# There repair_design would buffer the long nets across the blocks again
# in chains of small cells, so it is let loose only on the nets that break
# a limit, with every other net held. Setup repair leaves the clock tree,
# which balances the blocks, as it stands.
proc repair_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set nets {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin]} {
            set pin [get_ports -quiet [lindex $line 0]]
        }
        if {[llength $pin]} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
        return
    }
    set held [get_nets [lmap net [get_nets *] {
        expr {[get_full_name $net] in $nets ? [continue] : [get_full_name $net]}
    }]]
    set_dont_touch $held
    repair_design
    unset_dont_touch $held
    puts "route: limits repaired on [llength $nets] nets"
}
set has_blocks [expr {[llength $blocks] > 0}]
set setup_options [expr {$has_blocks ? "-skip_last_gasp" : ""}]

# global route
# A route that still overflows stops the stage here. The congestion report
# shows where, and the cause is mended in the floorplan or placement.
global_route -congestion_report_file $reports/congestion.rpt {*}[tool_options global_route]

# repair on global routes
estimate_parasitics -global_routing
read_timing_constraints
estimate_parasitics -global_routing
set global_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set global_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: global routes, wns %.1f ps, hold %.1f ps" $global_wns $global_hold]
if {$global_wns < 0 || $global_hold < 0} {
    if {$has_blocks} {
        repair_violators
    } else {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    repair_timing -hold -hold_margin $hold_margin
    join_port_groups
    detailed_placement
    check_placement -verbose
    global_route -start_incremental
    global_route -end_incremental
}

# detailed route
# The router stops once its count of markers no longer falls, and a
# further call goes on from its wires, so it is called up to twice more.
proc router_markers {} {
    if {![file exists $::reports/drc.rpt]} {
        error "the router wrote no marker report"
    }
    set markers 0
    set file [open $::reports/drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    return $markers
}

proc route_details {} {
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $::reports/drc.rpt -droute_end_iter 64 -verbose 1 {*}[tool_options detailed_route]
        set markers [router_markers]
        puts "route: detailed route call $call left $markers markers"
        if {$markers == 0} {
            break
        }
    }
}

route_details

# repair on extracted wires
# The estimates on global routes miss long wires that the router bends
# round the macro row, so timing is repaired once more on the extracted
# routes, and the changed nets are routed again.
extract_routed $reports/$level.spef
set routed_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set routed_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: extracted routes, wns %.1f ps, hold %.1f ps" $routed_wns $routed_hold]
if {$routed_wns < 0 || $routed_hold < 0 || $has_blocks} {
    global_route -start_incremental
    repair_timing -setup {*}$setup_options
    repair_timing -hold -hold_margin $hold_margin
    if {$has_blocks} {
        repair_violators
    }
    join_port_groups
    detailed_placement
    global_route -end_incremental
    route_details
    extract_routed $reports/$level.spef
}
if {[info exists inner_strap_offsets]} {
    source [file dirname [info script]]/grid_cut.tcl
    finish_cut_straps
    remove_grazing_stacks {M3 M4}
}
save_stage route

# The router's own count of the markers it left. The stage keeps its
# database either way, for an ECO, and the route gate judges the count.
set markers [router_markers]
puts "route: $markers router markers"

# reports
read_timing_constraints
foreach corner_name $corners {
    report_checks -corner $corner_name -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_$corner_name.rpt
    report_checks -corner $corner_name -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_$corner_name.rpt
    report_clock_skew -corner $corner_name -digits 1 > $reports/skew_$corner_name.rpt
    report_clock_latency -corner $corner_name -digits 1 > $reports/latency_$corner_name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr wire_length [[$net getWire] getLength]
    }
}
set summary [open $reports/summary.rpt w]
puts $summary [format "global routes: wns %.1f ps, hold %.1f ps" $global_wns $global_hold]
puts $summary [format "extracted routes before repair: wns %.1f ps, hold %.1f ps" $routed_wns $routed_hold]
puts $summary [format "wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $summary "router markers $markers"
puts $summary [format "signal wire %.0f um" [expr {$wire_length / double([$block getDbUnitsPerMicron])}]]
close $summary
puts [exec cat $reports/summary.rpt]
