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
save_stage pdn
