set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/block_clock.tcl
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

# block clock pins off the tree
# The tree builder would hang each block's clock pin on whatever branch
# passes, with an insertion delay of its own, so that branches of long wire
# and branches of many cells reach different blocks: their arrivals then
# part by 15 ps between the corners. The pins leave the clock nets here and
# get a trunk of their own once the tree stands.
set block_pins [block_clock_pins]
foreach {pin_name master clock} $block_pins {
    set iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $block_pins] / 3}] block clock pins taken off the clock nets"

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

# far sinks
# The tree builder gives the registers behind one clock gate one buffer,
# even where the placer put one of them 95 um from the rest: at the top
# such a register read 60.6 ps of clock slew at the typical corner, over
# the limit of 60 ps. The registers and clock gates on a tree buffer's
# net are grouped, each group within the level's split distance of its
# first member; the group nearest the buffer stays on it, and every other
# group of registers and clock gates alone further than the split
# distance from the buffer gets a copy of
# the buffer at its centre, driven from the buffer's own input, so that it
# keeps its depth in the tree. Legalizing then puts the copy in a row.
proc sink_groups {pins limit} {
    set groups {}
    foreach {pin x y} $pins {
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lrange [lindex $groups $index] 1 2] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $limit} {
                lset groups $index [concat [lindex $groups $index] [list $pin $x $y]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $pin $x $y]
        }
    }
    return $groups
}

