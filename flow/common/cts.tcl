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

# limits at a level with blocks
# There repair_design buffers the long nets across the blocks again, in
# chains of small cells that miss setup by 800 ps, and makes the tree
# later by over 100 ps. It is let loose only on the nets that break a
# limit, with every other net held.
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
    puts "cts: limits repaired on [llength $nets] nets"
}

set has_blocks [expr {[llength $blocks] > 0}]
if {$has_blocks} {
    estimate_parasitics -placement
    repair_violators
    detailed_placement
}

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

# blocks onto the registers' time
# The tree builder leaves each slice's clock pin off the top's registers
# by up to 120 ps once the slice's own insertion delay is counted. A chain
# of clock buffers at each early block's clock pin brings its registers to
# the mean arrival of the top's registers at the slow corner. The block's
# views give the mean arrival of its registers from an ideal clock pin,
# and the view's clock tree paths add what the clock slew at the pin
# costs.
proc block_insertion {master clock} {
    set file [open build/$master/abstract/${master}_slow.clock]
    set mean ""
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq $clock} {
            set mean [lindex $line 1]
        }
    }
    close $file
    if {$mean eq ""} {
        error "no mean register arrival of $clock in the slow view of $master"
    }
    set file [open build/$master/abstract/${master}_slow.lib]
    set text [read $file]
    close $file
    set slew_cost 0.0
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> template values]} {
            error "no $type in the slow view of $master"
        }
        set slew_cost [expr {$slew_cost + ([clock_tree_path $text $template $values $::block_clock_slew] \
            - [clock_tree_path $text $template $values 0.0]) / 2}]
    }
    return [expr {$mean + $slew_cost}]
}

# a clock tree path of a view at a clock slew, between the points of its
# table
proc clock_tree_path {text template values slew} {
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]*)"\)} $text -> slews]} {
        error "no template $template in a view"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set slew_low [lindex $slews [expr {$index - 1}]]
    set slew_high [lindex $slews $index]
    set value_low [lindex $values [expr {$index - 1}]]
    set value_high [lindex $values $index]
    return [expr {$value_low + ($value_high - $value_low) * ($slew - $slew_low) / ($slew_high - $slew_low)}]
}

# arrival at a pin at the slow corner, midway between early and late as
# the registers' mean is taken
proc slow_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set block_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $blocks} {
        foreach clock $clock_ports {
            set pin [$inst findITerm $clock]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                lappend block_pins [$inst getName]/$clock $master $clock
            }
        }
    }
}
# repeaters on the straight way from a point to a load pin, one for each
# span of wire; the last one stands nearest the point
proc repeat_along {pins from_x from_y to_x to_y cell name} {
    global dbu clock_feed_span
    set span [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set count [expr {max(0, int(ceil($span / $clock_feed_span)) - 1)}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set share [expr {$index / double($count + 1)}]
        set x [expr {($from_x + ($to_x - $from_x) * $share) / double($dbu)}]
        set y [expr {($from_y + ($to_y - $from_y) * $share) / double($dbu)}]
        set repeater [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name $name]
        set pins [list [get_pins [get_full_name $repeater]/A]]
    }
    return $count
}

# A net left without loads, and the buffers that drove only it, go.
proc remove_unloaded {net} {
    global block
    while {$net ne "NULL"} {
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return
        }
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# A block whose clock pin the tree reaches too late is hung from the
# clock port's own net instead, by a buffer at its pin and repeaters on
# the way there, and is then delayed to its time like the others.
# The port drives one strong buffer, so that the repeaters hung on it do
# not slow the whole tree.
proc clock_spine {clock} {
    global block clock_root_buffer
    if {[info exists ::spines($clock)]} {
        return $::spines($clock)
    }
    set bterm [$block findBTerm $clock]
    set location [centre [[lindex [$bterm getBPins] 0] getBBox]]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [[$bterm getNet] getName]] \
        -location [lmap value $location {expr {$value / double($::dbu)}}] -buffer_name ${clock}_spine -net_name ${clock}_spine]
    set ::spines($clock) [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    return $::spines($clock)
}

proc tap_earlier {pin_name clock target} {
    global block block_clock_buffer clock_feed_buffer
    lassign [split $pin_name /] inst_name pin_term
    set iterm [[$block findInst $inst_name] findITerm $pin_term]
    set tap [clock_spine $clock]
    set old [$iterm getNet]
    if {$tap eq $old} {
        return 0
    }
    $iterm disconnect
    remove_unloaded $old
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL"} {
        set from [centre [[lindex [[lindex [$tap getBTerms] 0] getBPins] 0] getBBox]]
    } else {
        set from [centre [[$driver getInst] getBBox]]
    }
    set to [centre [$iterm getBBox]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $block_clock_buffer] ${inst_name}_clock_tap]
    set net [odb::dbNet_create $block ${inst_name}_clock_tap]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}$to
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set repeaters [repeat_along [list [get_pins [$buffer getName]/A]] {*}$from {*}$to $clock_feed_buffer ${inst_name}_clock_feed]
    puts "cts: $pin_name hung from [$tap getName] with $repeaters repeaters"
    return 1
}

