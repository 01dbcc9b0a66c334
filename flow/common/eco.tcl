set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/block_clock.tcl
read_stage route
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set reports [stage_dir eco]
file mkdir $reports
set has_blocks [expr {[llength $blocks] > 0}]
set setup_options [expr {$has_blocks ? "-skip_last_gasp" : ""}]
set eco_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
set eco_hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0}]

proc extract_routes {} {
    extract_routed $::reports/$::level.spef
    read_timing_constraints
}

# endpoints under a slack at one corner, as a list of pin and slack in ps
proc endpoints_under {corner side limit} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
            -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $ends
}

proc corner_figures {} {
    set lines {}
    foreach corner_name $::corners {
        lappend lines [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner_name \
            [sta::worst_slack -max -corner $corner_name] [sta::total_negative_slack -max -corner $corner_name] \
            [sta::worst_slack -min -corner $corner_name] [sta::total_negative_slack -min -corner $corner_name]]
    }
    return $lines
}

# failing endpoints on the routed wires
# The flow times the merged mode, so every mode is covered at both
# corners in this one session.
extract_routes

# block clocks on the routed wires
# The clock tree stage aimed the blocks' clock trunk on estimated wires.
# On the routed ones each of its cells takes the threshold voltage that
# brings the blocks nearest the level's registers at both corners; that
# keeps every footprint and wire.
set aim_changes 0
if {$has_blocks} {
    set block_pins [block_clock_pins]
    set aims [block_clock_aims $block_pins [block_clock_references]]
    set errors [block_clock_errors $block_pins $aims]
    puts "eco: block clocks early by [format_errors $errors] ps (slow/fast) on the routed wires"
    set aim_changes [tune_block_clock_flavours $block_pins $aims [block_clock_cells]]
    set errors [block_clock_errors $block_pins $aims]
    puts "eco: $aim_changes trunk cells took another threshold voltage"
    puts "eco: block clocks early by [format_errors $errors] ps (slow/fast), worst [format %.1f [lindex [error_score $errors] 0]] ps"
    read_timing_constraints
}
set routed_figures [corner_figures]
set routed_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set routed_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set failing {}
foreach corner_name $corners {
    foreach {side check limit} [list max setup $eco_margin min hold $eco_hold] {
        foreach {pin slack} [endpoints_under $corner_name $side $limit] {
            lappend failing [list $corner_name $check $pin $slack]
        }
    }
}
set file [open $reports/failing.rpt w]
foreach end $failing {
    puts $file [format "%s %s %s %.1f ps" {*}$end]
}
close $file
puts [format "eco: routed wns %.1f ps, hold %.1f ps, %d failing endpoints" $routed_wns $routed_hold [llength $failing]]
foreach line $routed_figures {
    puts "eco: routed $line"
}

# markers of the stage's router
proc count_markers {report} {
    if {![file exists $report]} {
        error "the router wrote no marker report $report"
    }
    set markers 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    return $markers
}

proc write_summary {markers lines} {
    set block $::block
    set wire_length 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr wire_length [[$net getWire] getLength]
        }
    }
    set summary [open $::reports/summary.rpt w]
    foreach line $lines {
        puts $summary $line
    }
    puts $summary [format "wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    puts $summary [format "hold wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    foreach line [corner_figures] {
        puts $summary $line
    }
    puts $summary "router markers $markers"
    puts $summary [format "signal wire %.0f um" [expr {$wire_length / double([$block getDbUnitsPerMicron])}]]
    close $summary
    puts [exec cat $::reports/summary.rpt]
}

# Markers that signoff/pending does not list stop the stage, as the route
# gate would stop continuous integration.
proc judge_markers {} {
    puts [exec python3 scripts/route_gate.py --only markers $::level $::reports/summary.rpt]
}

proc write_reports {} {
    foreach corner_name $::corners {
        report_checks -corner $corner_name -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::reports/setup_$corner_name.rpt
        report_checks -corner $corner_name -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::reports/hold_$corner_name.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/limits.rpt
    set file [open $::reports/limits.rpt]
    set violations [regexp -all {VIOLATED} [read $file]]
    close $file
    puts "eco: $violations slew, load or fanout violations"
}

# hold buffers across the slices' edges
# The tree and route stages repair hold on estimated wires, on which the
# top's registers read later against the slices' pins than they do once
# routed, so a path between a slice pin and a top pin can carry more hold
# buffers than the routed wires need. Such a buffer is taken out where the
# path keeps the hold margin and 3 ps more at both corners without it.
set hold_trim_guard 3
proc edge_hold_buffers {} {
    set chains {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set chain {}
        for {set depth 0} {$depth < 16} {incr depth} {
            set pins [$net getITerms]
            if {[llength $pins] != ([llength [$net getBTerms]] ? 1 : 2)} {
                break
            }
            if {$output} {
                set next [$net getFirstOutput]
            } else {
                set next ""
                foreach pin $pins {
                    if {[$pin isInputSignal]} {
                        set next $pin
                        break
                    }
                }
            }
            if {$next eq "" || $next eq "NULL"} {
                break
            }
            set inst [$next getInst]
            if {[[$inst getMaster] isBlock]} {
                if {[llength $chain]} {
                    lappend chains $chain
                }
                break
            }
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                break
            }
            lappend chain [$inst getName]
            set net [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
    }
    return $chains
}

proc early_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):[-0-9.]+ f (-?[0-9.]+):} $text -> rise fall]} {
        error "no early arrival at [get_full_name $pin] at the $corner corner"
    }
    return [list $rise $fall]
}

