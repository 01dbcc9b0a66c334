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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros
# Unrotated, the macros' M4 supply stripes run east to west, so every M5
# strap over a macro crosses all of them.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -halo "$pin_keepout $macro_halo_y $pin_keepout $macro_halo_y"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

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
