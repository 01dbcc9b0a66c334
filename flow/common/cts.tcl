set corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_stage place
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set reports [stage_dir cts]
file mkdir $reports

# macro clock pins
# The tree builder would give the macros a tree of their own, balanced
# against nothing, so their clock pins leave the clock net here and join
# the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    set pins {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] in $macro_clock_pins && [$pin getNet] ne "NULL"} {
            lappend pins $pin
            $pin disconnect
        }
    }
    if {[llength $pins]} {
        lappend macro_clocks $inst $pins
    }
}
puts "cts: [dict size $macro_clocks] macros taken off the clock nets"

# clock tree
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[tool_options clock_tree_synthesis]

# Leaf nets are those that a tree buffer drives, with no clock gate
# between them and the clock port, and that reach registers.
proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc leaf_nets {block} {
    set leaves {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $::clock_ports && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal]} {
                continue
            }
            if {[is_register $inst]} {
                incr registers
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL"} {
            lappend leaves [list $net [$driver getInst]]
        }
    }
    return $leaves
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer of a macro draws the current of its 50 fF every cycle. Put
# next to a supply strap, it drops little on the thin rails.
proc nearest_strap {block x} {
    set best ""
    foreach swire [[$block findNet VDD] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $::strap_layer} {
                continue
            }
            set strap [expr {([$shape xMin] + [$shape xMax]) / 2}]
            if {$best eq "" || abs($strap - $x) < abs($best - $x)} {
                set best $strap
            }
        }
    }
    return $best
}

# macros onto the register tree
# A macro clock pin loads as much as fifty flops, so each macro gets a
# buffer of its own, driven from the net above the nearest leaf buffer,
# which gives it about the latency of the registers.
set leaves [leaf_nets $block]
if {![llength $leaves]} {
    error "no leaf net of the register tree found"
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
dict for {inst pins} $macro_clocks {
    lassign [centre [[lindex $pins 0] getBBox]] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [centre [$driver getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    lassign [centre [$best getBBox]] leaf_x leaf_y
    set buffer_x [expr {($leaf_x + $x) / 2}]
    set strap_x [nearest_strap $block $buffer_x]
    if {$strap_x ne ""} {
        set buffer_x $strap_x
    }
    $buffer setLocation $buffer_x [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s from %s, its leaf buffer %.1f um away" [$inst getName] [$buffer getName] \
        [$parent getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
detailed_placement

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again over the built tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_timing_constraints
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/latency_before_repair.rpt

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage cts

# scan enable tree
# Every net on the way from scan_en to the scan flops must stay under the
# fan-out limit, which a buffer tree gives and a single port buffer does
# not.
set widest 0
set buffers 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        incr loads
        set inst [$pin getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan: scan_en tree of $buffers buffers, at most $widest loads on a net"
if {$widest > $scan_enable_fanout} {
    error "scan_en drives $widest loads on one net, over $scan_enable_fanout"
}

# reports at both corners
foreach corner_name $corners {
    report_checks -corner $corner_name -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_$corner_name.rpt
    report_checks -corner $corner_name -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_$corner_name.rpt
    report_clock_skew -corner $corner_name -digits 1 > $reports/skew_$corner_name.rpt
    report_clock_latency -corner $corner_name -digits 1 > $reports/latency_$corner_name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary [format "cells %d, %.0f um2" $cells $area]
close $summary
puts [exec cat $reports/summary.rpt]