proc align_blocks {block_pins} {
    global block block_clock_buffer block_clock_trim_buffers dbu
    set moved 0
    foreach {pin_name master clock} $block_pins {
        set target [expr {[mean_clock_arrival $clock slow] - [block_insertion $master $clock]}]
        if {[slow_arrival [get_pins $pin_name] $clock] > $target + 10.0} {
            incr moved [tap_earlier $pin_name $clock $target]
        }
    }
    if {$moved} {
        detailed_placement
        estimate_parasitics -placement
    }
    foreach {pin_name master clock} $block_pins {
        set insertion [block_insertion $master $clock]
        set target [expr {[mean_clock_arrival $clock slow] - $insertion}]
        set pin [get_pins $pin_name]
        set arrival [slow_arrival $pin $clock]
        set first $arrival
        set added 0
        set step ""
        while {$target - $arrival > ($step eq "" ? 10.0 : $step / 2)} {
            set location [centre [[[$block findInst [file dirname $pin_name]] findITerm $clock] getBBox]]
            set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
            set last [insert_buffer -buffer_cell $block_clock_buffer -load_pins $pin -location $location \
                -buffer_name block_clock_delay -net_name block_clock_delay]
            estimate_parasitics -placement
            set before $arrival
            set arrival [slow_arrival $pin $clock]
            set step [expr {$arrival - $before}]
            incr added
            if {$step <= 0 || $added > 40} {
                error "the chain at $pin_name does not delay its clock"
            }
        }
        # One buffer is a step of about 23 ps, so the last one of the chain
        # takes the size that brings the pin nearest its aim.
        if {$added} {
            set best_cell $block_clock_buffer
            set best_error [expr {abs($target - $arrival)}]
            foreach cell $block_clock_trim_buffers {
                replace_cell $last [get_lib_cells */$cell]
                estimate_parasitics -placement
                set error [expr {abs($target - [slow_arrival $pin $clock])}]
                if {$error < $best_error} {
                    set best_cell $cell
                    set best_error $error
                }
            }
            replace_cell $last [get_lib_cells */$best_cell]
            estimate_parasitics -placement
            set arrival [slow_arrival $pin $clock]
        }
        puts [format "cts: %s from %.1f to %.1f ps with %d buffers, aim %.1f ps (insertion %.1f ps)" \
            $pin_name $first $arrival $added $target $insertion]
    }
    detailed_placement
    estimate_parasitics -placement
    read_timing_constraints
    estimate_parasitics -placement
}

# clock ports far from their trees
# A clock pin at the die's edge can stand far from the root of its tree,
# beyond what one wire carries within the slew limit. Repeaters go along
# the straight way between them, and legalizing moves those over a block
# into the nearest rows.
if {[info exists clock_feed_span]} {
    foreach clock $clock_ports {
        set bterm [$block findBTerm $clock]
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] port_x port_y
        lassign [centre [$load getBBox]] load_x load_y
        set span [expr {(abs($load_x - $port_x) + abs($load_y - $port_y)) / double($dbu)}]
        set pins [list [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        set count [repeat_along $pins $port_x $port_y $load_x $load_y $clock_feed_buffer ${clock}_feed]
        if {$count > 0} {
            puts [format "cts: %s runs %.1f um to its tree, %d repeaters" $clock $span $count]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

if {[llength $block_pins]} {
    align_blocks $block_pins
    report_clock_latency -digits 1 > $reports/latency_blocks_aligned.rpt
}

# repair at both corners
# Setup repair may change the tree, which would undo the blocks' timing,
# so with blocks it leaves the tree as it stands.
if {$has_blocks} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
} else {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
if {$has_blocks} {
    repair_violators
}
puts "cts: [join_port_groups] buffers joined the port registers' fences"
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
