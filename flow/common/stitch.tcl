source [file dirname [info script]]/setup.tcl
read_stage global

set block [ord::get_db_block]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells whose outputs drive nothing any more are removed, and with them
# the tie cells behind them.
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead $input
        }
    }
    odb::dbNet_destroy $net
}

# The scan output was tied low in the netlist. The port moves to the last
# flop of its chain, and the tie goes.
proc drive_output {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} {
        remove_dead $old
    }
}

# Chains of one clock cover stripes west to east with equal numbers of
# flops. Each chain climbs the west half of its stripe and comes back down
# the east half, so it starts and ends near its pins on the south edge (or
# at the band for the top).
file mkdir [stage_dir stitch]
set report [open [stage_dir stitch]/chains.rpt w]
set stitched 0
foreach {clock spec} $scan_groups {
    lassign $spec chains first_port
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[centre $inst]]
        }
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from [expr {$chain * $total / $chains}]
        set to [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $flops $from $to]
        set half [expr {[llength $stripe] / 2}]
        set order [concat \
            [lsort -real -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
            [lsort -real -decreasing -index 2 [lrange $stripe $half end]]]
        if {[info exists chain_end_excludes]} {
            for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
                if {![string match $chain_end_excludes [[lindex $order $last 0] getName]]} {
                    break
                }
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }
        set port [expr {$first_port + $chain}]
        set previous [port_net scan_in\[$port\]]
        set length 0.0
        lassign [lindex $order 0] inst last_x last_y
        foreach item $order {
            lassign $item inst x y
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
            set last_x $x
            set last_y $y
        }
        drive_output scan_out\[$port\] $previous
        set dbu [$block getDbUnitsPerMicron]
        puts $report [format "chain %d clock %s flops %d wire %.0f um first %s last %s" \
            $port $clock [llength $order] [expr {$length / $dbu}] \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
        incr stitched [llength $order]
    }
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan: $stitched of $scan_flops scan flops stitched"
if {$stitched != $scan_flops} {
    error "scan flops left out of the chains"
}

save_stage stitch
