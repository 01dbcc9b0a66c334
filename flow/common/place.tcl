source [file dirname [info script]]/setup.tcl
read_stage stitch
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ports
# A buffer at each port keeps the wires of the other level off the cells
# inside, so that the timing views hold for the load that the top puts on
# them.
buffer_ports -buffer_cell $port_buffer

# limits
# repair_design also builds the buffer tree of scan_en, which reaches
# every flop once the chains are stitched.
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# setup with ideal clocks
# Hold waits for the clock tree, since ideal clocks leave nothing to fix.
estimate_parasitics -placement
set before [expr {[sta::worst_slack_cmd max] * 1e12}]
set before_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# scan enable tree
# Where the settings ask, setup repair leaves the nets of the scan_en tree
# alone: their paths have nanoseconds to spare, and at the top the repair
# had grown the tree 3.6 times in cells and wire for nothing.
set held_nets {}
if {[info exists hold_scan_enable_tree] && $hold_scan_enable_tree} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend held_nets [$net getName]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set_dont_touch [get_nets $held_nets]
    puts "place: [llength $held_nets] nets of the scan_en tree held during setup repair"
}
repair_timing -setup
if {[llength $held_nets]} {
    unset_dont_touch [get_nets $held_nets]
}

# Repair can take out a buffer that stood at an input before the ports
# were buffered, which leaves the input on logic. Such inputs get their
# buffer here. Outputs keep theirs, and would get a second one.
buffer_ports -inputs -buffer_cell $port_buffer
puts "place: [join_port_groups] port buffers joined their registers' fences"
detailed_placement
check_placement -verbose
save_stage place

# reports at the slow corner
set reports [stage_dir place]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns %.1f ps, %.1f ps before repair" [expr {[sta::worst_slack_cmd max] * 1e12}] $before]
puts $summary [format "tns %.1f ps, %.1f ps before repair" [expr {[sta::total_negative_slack_cmd max] * 1e12}] $before_tns]
puts $summary [format "hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# cells by threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr cells
}
puts $summary [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours SL] / $cells}]]

# utilization by region
# Cell area counts where a cell's centre lies, and row area where the rows
# lie, both cut at the region's boxes.
source [stage_dir floorplan]/regions.tcl
foreach {region x0 y0 x1 y1} $region_boxes {
    dict set region_rows $region 0.0
    dict set region_cells $region 0.0
}
foreach {region x0 y0 x1 y1} $region_boxes {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] lx ly hx hy
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min($hx, [$box xMax]) - max($lx, [$box xMin])}]
        set dy [expr {min($hy, [$box yMax]) - max($ly, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            dict set region_rows $region [expr {[dict get $region_rows $region] + double($dx) * $dy}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $lx && $x < $hx && $y >= $ly && $y < $hy} {
            dict set region_cells $region [expr {[dict get $region_cells $region] + double([$box getDX]) * [$box getDY]}]
        }
    }
}
dict for {region rows} $region_rows {
    set area [dict get $region_cells $region]
    puts $summary [format "region %s: cells %.0f um2, rows %.0f um2, utilization %.1f%%" \
        $region [expr {$area / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] [expr {100 * $area / $rows}]]
}
close $summary
puts [exec cat $reports/summary.rpt]