proc split_far_sinks {limit} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit * $dbu}]
    set splits 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        lassign [centre [$buffer getBBox]] buffer_x buffer_y
        set sinks {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend sinks $pin {*}[centre [[$pin getInst] getBBox]]
            }
        }
        set groups [sink_groups $sinks $limit]
        if {[llength $groups] < 2} {
            continue
        }
        # distance of each group's nearest member from the buffer
        set nearest {}
        foreach group $groups {
            lappend nearest [tcl::mathfunc::min {*}[lmap {pin x y} $group {
                expr {abs($x - $buffer_x) + abs($y - $buffer_y)}
            }]]
        }
        set kept [lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
        set index -1
        foreach group $groups distance $nearest {
            incr index
            if {$index == $kept || $distance <= $limit} {
                continue
            }
            # Groups with a tree buffer in them stay, so that the tree's
            # upper levels keep their shape.
            set leaves 1
            foreach {pin x y} $group {
                set inst [$pin getInst]
                if {!([is_register $inst] || [string match ICG* [[$inst getMaster] getName]])} {
                    set leaves 0
                }
            }
            if {!$leaves} {
                continue
            }
            set xs [lmap {pin x y} $group {set x}]
            set ys [lmap {pin x y} $group {set y}]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set name clock_split_$splits
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [$input getNet]
            [$copy findITerm Y] connect $copy_net
            foreach {pin pin_x pin_y} $group {
                $pin disconnect
                $pin connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            puts [format "cts: %d sinks of %s, %.1f um from %s, moved to %s" [llength $xs] [$net getName] \
                [expr {$distance / double($dbu)}] [$buffer getName] $name]
            incr splits
        }
    }
    return $splits
}
if {[info exists clock_split_distance]} {
    puts "cts: [split_far_sinks $clock_split_distance] tree buffers copied beside far sinks"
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

# repeaters on the straight way from a point to a load pin, one for each
# span of wire; the last one stands nearest the point
proc repeat_along {pins from_x from_y to_x to_y cell name span} {
    global dbu
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set count [expr {max(0, int(ceil($length / $span)) - 1)}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set share [expr {$index / double($count + 1)}]
        set x [expr {($from_x + ($to_x - $from_x) * $share) / double($dbu)}]
        set y [expr {($from_y + ($to_y - $from_y) * $share) / double($dbu)}]
        set repeater [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net]
        set pins [list [get_pins [get_full_name $repeater]/A]]
    }
    return $count
}

# block clock trunks
# The tree reaches the level's registers alone. Each clock's trunk to the
# block pins starts at the net of the tree's root buffer. A head buffer
# stands at the middle of the block pins, fed along the straight way, and
# a trunk buffer at each block pin drives the pin and the next trunk
# buffer on the same side, above or below the middle. Every block's clock
# thus passes the same kinds of stage: the root, the feed, the head, the
# trunk buffers up to its own, and a short chain at its pin; what the
# trunk buffers between blocks add, the chains of the nearer blocks make
# up with cells of about the same mix of cell and wire delay. The level's
# register tree hangs from the head as well, behind a delay line that
# makes up for the blocks' own trees.
proc root_clock_net {clock} {
    global block clock_root_buffer
    set net [[$block findBTerm $clock] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads $pin
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
        if {[[$inst getMaster] getName] eq $clock_root_buffer} {
            return $net
        }
    }
    error "no root buffer of the $clock tree found"
}

# A net takes another name than its driver: the netlist that sign-off
# reads may not give a wire and a cell the same name.
proc new_clock_buffer {name cell location input_net} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc build_block_trunks {block_pins} {
    global block block_trunk_buffer block_trunk_span clock_feed_buffer clock_feed_span register_tree_pins
    foreach clock [lsort -unique [lmap {pin_name master clock} $block_pins {set clock}]] {
        set pins {}
        foreach {pin_name master pin_clock} $block_pins {
            if {$pin_clock eq $clock} {
                lappend pins $pin_name [centre [[[$block findInst [file dirname $pin_name]] findITerm $clock] getBBox]]
            }
        }
        set middle_x [expr {round([tcl::mathop::+ {*}[lmap {name at} $pins {lindex $at 0}]] / ([llength $pins] / 2.0))}]
        set middle_y [expr {round([tcl::mathop::+ {*}[lmap {name at} $pins {lindex $at 1}]] / ([llength $pins] / 2.0))}]
        set root [root_clock_net $clock]
        set tree_pins {}
        foreach pin [$root getITerms] {
            if {[$pin isInputSignal]} {
                lappend tree_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
            }
        }
        dict set register_tree_pins $clock $tree_pins
        set from [centre [[[$root getFirstOutput] getInst] getBBox]]
        set head [new_clock_buffer block_clock_${clock}_head $block_trunk_buffer [list $middle_x $middle_y] $root]
        estimate_parasitics -placement
        set feeds [repeat_along [list [get_pins [$head getName]/A]] {*}$from $middle_x $middle_y \
            $clock_feed_buffer block_clock_${clock}_feed $clock_feed_span]
        # The register tree hangs from the head too, so that a path
        # between a block and the level's registers shares the root, the
        # feed and the head, and the timer takes their spread between the
        # corners' early and late times back out.
        set head_net [[$head findITerm Y] getNet]
        foreach name $tree_pins {
            set pin [[$block findInst [file dirname $name]] findITerm [file tail $name]]
            $pin disconnect
            $pin connect $head_net
        }
        puts [format "cts: %s trunk from %s, head at %.1f %.1f um, %d feed repeaters, %d tree buffers behind the head" \
            $clock [$root getName] [expr {$middle_x / double($::dbu)}] [expr {$middle_y / double($::dbu)}] $feeds \
            [llength $tree_pins]]
        # the two sides, nearest pin first
        foreach side {up down} {
            set side_pins {}
            foreach {name at} $pins {
                lassign $at x y
                if {($side eq "up") == ($y >= $middle_y)} {
                    lappend side_pins [list $name $x $y [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
                }
            }
            set previous $head
            set index 0
            foreach entry [lsort -real -index 3 $side_pins] {
                lassign $entry name x y
                set node [new_clock_buffer block_clock_${clock}_${side}_$index $block_trunk_buffer [list $x $y] \
                    [[$previous findITerm Y] getNet]]
                [[$block findInst [file dirname $name]] findITerm $clock] connect [[$node findITerm Y] getNet]
                estimate_parasitics -placement
                lassign [centre [$previous getBBox]] from_x from_y
                set repeaters [repeat_along [list [get_pins [$node getName]/A]] $from_x $from_y $x $y \
                    $block_trunk_buffer block_clock_${clock}_${side}_${index}_repeater $block_trunk_span]
                puts "cts: $name on trunk buffer [$node getName] with $repeaters repeaters before it"
                set previous $node
                incr index
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

proc slow_errors {errors block_pins clock} {
    set values {}
    foreach {pin_name master pin_clock} $block_pins {
        if {$pin_clock eq $clock} {
            lappend values [dict get $errors $pin_name slow]
        }
    }
    return $values
}

proc mean_error {errors pin_name} {
    return [expr {([dict get $errors $pin_name slow] + [dict get $errors $pin_name fast]) / 2}]
}

# A line of buffers inserted before the given loads, at one place; it
# grows while the test on the errors holds.
proc grow_line {block_pins aims clock loads location name test refresh} {
    global block block_clock_buffer
    set errors [block_clock_errors $block_pins $aims]
    set count 0
    while {[apply $test [slow_errors $errors $block_pins $clock]]} {
        set before [slow_errors $errors $block_pins $clock]
        insert_buffer -buffer_cell $block_clock_buffer -load_pins [get_pins $loads] -location $location \
            -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
        if {$refresh} {
            set aims [block_clock_aims $block_pins [block_clock_references]]
        }
        set errors [block_clock_errors $block_pins $aims]
        if {[slow_errors $errors $block_pins $clock] eq $before || [incr count] > 40} {
            error "the line $name does not move the block clocks"
        }
    }
    return $count
}

# The trunk is aimed in four steps at both corners. The line at the root
# of the register tree takes buffers while the latest block pin is late by
# more than half a buffer at the slow corner; the line after the head,
# while every block pin is early by more than one and a half; each pin's
# chain, while the mean of its two corners' errors is more than half a
# buffer early; last, every cell of the lines and the trunk takes the
# threshold voltage that lowers the largest error, one cell at a time.
proc aim_block_trunks {block_pins} {
    global block block_clock_buffer dbu register_tree_pins
    set references {}
    dict for {clock tree_pins} $register_tree_pins {
        dict set references $clock [lindex $tree_pins 0]
    }
    set aims [block_clock_aims $block_pins $references]
    set errors [block_clock_errors $block_pins $aims]
    puts "cts: block clocks early by [format_errors $errors] ps (slow/fast) before the aim"
    foreach clock [dict keys $register_tree_pins] {
        set tree_pins [dict get $register_tree_pins $clock]
        set location [lmap value [centre [[$block findInst [file dirname [lindex $tree_pins 0]]] getBBox]] {
            expr {$value / double($dbu)}
        }]
        set count [grow_line $block_pins $aims $clock $tree_pins $location block_clock_${clock}_register \
            {{errors} {expr {[tcl::mathfunc::min 0 {*}$errors] < -8.0}}} 1]
        puts "cts: $clock register tree behind a line of $count buffers"
        # The line's last buffer drives the tree's first buffers from
        # another place than the root did, so the level's mean is taken
        # again, and the line's end is the reference from here on.
        set aims [block_clock_aims $block_pins [block_clock_references]]
        set head [$block findInst block_clock_${clock}_head]
        set location [lmap value [centre [$head getBBox]] {expr {$value / double($dbu)}}]
        set loads {}
        foreach pin [[[$head findITerm Y] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads [[$pin getInst] getName]/[[$pin getMTerm] getName]
            }
        }
        set count [grow_line $block_pins $aims $clock $loads $location block_clock_${clock}_line \
            {{errors} {expr {[tcl::mathfunc::min {*}$errors] > 25.0}}} 0]
        puts "cts: $clock trunk behind a line of $count buffers"
    }
    detailed_placement
    estimate_parasitics -placement
    set errors [block_clock_errors $block_pins $aims]
    foreach {pin_name master clock} $block_pins {
        set location [lmap value [centre [[[$block findInst [file dirname $pin_name]] findITerm $clock] getBBox]] {
            expr {$value / double($dbu)}
        }]
        set added 0
        while {[mean_error $errors $pin_name] > 7.0} {
            set before [mean_error $errors $pin_name]
            insert_buffer -buffer_cell $block_clock_buffer -load_pins [get_pins $pin_name] -location $location \
                -buffer_name block_clock_${clock}_chain -net_name block_clock_${clock}_chain_net
            estimate_parasitics -placement
            set errors [block_clock_errors $block_pins $aims]
            if {[mean_error $errors $pin_name] >= $before || [incr added] > 20} {
                error "the chain at $pin_name does not delay its clock"
            }
        }
        puts "cts: $pin_name chain of $added buffers"
    }
    detailed_placement
    estimate_parasitics -placement
    set errors [block_clock_errors $block_pins $aims]
    puts "cts: block clocks early by [format_errors $errors] ps (slow/fast) after the lines and chains"
    set changes [tune_block_clock_flavours $block_pins $aims [block_clock_cells]]
    set errors [block_clock_errors $block_pins $aims]
    puts "cts: $changes trunk cells took another threshold voltage"
    puts "cts: block clocks early by [format_errors $errors] ps (slow/fast), worst [format %.1f [lindex [error_score $errors] 0]] ps"
    set flavours {}
    foreach name [block_clock_cells] {
        dict incr flavours [[[$block findInst $name] getMaster] getName]
    }
    puts "cts: trunk cells [join [lsort -stride 2 $flavours] {, }]"
    # Repair and legalizing after this would move the trunk's cells off
    # the places that the aim was timed at.
    foreach name [block_clock_cells] {
        [$block findInst $name] setPlacementStatus FIRM
    }
    read_timing_constraints
    estimate_parasitics -placement
    foreach corner $::block_clock_corners {
        puts [format "cts: mean arrival of the registers at the %s corner %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
    }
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
        set count [repeat_along $pins $port_x $port_y $load_x $load_y $clock_feed_buffer ${clock}_feed $clock_feed_span]
        if {$count > 0} {
            puts [format "cts: %s runs %.1f um to its tree, %d repeaters" $clock $span $count]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

if {[llength $block_pins]} {
    build_block_trunks $block_pins
    aim_block_trunks $block_pins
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