# hold slack at a corner without the buffer, as the slack through its
# output less its delay on the slower of the two edges
proc slack_without {name corner} {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
    if {![llength $paths]} {
        return ""
    }
    lassign [early_arrival [get_pins $name/A] $corner] rise_in fall_in
    lassign [early_arrival [get_pins $name/Y] $corner] rise_out fall_out
    return [expr {[get_property [lindex $paths 0] slack] - max($rise_out - $rise_in, $fall_out - $fall_in)}]
}

proc spare_hold_buffer {name} {
    global corners hold_margin hold_trim_guard
    if {![string match hold* $name]} {
        return 0
    }
    foreach corner_name $corners {
        set slack [slack_without $name $corner_name]
        if {$slack eq "" || $slack < $hold_margin + $hold_trim_guard} {
            return 0
        }
    }
    return 1
}

set edge_chains [expr {$has_blocks ? [edge_hold_buffers] : {}}]
set spare 0
foreach chain $edge_chains {
    set buffers 0
    foreach name $chain {
        if {[spare_hold_buffer $name]} {
            incr buffers
        }
    }
    if {$buffers} {
        incr spare
    }
}
puts "eco: [llength $edge_chains] buffer chains between slice and top pins, $spare with a hold buffer to spare"

# nothing fails
# The routed database goes on unchanged, byte for byte, so the stages
# after this one see the same layout. The copies take the time of the
# copy, or make would take them as older than the stage's inputs.
if {![llength $failing] && !$spare && !$aim_changes} {
    puts "eco: no failing endpoint, the routed database is copied through"
    foreach suffix {odb def} {
        file copy -force [stage_dir route]/$level.$suffix $reports/$level.$suffix
        file mtime $reports/$level.$suffix [clock seconds]
    }
    file copy -force [stage_dir route]/drc.rpt $reports/drc.rpt
    set markers [count_markers $reports/drc.rpt]
    write_reports
    write_summary $markers [list "routed: nothing failed, database copied through"]
    judge_markers
    exit
}

# state before the edits
# Each cell's footprint and place and each net's pins are kept, so that the
# cells and nets that the edits change can be told afterwards. A cell that
# only changes its threshold voltage keeps its footprint and its wires.
proc footprint {master} {
    global footprints
    set name [$master getName]
    if {[info exists footprints($name)]} {
        return $footprints($name)
    }
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
                lappend shapes [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    set footprints($name) $shapes
    return $shapes
}

proc cell_state {inst} {
    return [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    foreach port [$net getBTerms] {
        lappend pins [$port getName]
    }
    return [lsort $pins]
}

set cells_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# spare hold buffers out
set trimmed 0
foreach chain $edge_chains {
    foreach name $chain {
        if {[llength [get_cells -quiet $name]] == 1 && [spare_hold_buffer $name]} {
            remove_buffers [get_cells $name]
            incr trimmed
        }
    }
}
puts "eco: $trimmed hold buffers taken off paths between slice and top pins"

# faster threshold voltages on the failing paths
# Each cell on the worst path of an endpoint under the setup margin takes
# the next faster threshold voltage of its footprint, as long as the
# endpoint gains, the worst setup slack stays where it was or above the
# margin, and hold through the cell keeps the hold margin. These swaps
# need no new wires. The margin is the level's ECO margin, or else the
# flow's, because sign-off and flat timing read paths across a slice's
# edge worse than these routes, so an endpoint that only just meets here
# is taken along.
proc faster_flavour {master} {
    if {![regexp {^(.*_)(R|L)$} $master -> base flavour]} {
        return ""
    }
    return $base[dict get {R L L SL} $flavour]
}

proc endpoint_slack {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
}

proc path_cells {pin} {
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
            continue
        }
        set inst [$::block findInst [get_full_name [get_cells -of_objects $point_pin]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend cells $inst [get_full_name $point_pin]
        }
    }
    return $cells
}

# A swap can slow another path off the same driver, so the endpoints are
# gathered again for a few rounds.
proc swap_round {} {
    global corners eco_margin hold_margin
    set swaps 0
    foreach corner_name $corners {
        foreach {name first} [endpoints_under $corner_name max $eco_margin] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                set pin [get_ports $name]
            }
            foreach {inst output} [path_cells $pin] {
                set slack [endpoint_slack $pin]
                if {$slack >= $eco_margin} {
                    break
                }
                set master [[$inst getMaster] getName]
                set faster [faster_flavour $master]
                if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
                    continue
                }
                set worst [sta::worst_slack -max]
                replace_cell [$inst getName] $faster
                if {[endpoint_slack $pin] > $slack && [sta::worst_slack -max] >= min($worst, $eco_margin)
                        && [get_property [get_pins $output] slack_min] >= $hold_margin} {
                    incr swaps
                } else {
                    replace_cell [$inst getName] $master
                }
            }
            puts [format "eco: %s from %.1f to %.1f ps" $name $first [endpoint_slack $pin]]
        }
    }
    return $swaps
}

