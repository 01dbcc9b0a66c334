source [file dirname [info script]]/../common/setup.tcl
read_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# slices and top logic
# Flops are counted at the size of their scan twins.
set slices {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ecmp_slice"} {
        lappend slices [$inst getName] $inst
        continue
    }
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFH$drive$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[dict size $slices] != 6} {
    error "expected six instances of ecmp_slice"
}
set slice_master [$db findMaster ecmp_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# die
# The band between u_slice2 and u_slice3 holds the top logic at the
# starting utilization over the width of the slices. Channels are at
# least the set width, and the edge channel is a multiple of 0.432 um, so
# that the slices' vertical pins stay on the top's M3 and M5 tracks.
set channel [expr {floor($slice_channel / $row_height) * $row_height}]
set margin [expr {floor($edge_channel / 0.432) * 0.432}]
set width [expr {$slice_width + 2 * $margin}]
set band [expr {ceil($cell_area / $utilization / $slice_width / $row_height) * $row_height}]

# slices south to north
# u_slice3 to u_slice5 are mirrored about the x axis, so every slice's
# band-facing edge, where its pins are, faces the band. Each slice goes to
# the lowest y at or above its place that puts its M4 pins, which stand on
# the slice's own tracks, on the top's M4 tracks: y a multiple of the
# pitch for R0, and y plus the height 0.024 um above one for MX. Die
# coordinates are handled in database units, so the grid is exact.
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_half [expr {round(0.024 * $dbu)}]
set height_dbu [$slice_master getHeight]
proc on_m4_grid {y orient} {
    global m4_pitch m4_half height_dbu
    if {$orient eq "MX"} {
        set shift [expr {$height_dbu - $m4_half}]
    } else {
        set shift 0
    }
    return [expr {(($y + $shift + $m4_pitch - 1) / $m4_pitch) * $m4_pitch - $shift}]
}
set positions {}
set y 0
foreach {orient name} [lreverse $slice_orient] {
    set y [on_m4_grid $y $orient]
    dict set positions $name [list $y $orient]
    set y [expr {$y + $height_dbu}]
    if {$name eq "u_slice3"} {
        set band_bottom_dbu $y
        set y [expr {$y + round($band * $dbu)}]
    } else {
        set y [expr {$y + round($channel * $dbu)}]
    }
}
set band_top_dbu [lindex [dict get $positions u_slice2] 0]
# The die takes whole rows, as the floorplan would round it down.
set row_dbu [expr {round($row_height * $dbu)}]
set top_dbu [expr {[lindex [dict get $positions u_slice0] 0] + $height_dbu}]
set height [expr {(($top_dbu + $row_dbu - 1) / $row_dbu) * $row_dbu / double($dbu)}]
initialize_floorplan -site $site -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

dict for {name position} $positions {
    lassign $position y orient
    place_macro -macro_name $name -location "$margin [expr {$y / double($dbu)}]" -orientation $orient -exact
    [dict get $slices $name] setPlacementStatus FIRM
}

# The band is the whole rows between the two slices' halos.
set halo_dbu [expr {round($slice_halo * $dbu)}]
set band_bottom [expr {(($band_bottom_dbu + $halo_dbu + $row_dbu - 1) / $row_dbu) * $row_dbu / double($dbu)}]
set band_top [expr {(($band_top_dbu - $halo_dbu) / $row_dbu) * $row_dbu / double($dbu)}]
puts [format "floorplan: die %.3f x %.3f um, band %.3f to %.3f um, channels %.3f and %.3f um" \
    $width $height $band_bottom $band_top $channel $margin]

# The synthesized logic is held to the band by a group in the region.
# Cells that the flow adds later join no group, so the legalizer puts them
# in the band or in the channels, wherever their place is free.
set region [odb::dbRegion_create $block band]
set region_boxes [list [list 0 $band_bottom $width $band_top]]

# The clock pins of u_slice2 and u_slice3 lie on the band's edges, and the
# buffers that delay those clocks would be legalized into the next
# channel, 80 um away, which adds that wire to the slice's clock after its
# delay was measured. A window of rows at each of these pins is therefore
# left out of the region.
proc cut_box {boxes window} {
    lassign $window wx0 wy0 wx1 wy1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
            lappend pieces $box
            continue
        }
        set low [expr {max($y0, $wy0)}]
        set high [expr {min($y1, $wy1)}]
        if {$wy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $wy0] }
        if {$wy1 < $y1} { lappend pieces [list $x0 $wy1 $x1 $y1] }
        if {$wx0 > $x0} { lappend pieces [list $x0 $low $wx0 $high] }
        if {$wx1 < $x1} { lappend pieces [list $wx1 $low $x1 $high] }
    }
    return $pieces
}

