source [file dirname [info script]]/../common/setup.tcl
read_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M5 straps are the slice's supply pins, where the top's via stacks land.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
foreach offset $inner_strap_offsets {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros
# Unrotated, the macros' M4 supply stripes run east to west, so every M5
# strap over a macro crosses all of them.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -halo "$pin_keepout $macro_halo_y $pin_keepout $macro_halo_y"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# inner straps out of the pin band
# The inner pairs lose their part below the band's top, with the stacks
# and pin shapes there, and the rest of each becomes its pin again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {round($pin_band_height * $dbu)}]
set core_left [[$block getCoreArea] xMin]
proc inner_strap {box} {
    set x [expr {([$box xMin] - $::core_left) / double($::dbu)}]
    set phase [expr {fmod($x - $::strap_offset + 100 * $::strap_pitch, $::strap_pitch)}]
    return [expr {$phase > 1.0 && $phase < $::strap_pitch - 0.5}]
}
set trimmed 0
foreach net {VDD VSS} {
    set spans {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $strap_layer || [$shape yMin] >= $band_top} {
                continue
            }
            if {![inner_strap $shape]} {
                continue
            }
            lappend spans [list [$shape xMin] [$shape xMax]]
            if {[$shape yMax] > $band_top} {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] $band_top [$shape xMax] [$shape yMax] STRIPE
            }
            odb::dbSBox_destroy $shape
            incr trimmed
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] || [$shape yMax] > $band_top} {
                continue
            }
            foreach span $spans {
                if {[$shape xMin] >= [lindex $span 0] && [$shape xMax] <= [lindex $span 1]} {
                    odb::dbSBox_destroy $shape
                    break
                }
            }
        }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            set shapes {}
            foreach box [$pin getBoxes] {
                set y0 [$box yMin]
                if {$y0 < $band_top && [inner_strap $box]} {
                    set y0 $band_top
                }
                lappend shapes [list [$box getTechLayer] [$box xMin] $y0 [$box xMax] [$box yMax]]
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
puts "pdn: $trimmed inner strap pieces cut back to [format %.2f $pin_band_height] um"
if {$trimmed == 0} {
    error "no inner strap found in the pin band"
}

# grazing stacks
# A strap that only grazes a rail's end or the edge of a macro's supply
# pin gets a stack with single-cut vias. The route stage takes them out
# once the routes are in, as it does the stacks under the cut straps.
report_single_cut_vias pdn

# Every macro must be reached by both supplies.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] &&
                    [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        if {$vias == 0} {
            error "[$inst getName] has no $net via"
        }
    }
}

save_stage pdn
