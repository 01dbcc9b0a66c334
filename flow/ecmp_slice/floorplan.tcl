source [file dirname [info script]]/../common/setup.tcl
read_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# synthesized area by region
# Registers, clock gates and macros belong to the region that their name
# gives, and each gate to the region of the first of them in its fan-out,
# so that a unit's logic counts with its registers. Flops are counted at
# the size of their scan twins, which replace them after the floorplan.
set owner {}
set queue {}
set group_table_macros {}
set map_macros {}
set counter_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        if {[string match $group_table $name]} {
            lappend group_table_macros $inst
        } elseif {[string match $bin_map $name]} {
            lappend map_macros $inst
        } elseif {[string match $bin_counters $name]} {
            lappend counter_macros $inst
        } else {
            error "macro $name belongs to no macro group"
        }
    } elseif {![regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        continue
    }
    set region shared
    foreach {candidate pattern} $regions {
        if {[regexp $pattern $name]} {
            set region $candidate
            break
        }
    }
    dict set owner $inst $region
    lappend queue $inst
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set region [dict get $owner $inst]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set source [$driver getInst]
            if {[$driver isOutputSignal] && ![dict exists $owner $source]} {
                dict set owner $source $region
                lappend queue $source
            }
        }
    }
}

set region_area {west 0.0 centre 0.0 east 0.0 shared 0.0}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFH$drive$suffix]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set region [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : "shared"}]
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]
    set cell_area [expr {$cell_area + $area}]
}
set shared_area [dict get $region_area shared]
set region_area [dict remove $region_area shared]
foreach region {west centre east} {
    puts [format "floorplan: %s units %.1f um2" $region [dict get $region_area $region]]
    dict set region_area $region [expr {[dict get $region_area $region] * $cell_area / ($cell_area - $shared_area)}]
}
puts [format "floorplan: shared %.1f um2, shared out in proportion" $shared_area]
if {[llength $group_table_macros] != 1 || [llength $map_macros] != 2 || [llength $counter_macros] != 8} {
    error "expected 1 group table, 2 map and 8 counter macros"
}

# macro row
# The macros stand in one row along the north edge, which keeps the south
# edge free for pins and all M2 and M4 tracks below the row free for the
# west to east data flow. Pins face west in R0 and east in MY, so the group
# table faces the port logic at the west end and each pair of register
# files faces a channel that holds its collars.
set macro_row [list [list [lindex $group_table_macros 0] R0]]
set counter_names [lsort -dictionary [lmap inst $counter_macros {$inst getName}]]
set pairs [list {*}$map_macros {*}[lmap name $counter_names {$block findInst $name}]]
foreach {left right} $pairs {
    lappend macro_row [list $left MY] [list $right R0]
}

# offsets from the start of the row, keep-outs included
set offsets {}
set x $pin_keepout
foreach item $macro_row {
    lassign $item inst orient
    set master [$inst getMaster]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    # Backs abut exactly, since a sliver between two macros breaks the
    # spacing of their obstructions. Only a macro behind a channel is put
    # on the site grid.
    if {$orient eq "R0" && [llength $offsets] > 0} {
        set x [expr {$x + $channel}]
    }
    if {$orient eq "R0"} {
        set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    }
    lappend offsets [list $x $macro_width $macro_height]
    set x [expr {$x + $macro_width}]
}
set row_length [expr {$x + $pin_keepout}]

proc covered_area {row_start from to} {
    set area 0.0
    for {set x $from} {$x < $to} {set x [expr {$x + $::site_width}]} {
        set depth 0.0
        foreach offset $::offsets {
            lassign $offset left macro_width macro_height
            set x0 [expr {$row_start + $left - $::pin_keepout}]
            set x1 [expr {$row_start + $left + $macro_width + $::pin_keepout}]
            if {$x >= $x0 && $x < $x1} {
                set depth [expr {max($depth, $macro_height + $::macro_halo_y)}]
            }
        }
        set area [expr {$area + $depth * $::site_width}]
    }
    return $area
}

# die
# The core is inset by one row at the north and south edges, so that rails
# and straps stay inside the die. Rows are 0.27 um and M4 tracks 0.048 um,
# so the core top is a multiple of 2.16 um, which keeps the pins of macros
# flush against it on tracks.
set footprint_area [covered_area 0.0 0.0 $row_length]
set core_area [expr {$footprint_area + $cell_area / $utilization}]
set core_top [expr {ceil(sqrt($core_area / $aspect) / 2.16) * 2.16}]
set height [expr {$core_top + $row_height}]
set core_right [expr {ceil($core_area / ($core_top - $row_height) / $site_width) * $site_width + 4 * $site_width}]
set width [expr {$core_right + 4 * $site_width}]
initialize_floorplan -site $site -die_area "0 0 $width $height" \
    -core_area "[expr {4 * $site_width}] $row_height $core_right $core_top"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# regions
