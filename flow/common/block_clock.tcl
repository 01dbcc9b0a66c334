# Clock arrival of hardened blocks at a level that holds them
#
# A block's registers sit behind its clock pin by the mean register arrival
# of its timing view, plus what the clock slew at the pin costs. They are
# on time when that sum equals the mean arrival of this level's own
# registers. The aim is that at both corners, since the port budgets of
# both levels count from those means.
#
# The clock tree stage builds the way to the block pins (a trunk) and aims
# it; the ECO stage aims it again on the routed wires. Both use the procs
# below. The trunk's cells are named block_clock_*.

set block_clock_corners {slow fast}

# rising clock slew at a pin at one corner, midway between early and late
proc pin_clock_slew {pin_name corner} {
    with_output_to_variable text {report_slews -scene $corner $pin_name}
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "no rising slew at $pin_name at the $corner corner"
    }
    return [expr {($early + $late) / 2}]
}

# The view gives the mean register arrival from an ideal clock pin; the
# view's clock tree paths at the pin's slew, less the same at no slew,
# add what the slew costs. Each view is read once.
proc block_view {master clock corner} {
    global block_views
    if {[info exists block_views($master,$clock,$corner)]} {
        return $block_views($master,$clock,$corner)
    }
    set file [open build/$master/abstract/${master}_$corner.clock]
    set mean ""
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq $clock} {
            set mean [lindex $line 1]
        }
    }
    close $file
    if {$mean eq ""} {
        error "no mean register arrival of $clock in the $corner view of $master"
    }
    set file [open build/$master/abstract/${master}_$corner.lib]
    set text [read $file]
    close $file
    set tables {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> template values]} {
            error "no $type in the $corner view of $master"
        }
        set start [string first "lu_table_template($template)" $text]
        if {$start < 0 || ![regexp -start $start {index_1\("([^"]*)"\)} $text -> slews]} {
            error "no template $template in the $corner view of $master"
        }
        lappend tables [split $slews ,] [split $values ,]
    }
    set block_views($master,$clock,$corner) [list $mean $tables]
    return $block_views($master,$clock,$corner)
}

# a table of the view at a clock slew, between its points
proc table_at {slews values slew} {
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set slew_low [lindex $slews [expr {$index - 1}]]
    set slew_high [lindex $slews $index]
    set value_low [lindex $values [expr {$index - 1}]]
    set value_high [lindex $values $index]
    return [expr {$value_low + ($value_high - $value_low) * ($slew - $slew_low) / ($slew_high - $slew_low)}]
}

proc block_insertion {master clock corner slew} {
    lassign [block_view $master $clock $corner] mean tables
    set slew_cost 0.0
    foreach {slews values} $tables {
        set slew_cost [expr {$slew_cost + ([table_at $slews $values $slew] - [table_at $slews $values 0.0]) / 2}]
    }
    return [expr {$mean + $slew_cost}]
}

# arrival at a pin at one corner, midway between early and late as the
# registers' mean is taken
proc pin_arrival {pin_name clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin_name}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $pin_name"
    }
    return [expr {($early + $late) / 2}]
}

# block clock pins of the level, as a list of pin, master and clock
proc block_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::blocks} {
            continue
        }
        foreach clock $::clock_ports {
            set pin [$inst findITerm $clock]
            if {$pin ne "NULL"} {
                lappend pins [$inst getName]/$clock $master $clock
            }
        }
    }
    return $pins
}

# The aim of each pin at each corner is the level's mean register arrival
# less the block's insertion at the pin's slew. The mean is taken once. A
# change ahead of all of a clock's registers at the level, such as a
# threshold voltage in the delay line at the root of their tree, moves
# each of them as much as it moves the arrival at that clock's reference
# pin, the line's end, so the mean follows that pin. references is a dict
# of clock and reference pin.
proc block_clock_aims {block_pins {references {}}} {
    set aims [dict create references $references]
    foreach clock [lsort -unique [lmap {pin_name master clock} $block_pins {set clock}]] {
        foreach corner $::block_clock_corners {
            dict set aims means $clock $corner [mean_clock_arrival $clock $corner]
            if {[dict exists $references $clock]} {
                dict set aims start $clock $corner [pin_arrival [dict get $references $clock] $clock $corner]
            }
        }
    }
    return $aims
}