set hold_before [sta::worst_slack_cmd min]
set swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set round_swaps [swap_round]
    incr swaps $round_swaps
    if {!$round_swaps} {
        break
    }
}
puts "eco: $swaps cells on paths under the setup margin took a faster threshold voltage"

# sizing and buffers for what is left
# The repair takes the wires off every net that it changes. Hold is
# repaired only where the edits took it under both the margin and the
# routed figure, so that ends which the route left just under the margin
# keep their wires; a level with an ECO hold margin of its own has hold
# repaired to that margin wherever it is under it.
global_route -start_incremental
if {[sta::worst_slack -max] < $eco_margin} {
    repair_timing -setup -setup_margin $eco_margin -skip_placing_again {*}$setup_options
}
if {[sta::worst_slack_cmd min] < min($hold_before, $hold_margin * 1e-12)} {
    repair_timing -hold -hold_margin $hold_margin -skip_placing_again
}

# hold to the level's ECO margin
# The repair command, given this margin, put 1,431 buffers on the top for
# 42 endpoints under it. Each such endpoint gets instead one buffer of the
# hold cell at its own pin, while it stays under the margin at either
# corner and its setup slack stays above the ECO's setup margin, for up to
# three rounds.
proc hold_ends_under {limit} {
    set ends {}
    foreach corner_name $::corners {
        foreach {pin slack} [endpoints_under $corner_name min $limit] {
            dict set ends $pin 1
        }
    }
    return [dict keys $ends]
}

set eco_hold_buffers 0
if {$eco_hold > 0} {
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= 3} {incr round} {
        set added 0
        foreach name [hold_ends_under $eco_hold] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                continue
            }
            # At a slice's pin the buffer goes to the pin, not to the
            # slice's corner.
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set box [$iterm getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -location $location \
                -buffer_name hold_eco -net_name hold_eco_net]
            set cell [get_cells -quiet [get_full_name $buffer]]
            if {[llength $cell] != 1} {
                error "the hold buffer at $name was not found again"
            }
            if {[get_property $pin slack_max] < $eco_margin} {
                remove_buffers $cell
                continue
            }
            incr added
        }
        incr eco_hold_buffers $added
        if {!$added} {
            break
        }
    }
    puts "eco: $eco_hold_buffers hold buffers at endpoints under the ECO hold margin of $eco_hold ps"
}

# legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_port_groups
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
set touched [dict create]
set new_cells 0
set changed_cells 0
set flavoured_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        if {[dict get $cells_before $name] eq [cell_state $inst]} {
            if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
                incr flavoured_cells
            }
            continue
        }
        incr changed_cells
    } else {
        incr new_cells
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set removed_cells [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $new_cells)}]
puts "eco: $new_cells cells added, $changed_cells resized or moved, $removed_cells removed, $flavoured_cells of another threshold voltage"
puts "eco: [dict size $touched] nets to route again"

proc destroy_wires {names} {
    set destroyed 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}
set destroyed [destroy_wires [dict keys $touched]]
puts "eco: wires of $destroyed nets taken off"
global_route -end_incremental

# detailed route
# The router can stop on a pin that it finds no access to (DRT-1231), on
# a net that the edits did not touch. That net's wires are then taken off
# too and the route is run once more.
proc route_once {} {
    set code [catch {with_output_to_variable text {
        detailed_route -output_drc $::reports/drc.rpt -droute_end_iter 64 -verbose 1 {*}[tool_options detailed_route]
    }} message]
    puts $text
    if {!$code} {
        return ""
    }
    if {$message ne "DRT-1231"} {
        error $message
    }
    set names {}
    foreach line [split $text \n] {
        if {![string match {*DRT-1231*} $line]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
            if {[$::block findNet $word] ne "NULL"} {
                lappend names $word
            } elseif {[llength [set pin [get_pins -quiet $word]]]} {
                lappend names [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
    if {![llength $names]} {
        error "DRT-1231 named no net or pin"
    }
    return [lsort -unique $names]
}

set blocked [route_once]
if {[llength $blocked]} {
    puts "eco: no pin access on [llength $blocked] nets, their wires taken off and routed again"
    global_route -start_incremental
    destroy_wires $blocked
    global_route -end_incremental
    if {[llength [route_once]]} {
        error "the router found no pin access a second time"
    }
}

# timing on the routes
extract_routes
save_stage eco

set markers [count_markers $reports/drc.rpt]
puts "eco: $markers router markers"
write_reports
write_summary $markers [concat [list [format "routed: wns %.1f ps, hold %.1f ps, %d failing endpoints" \
    $routed_wns $routed_hold [llength $failing]]] [lmap line $routed_figures {string cat "routed " $line}]]
judge_markers