# Each region gets the row area that its units need at the starting
# utilization. The group table stands in the middle of the west region,
# and at least 14 um from the west edge, so that the port registers lie
# between its pins and the edge in rows long enough for taps.
set west_need [expr {[dict get $region_area west] / $utilization}]
set west_edge [expr {$west_need / $height}]
for {set pass 0} {$pass < 6} {incr pass} {
    set row_start [expr {max(14.0, round($west_edge / 2 / $site_width) * $site_width)}]
    set west_edge [expr {($west_need + [covered_area $row_start 0.0 $west_edge]) / $height}]
}
set west_edge [expr {round($west_edge / $site_width) * $site_width}]

# The lists and link counters take the east end of the slice at full
# height and under the east part of the macro row.
set east_need [expr {[dict get $region_area east] / $utilization}]
set east_edge [expr {$width - $east_need / $height}]
for {set pass 0} {$pass < 6} {incr pass} {
    set east_edge [expr {$width - ($east_need + [covered_area $row_start $east_edge $width]) / $height}]
}
set east_edge [expr {round($east_edge / $site_width) * $site_width}]
if {$row_start + $row_length > $width || $west_edge > $east_edge} {
    error "macro row or regions do not fit the die"
}
set region_boxes [list west 0 0 $west_edge $height centre $west_edge 0 $east_edge $height east $east_edge 0 $width $height]

# macros
# A vertical track that runs within 12 nm of the outer end of the macro
# pins puts the router's vias half outside them, which left over a hundred
# markers on one macro edge. Such a macro steps one site towards its
# channel, which leaves a gap of a site at its back.
proc near_track {edge} {
    foreach {offset pitch} {0.009 0.036 0.012 0.048} {
        set gap [expr {fmod($edge - $offset + 100 * $pitch, $pitch)}]
        if {$gap < 0.012 || $pitch - $gap < 0.012} {
            return 1
        }
    }
    return 0
}

foreach item $macro_row offset $offsets {
    lassign $item inst orient
    lassign $offset left macro_width macro_height
    set x [expr {$row_start + $left}]
    set step [expr {$orient eq "MY" ? $site_width : -$site_width}]
    # Every position is tested, the last one too; a macro that finds no
    # position clear of the tracks within max_macro_steps stops the stage.
    set steps 0
    while {[near_track [expr {$orient eq "MY" ? $x + $macro_width : $x}]]} {
        if {$steps == $max_macro_steps} {
            error "[$inst getName]: pin ends within 12 nm of an M3 or M5 track after $steps steps"
        }
        set x [expr {$x + $step}]
        incr steps
    }
    puts [format "floorplan: %s %s stepped %d sites towards its channel" [$inst getName] $orient $steps]
    set y [expr {$core_top - $macro_height}]
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
# The strip between the macros and the north edge of the die would give
# the router a few tracks west to east across the macro row, which it
# crowds, so they are blocked over every macro.
set tech [[ord::get_db] getTech]
foreach item $macro_row {
    set box [[lindex $item 0] getBBox]
    foreach layer {M2 M3 M4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMax] [$box xMax] [expr {round($height * $dbu)}]
    }
}
puts [format "floorplan: die %.3f x %.3f um, macro row %.3f to %.3f um" $width $height $row_start [expr {$row_start + $row_length}]]
puts [format "floorplan: regions west 0 to %.3f, centre to %.3f, east to %.3f um" $west_edge $east_edge $width]

# Cells in the channels between macros can reach the rest of the slice
# only below the row, since M2 and M4 do not cross the macros. Global
# placement fills the band of the row to no more than channel_density.
set row_bottom [expr {$core_top - 33.6 - $macro_halo_y}]
set density_limits [list $row_start $row_bottom [expr {$row_start + $row_length}] $core_top $channel_density]

# Every wire that leaves a channel turns west or east in the rows just
# below the macro row, so these are filled more thinly too.
lappend density_limits $row_start [expr {$row_bottom - $mouth_height}] [expr {$row_start + $row_length}] $row_bottom $mouth_density

# keep-outs and taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $pin_keepout -halo_width_y $macro_halo_y

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.1f um2 with scan, rows %.1f um2, utilization %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# pins
set pin_depth 0.042

proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $bits} {
                lappend bits $name
            }
        }
    }
    return [lsort -dictionary $bits]
}

# A pin under an M5 strap has no way up, so pins on the south edge keep
# clear of the strap pairs that the power grid will lay.
proc clear_of_straps {x} {
    set pair [expr {2 * $::strap_width + $::strap_spacing + 2 * $::strap_clearance}]
    set window_start [expr {4 * $::site_width + $::strap_offset - $::strap_clearance}]
    set phase [expr {fmod($x - $window_start, $::strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $::strap_pitch}]
    }
    if {$phase < $pair} {
        set x [expr {$x + $pair - $phase}]
    }
    return $x
}

