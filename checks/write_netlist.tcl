set level $::env(LEVEL)
set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "none"}]

if {$parasitics in {estimated extracted}} {
    source flow/common/setup.tcl
    read_stage $stage
} else {
    read_db build/$level/$stage/$level.odb
}
set block [ord::get_db_block]
file mkdir $out_dir

# physical cells have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/$level.v

switch $parasitics {
    none {}
    estimated {
        estimate_parasitics -placement -spef_file $out_dir/$level.spef
    }
    extracted {
        set routed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                incr routed
            }
        }
        if {$routed == 0} {
            error "build/$level/$stage/$level.odb has no routed signal net, so there is no SPEF to extract"
        }
        extract_routed [file normalize $out_dir/$level.spef]
    }
    default {
        error "unknown parasitics $parasitics"
    }
}