# Each pin's error at each corner is its aim less its arrival, so a
# positive error is a block clocked early. The clock-table check reads the
# same figure as the lead of the level's registers over the block's.
proc block_clock_errors {block_pins aims} {
    set errors {}
    foreach {pin_name master clock} $block_pins {
        foreach corner $::block_clock_corners {
            set mean [dict get $aims means $clock $corner]
            if {[dict exists $aims references $clock]} {
                set mean [expr {$mean + [pin_arrival [dict get $aims references $clock] $clock $corner]
                    - [dict get $aims start $clock $corner]}]
            }
            set insertion [block_insertion $master $clock $corner [pin_clock_slew $pin_name $corner]]
            dict set errors $pin_name $corner [expr {$mean - $insertion - [pin_arrival $pin_name $clock $corner]}]
        }
    }
    return $errors
}

# A score is the largest error and the sum of squares; a change is taken
# when it lowers the largest error by 0.05 ps, or keeps it and lowers the
# sum of squares.
proc error_score {errors} {
    set worst 0.0
    set squares 0.0
    dict for {pin corners} $errors {
        dict for {corner error} $corners {
            set worst [expr {max($worst, abs($error))}]
            set squares [expr {$squares + $error * $error}]
        }
    }
    return [list $worst $squares]
}

proc score_better {score than} {
    lassign $score worst squares
    lassign $than than_worst than_squares
    if {$worst < $than_worst - 0.05} {
        return 1
    }
    return [expr {$worst <= $than_worst + 0.05 && $squares < $than_squares - 0.01}]
}

proc format_errors {errors} {
    set words {}
    dict for {pin corners} $errors {
        lappend words [format "%s %+.1f/%+.1f" [file dirname $pin] [dict get $corners slow] [dict get $corners fast]]
    }
    return [join $words ", "]
}

# threshold voltages of a master's footprint
proc flavours_of {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
        return {}
    }
    return [lmap flavour $::block_clock_flavours {string cat $base $flavour}]
}

# The trunk's cells take the threshold voltage that lowers the score, one
# cell at a time, the best change first. A change of threshold voltage
# keeps the footprint and the wires. Cells in cell_names are changed; the
# score counts every block pin.
proc tune_block_clock_flavours {block_pins aims cell_names} {
    set score [error_score [block_clock_errors $block_pins $aims]]
    set changes 0
    for {set round 1} {$round <= 4 * [llength $cell_names]} {incr round} {
        set best ""
        foreach name $cell_names {
            set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
            foreach other [flavours_of $master] {
                if {$other eq $master} {
                    continue
                }
                replace_cell $name $other
                set trial [error_score [block_clock_errors $block_pins $aims]]
                if {[score_better $trial [expr {$best eq "" ? $score : [lindex $best 2]}]]} {
                    set best [list $name $other $trial]
                }
                replace_cell $name $master
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best name other score
        replace_cell $name $other
        incr changes
    }
    return $changes
}

# the trunk's cells, by name
proc block_clock_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match block_clock_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

# The reference pin of a clock is the first load after the delay line at
# the root of the level's register tree, or none without that line.
proc block_clock_references {} {
    set block [ord::get_db_block]
    set references {}
    foreach clock $::clock_ports {
        foreach inst [$block getInsts] {
            if {![string match block_clock_${clock}_register* [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal] && ![string match block_clock_${clock}_register* [[$pin getInst] getName]]} {
                    dict set references $clock [[$pin getInst] getName]/[[$pin getMTerm] getName]
                }
            }
        }
    }
    return $references
}
