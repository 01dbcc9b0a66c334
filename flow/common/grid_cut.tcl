# inner straps after routing
# The grid script cuts the inner strap pairs out of the south pin band but
# leaves the lower parts of their stacks there while the block is placed
# and routed. Taking them out before placement changed the routes, and the
# router then left 87 to 142 markers in the south half. Once the routes
# are in, the stacks' pads and vias under each cut piece go, and so does
# a piece that meets no via at all, such as one in a macro's halo, with its
# pin shape. Both supplies must then be in one piece.
proc via_bottom {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL"} {
        set via [$shape getTechVia]
    }
    return [[$via getBottomLayer] getName]
}

proc finish_cut_straps {} {
    global strap_layer pin_band_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_top [expr {round($pin_band_height * $dbu)}]
    set removed 0
    set dropped 0
    foreach net {VDD VSS} {
        set spans {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq $strap_layer && [$shape yMin] == $band_top} {
                    lappend spans [list [$shape xMin] [$shape xMax]]
                }
            }
        }

        # stacks under the cut pieces
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape yMax] > $band_top} {
                    continue
                }
                if {[$shape isVia]} {
                    if {[via_bottom $shape] ni {M2 M3 M4}} {
                        continue
                    }
                } elseif {[[$shape getTechLayer] getName] ni {M3 M4}} {
                    continue
                }
                foreach span $spans {
                    if {[$shape xMax] > [lindex $span 0] && [$shape xMin] < [lindex $span 1]} {
                        odb::dbSBox_destroy $shape
                        incr removed
                        break
                    }
                }
            }
        }

        # cut pieces without a via
        set landings [dict create]
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    if {[[$via getTopLayer] getName] eq $strap_layer} {
                        dict lappend landings [expr {([$shape xMin] + [$shape xMax]) / 2 / $dbu}] [$shape yMin]
                    }
                }
            }
        }
        set floating {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $strap_layer || [$shape yMin] != $band_top} {
                    continue
                }
                set landed 0
                for {set bin [expr {[$shape xMin] / $dbu}]} {$bin <= [$shape xMax] / $dbu} {incr bin} {
                    if {[dict exists $landings $bin]} {
                        foreach y [dict get $landings $bin] {
                            if {$y >= [$shape yMin] && $y < [$shape yMax]} {
                                set landed 1
                            }
                        }
                    }
                }
                if {!$landed} {
                    lappend floating [list [$shape xMin] [$shape yMin]]
                    odb::dbSBox_destroy $shape
                }
            }
        }
        incr dropped [llength $floating]
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach pin [$bterm getBPins] {
                set shapes {}
                foreach box [$pin getBoxes] {
                    if {[list [$box xMin] [$box yMin]] ni $floating} {
                        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                odb::dbBPin_destroy $pin
                set pin [odb::dbBPin_create $bterm]
                foreach shape $shapes {
                    odb::dbBox_create $pin {*}$shape
                }
                $pin setPlacementStatus FIRM
            }
        }
    }
    puts "route: $removed supply shapes under cut strap pieces removed, $dropped pieces without a via dropped"
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
