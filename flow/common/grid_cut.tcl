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

# grazing stacks after routing
# Each via with a single cut goes, with every via and small pad of the
# same supply whose centre lies inside it, which is the rest of its stack.
# Every rail and macro pin keeps full stacks on other straps.
proc remove_grazing_stacks {pad_layers} {
    set block [ord::get_db_block]
    set removed 0
    foreach net {VDD VSS} {
        set stubs {}
        set shapes {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    if {[[$shape getTechLayer] getName] in $pad_layers && [$shape getDX] < 1000 && [$shape getDY] < 1000} {
                        lappend shapes $shape
                    }
                    continue
                }
                lappend shapes $shape
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set cuts 0
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        incr cuts
                    }
                }
                if {$cuts == 1} {
                    lappend stubs [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach shape $shapes {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach stub $stubs {
                lassign $stub x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $shape
                    incr removed
                    break
                }
            }
        }
    }
    puts "route: $removed shapes of grazing stacks removed"
    if {[report_single_cut_vias route]} {
        error "supply vias with a single cut are left"
    }
}
