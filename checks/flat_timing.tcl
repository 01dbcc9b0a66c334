set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(SIGNOFF_MODE)
set in_dir $::env(IN_DIR)
set out_dir $::env(OUT_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}

foreach level {ecmp_slice ecmp_top} {
    if {![file readable $in_dir/$level.v]} {
        error "missing netlist $in_dir/$level.v"
    }
    if {![file readable $in_dir/$level.spef]} {
        error "missing SPEF $in_dir/$level.spef"
    }
}

# libraries by corner
# The macros have a typical view alone, which serves both corners. The SDC
# derates them by 10% for that.
define_corners slow fast
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner {slow fast} tag {SS FF} {
    foreach vt {RVT LVT SLVT} {
        dict for {family release} $families {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release
        }
    }
    foreach macro {fakeram7_256x32 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# flat netlist
read_verilog $in_dir/ecmp_slice.v
read_verilog $in_dir/ecmp_top.v
link_design -hier -no_black_boxes ecmp_top

# parasitics
file mkdir $out_dir
read_spef $in_dir/ecmp_top.spef
foreach slice $slices {
    read_spef -path $slice $in_dir/ecmp_slice.spef
}

# constraints
# Placed netlists have no clock tree yet, so their clocks stay ideal.
set estimated [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimated"}]
set ::clock_tree_built [expr {!$estimated}]
read_sdc constraints/ecmp_top.sdc
if {!$estimated} {
    set_propagated_clock [all_clocks]
}

# A tighter slew limit lets the bad case show that a limit miss fails.
if {[info exists ::env(FLAT_MAX_TRANSITION)]} {
    set_max_transition $::env(FLAT_MAX_TRANSITION) [current_design]
}

# unannotated nets
# A SPEF whose names do not match the netlist leaves nets without wires and
# gives slack that is too good, so a net that drives a load must be
# annotated. Outputs that drive nothing and tie cells are passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
    } else {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
set report [open $out_dir/${mode}_unannotated.rpt w]
puts $report [join $unannotated \n]
close $report
puts "[llength $unannotated] driven nets without parasitics"
if {!$estimated && [llength $unannotated]} {
    error "[llength $unannotated] driven nets without parasitics, see $out_dir/${mode}_unannotated.rpt"
}

# reports
set summary [open $out_dir/$mode.txt w]
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set wns [sta::worst_slack -$side -corner $corner]
        set tns [sta::total_negative_slack -$side -corner $corner]
        puts $summary [format "mode %s corner %s %s wns %.1f ps tns %.1f ps" $mode $corner $check $wns $tns]
        report_checks -path_delay $side -corner $corner -group_path_count 5 -digits 1 \
            > $out_dir/${mode}_${corner}_$check.rpt
    }
}

# slew and capacitance limits
# Each corner's violators are counted from its own report. The count over
# all corners must agree with them, so that a report that cannot be read
# fails the check instead of passing it.
set corner_counts {}
foreach corner {slow fast} {
    set report $out_dir/${mode}_${corner}_limits.rpt
    foreach {limit option} {slew -max_slew capacitance -max_capacitance} {
        report_check_types $option -violators -corner $corner -digits 1 > $report.$limit
        set file [open $report.$limit]
        set violators [regexp -all -line {\(VIOLATED\)} [read $file]]
        close $file
        dict set corner_counts $corner $limit $violators
        puts $summary [format "mode %s corner %s %s violators %d" $mode $corner $limit $violators]
    }
    exec cat $report.slew $report.capacitance > $report
    file delete $report.slew $report.capacitance
}
foreach {limit total} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    set counted [expr {[dict get $corner_counts slow $limit] + [dict get $corner_counts fast $limit]}]
    if {($total > 0) != ($counted > 0)} {
        error "$total $limit violators over all corners, but $counted in the corners' reports"
    }
}

# macro input slews
# The timer holds no macro pin to a slew limit, because the macros'
# libraries give only a default_max_transition, so their inputs are held
# to it here. The property gives the worse of the two corners.
set macro_report [open $out_dir/${mode}_macro_slew.rpt w]
set macro_violators 0
set worst_slew 0.0
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    set file [open $platform/lib/NLDM/$macro.lib]
    set text [read $file]
    close $file
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]
        || ![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
        error "no default_max_transition or time unit in $macro.lib"
    }
    set limit [expr {$unit eq "ns" ? $limit * 1000.0 : $limit}]
    set cells [get_cells -hierarchical -filter "ref_name == $macro"]
    if {![llength $cells]} {
        error "no instance of $macro"
    }
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]"
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$slew > $limit} {
            incr macro_violators
            puts $macro_report [format "%s %.1f ps, limit %.1f ps" [get_full_name $pin] $slew $limit]
        }
    }
}
close $macro_report
puts $summary [format "mode %s corner any macro_slew violators %d worst %.1f ps" $mode $macro_violators $worst_slew]
close $summary
puts [exec cat $out_dir/$mode.txt]
