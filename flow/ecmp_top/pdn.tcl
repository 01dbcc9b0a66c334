source [file dirname [info script]]/../common/setup.tcl
read_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# slice outlines
# The core grid's M5 straps stop at the slices' edges and leave their own
# straps alone, so M5 is blocked over each slice while the grid is built.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecmp_slice"} {
        set box [$inst getBBox]
        lappend keepouts [odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# rails, straps and mesh
# M5 straps stand in the band and the channels, where the slices leave
# room. The M8 and M9 mesh covers the die and carries the supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The via stacks from M5 to M8 keep to five rows of cuts, since their M6
# pads may be at most 0.64 um tall (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Each slice strap on M5 gets a via stack to every M8 strap that crosses it.
define_pdn_grid -name slices -macro -cells ecmp_slice -orient {R0 MX}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.114 -max_rows 5

pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# short stacks
# Where an M8 strap only grazes the end of an M5 strap, the stack gets
# fewer rows than the overlap's full five, and its M7 pad no longer
# encloses the V7 cuts on two opposite sides (V7.M7.EN.1). Such stacks
# are taken out; the strap keeps its full stacks elsewhere. A graze of
# less than one row gets the kit's own single-cut VIA56, whose name
# carries no row count.
set short_stacks 0
foreach net {VDD VSS} {
    set stubs {}
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                if {[[$shape getTechLayer] getName] in {M6 M7}} {
                    lappend vias $shape
                }
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] ni {M5 M6 M7}} {
                continue
            }
            lappend vias $shape
            set rows 5
            if {[$via getName] eq "VIA56"} {
                set rows 1
            } else {
                regexp {^VIA56_([0-9]+)_} [$via getName] -> rows
            }
            if {$rows < 5} {
                lappend stubs [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach shape $vias {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach stub $stubs {
            lassign $stub x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                odb::dbSBox_destroy $shape
                incr short_stacks
                break
            }
        }
    }
}
puts "pdn: $short_stacks shapes of short stacks removed"
if {[report_single_cut_vias pdn]} {
    error "the grid has supply vias with a single cut"
}
save_stage pdn