proc spread_pins {names layer side from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    set cursor $from
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            west  { set location "$::pin_depth [on_track $along 0.012 0.048]" }
            east  { set location "[expr {$::width - $::pin_depth}] [on_track $along 0.012 0.048]" }
            south {
                set along [on_track [clear_of_straps [expr {max($along, $cursor)}]] 0.012 0.048]
                set cursor [expr {$along + $::south_pin_pitch}]
                set location "$along $::pin_depth"
            }
        }
        set size [expr {$side eq "south" ? "0.024 0.084" : "0.084 0.024"}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    return $cursor
}

spread_pins [port_bits {west_valid west_desc*}] M4 west 1.0 [expr {$height - 1.0}]
spread_pins [port_bits {east_valid east_result*}] M4 east 1.0 [expr {$height - 1.0}]

place_pin -pin_name core_clk -layer M5 -location "[on_track [clear_of_straps [expr {$width / 2}]] 0.012 0.048] $pin_depth" -pin_size {0.024 0.084}

# Scan pins stand at the middle of the stripe that each chain covers.
set chains [lindex [dict get $scan_groups core_clk] 0]
for {set chain 0} {$chain < $chains} {incr chain} {
    set middle [expr {($chain + 0.5) * $width / $chains}]
    spread_pins [list scan_in\[$chain\] scan_out\[$chain\]] M5 south [expr {$middle - 0.4}] [expr {$middle + 0.4}]
}

set macro_centre [expr {($row_start + $row_start + $row_length) / 2}]
set anchors [dict create \
    west [expr {$west_edge / 2}] \
    macros $macro_centre \
    centre [expr {($west_edge + $east_edge) / 2}] \
    middle [expr {$width / 2}] \
    east [expr {($east_edge + $width) / 2}]]
# Groups go west to east in the order of their anchors, so no group is
# pushed past another one's logic.
set groups {}
foreach {anchor patterns} $south_pins {
    lappend groups [list [dict get $anchors $anchor] $anchor $patterns]
}
set next_free 1.0
foreach group [lsort -real -index 0 $groups] {
    lassign $group position anchor patterns
    set names [lsearch -all -inline -not [port_bits $patterns] core_clk]
    set span [expr {[llength $names] * $south_pin_pitch}]
    set from [expr {max($next_free, [dict get $anchors $anchor] - $span / 2)}]
    set next_free [spread_pins $names M5 south $from [expr {$from + $span}]]
}

# port registers
# The registers of the west and east ports are fenced into bands along
# their edge, each band beside its pins. The path to the next level is
# then the register's clock-to-output and the pin buffer, and the wire
# across the slice falls on a register-to-register path of a full cycle.
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_register {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            if {[is_register $inst]} {
                return $inst
            }
            if {![is_buffer $inst]} {
                return ""
            }
            set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
        }
        return ""
    }
    # an input with a synchronous reset reaches its register through one gate
    foreach gates {0 1} {
        set nets [list [list $net 0]]
        set found {}
        while {[llength $nets]} {
            lassign [lindex $nets 0] net depth
            set nets [lrange $nets 1 end]
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                if {[is_register $inst]} {
                    if {[[$pin getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                    continue
                }
                set step [expr {[is_buffer $inst] ? 0 : 1}]
                if {$depth + $step > $gates} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$depth + $step}]]
                    }
                }
            }
        }
        if {[llength $found]} {
            break
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

set band_rows [expr {round($port_band_height / $row_height)}]
set strip [expr {round($port_strip_width / $site_width) * $site_width}]
set last_band [expr {max(0, int(floor(($core_top - $row_height) / ($band_rows * $row_height))) - 1)}]
foreach {side patterns x0 x1} [list \
    west {west_valid west_desc*} 0 [expr {4 * $site_width + $strip}] \
    east {east_valid east_result*} [expr {$core_right - $strip}] $width] {
    set bands {}
    set unregistered {}
    foreach name [port_bits $patterns] {
        set bterm [$block findBTerm $name]
        set register [port_register $bterm]
        if {$register eq ""} {
            lappend unregistered $name
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set band [expr {max(0, min(int(($y - $row_height) / ($band_rows * $row_height)), $last_band))}]
        dict lappend bands $band $register
    }
    set count 0
    dict for {band registers} $bands {
        set y0 [expr {$row_height + $band * $band_rows * $row_height}]
        set y1 [expr {$band == $last_band ? $core_top : $y0 + $band_rows * $row_height}]
        set region [odb::dbRegion_create $block ${side}_ports_$band]
        odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        set group [odb::dbGroup_create $region ${side}_ports_$band]
        foreach register [lsort -unique $registers] {
            $group addInst $register
            incr count
        }
    }
    puts [format "floorplan: %s port registers %d in %d bands of %.2f um, %.3f um of rows wide, %d ports without one (%s)" \
        $side $count [dict size $bands] [expr {$band_rows * $row_height}] $strip [llength $unregistered] $unregistered]
}

save_stage floorplan
set regions_file [open [stage_dir floorplan]/regions.tcl w]
puts $regions_file [list set region_boxes $region_boxes]
puts $regions_file [list set density_limits $density_limits]
close $regions_file