lassign $clock_pin_window window_width window_height
foreach name {u_slice2 u_slice3} {
    set box [[[dict get $slices $name] findITerm core_clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge [expr {abs($y - $band_top) < abs($y - $band_bottom) ? $band_top : $band_bottom}]
    set from [expr {$edge == $band_top ? $edge - $window_height : $edge}]
    set region_boxes [cut_box $region_boxes [list [expr {$x - $window_width / 2}] $from \
        [expr {$x + $window_width / 2}] [expr {$from + $window_height}]]]
}
foreach box $region_boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
}
set group [odb::dbGroup_create $region band]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $group addInst $inst
    }
}

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# pins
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

proc place_edge_pin {name side along} {
    switch $side {
        west  { place_pin -pin_name $name -layer M4 -location "0.042 [on_track $along 0.012 0.048]" -pin_size {0.084 0.024} -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer M4 -location "[expr {$::width - 0.042}] [on_track $along 0.012 0.048]" -pin_size {0.084 0.024} -force_to_die_boundary }
        south { place_pin -pin_name $name -layer M7 -location "[on_track $along 0.016 0.064] 0.064" -pin_size {0.032 0.128} -force_to_die_boundary }
    }
}

proc spread_pins {names side from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        place_edge_pin $name $side [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
}

# Descriptor and result pins face the slice pins that they feed, so each
# net crosses its edge channel straight.
foreach name [port_bits {west* east*}] {
    set side [expr {[string match west* $name] ? "west" : "east"}]
    set along ""
    foreach pin [[[$block findBTerm $name] getNet] getITerms] {
        if {[[$pin getInst] getMaster] eq $slice_master} {
            set box [$pin getBBox]
            set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    if {$along eq ""} {
        error "$name does not reach a slice"
    }
    place_edge_pin $name $side $along
}

set band_middle [expr {($band_bottom + $band_top) / 2}]
spread_pins [port_bits $band_pins] west [expr {$band_middle - 1.0}] [expr {$band_middle + 1.0}]

# south edge
# The AHB-Lite pins stay together as one group, aimed at the middle of the
# edge. A test pin aims at the mean x of the slice pins on its net, so a
# slice chain's ends stand under its stripe. A chain end of the top aims at
# the middle of its chain's share of the band, and the other test pins at
# the middle of the edge.
set pin_pitch 0.256
set south_names [port_bits $south_pins]
set groups [list [list $south_names [expr {$width / 2}]]]
foreach name [port_bits $test_pins] {
    set slice_x {}
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[[$pin getInst] getMaster] eq $slice_master} {
                set box [$pin getBBox]
                lappend slice_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set aim [expr {$width / 2}]
    if {[llength $slice_x]} {
        set aim [expr {[tcl::mathop::+ {*}$slice_x] / [llength $slice_x]}]
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
        foreach {clock spec} $scan_groups {
            lassign $spec count first
            if {$chain >= $first && $chain < $first + $count} {
                set aim [expr {$margin + $slice_width * ($chain - $first + 0.5) / $count}]
            }
        }
    }
    lappend groups [list [list $name] $aim]
}

# Groups are taken west to east by aim. Where a group would overlap the one
# before, the two merge into a run of pins at the pitch, placed where the
# mean of its members' offsets from their aims is zero, each group weighing
# by its pin count. The run stays within the slices' span.
proc run_left {run low high} {
    lassign $run members weight sum size
    return [expr {min(max($sum / $weight, $low), $high - $size)}]
}

set low $margin
set high [expr {$width - $margin}]
set runs {}
foreach group [lsort -real -index 1 $groups] {
    lassign $group names aim
    set weight [llength $names]
    set size [expr {$weight * $pin_pitch}]
    set run [list [list $names] $weight [expr {$weight * ($aim - $size / 2)}] $size]
    while {[llength $runs]} {
        set last [lindex $runs end]
        if {[run_left $last $low $high] + [lindex $last 3] <= [run_left $run $low $high] + 1e-6} {
            break
        }
        lassign $last last_members last_weight last_sum last_size
        lassign $run members weight sum size
        set run [list [concat $last_members $members] [expr {$last_weight + $weight}] \
            [expr {$last_sum + $sum - $weight * $last_size}] [expr {$last_size + $size}]]
        set runs [lrange $runs 0 end-1]
    }
    lappend runs $run
}
foreach run $runs {
    set x [run_left $run $low $high]
    foreach names [lindex $run 0] {
        foreach name $names {
            place_edge_pin $name south [expr {$x + $pin_pitch / 2}]
            set x [expr {$x + $pin_pitch}]
        }
    }
}

save_stage floorplan
set regions_file [open [stage_dir floorplan]/regions.tcl w]
puts $regions_file [list set region_boxes [list band 0 $band_bottom $width $band_top]]
puts $regions_file [list set density_limits {}]
close $regions_file
