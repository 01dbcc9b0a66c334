set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
set failures 0
set items 0

proc item {level name passed text} {
    incr ::items
    if {!$passed} {
        incr ::failures
    }
    puts [format "%-4s %-10s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $level $name $text]
}

# An item whose figures cannot be read fails with the error.
proc check {level name body} {
    if {[catch {uplevel 1 $body} message]} {
        item $level $name 0 "cannot be checked: $message"
    }
}

proc load_def {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        odb::read_lef $db $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x32 fakeregfile_128x64} {
        odb::read_lef $db $::platform/lef/$macro.lef
    }
    if {[file readable $::build/ecmp_slice/abstract/ecmp_slice.lef]} {
        odb::read_lef $db $::build/ecmp_slice/abstract/ecmp_slice.lef
    }
    odb::read_def [$db getTech] $path
    return [[$db getChip] getBlock]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $area
}

proc box {object} {
    set rect [expr {[string match *dbRow* $object] || [string match *dbInst* $object] ? [$object getBBox] : $object}]
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}]
}

proc row_area {block} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return $area
}

proc top_layer {level} {
    set limits [open signoff/$level.limits.toml]
    set text [read $limits]
    close $limits
    if {![regexp {\ntop_layer\s*=\s*"(M[0-9])"} $text -> layer]} {
        error "no top_layer in signoff/$level.limits.toml"
    }
    return $layer
}

proc layer_number {name} {
    if {![regexp {^M([0-9])$} $name -> number]} {
        error "unknown layer $name"
    }
    return $number
}

# side of the die that a pin lies on, and its layer
proc pin_place {block bterm} {
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                return [list west $layer $x $y]
            } elseif {[$box xMax] >= [$die xMax]} {
                return [list east $layer $x $y]
            } elseif {[$box yMin] <= [$die yMin]} {
                return [list south $layer $x $y]
            } elseif {[$box yMax] >= [$die yMax]} {
                return [list north $layer $x $y]
            }
            return [list inside $layer $x $y]
        }
    }
    return [list unplaced none 0 0]
}

proc check_pins {level block rules} {
    foreach {patterns side layer} $rules {
        set count 0
        set wrong {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            incr count
            lassign [pin_place $block $bterm] pin_side pin_layer
            if {$pin_side ne $side || $pin_layer ne $layer} {
                lappend wrong "$name ($pin_side $pin_layer)"
            }
        }
        set text "$count of $patterns on the $side edge on $layer"
        if {[llength $wrong]} {
            append text ", off: [lrange $wrong 0 4]"
        }
        item $level pins [expr {$count > 0 && [llength $wrong] == 0}] $text
    }
}

proc check_orientations {level block masters} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $masters} {
            continue
        }
        set orient [$inst getOrient]
        item $level orientation [expr {$orient in {R0 R180 MX MY}}] "[$inst getName] $master $orient"
    }
}

# The clock domain of a flop is the port that its clock pin traces back to,
# through buffers, inverters and clock gates.
proc clock_port {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set pin ""
        foreach input {CLK A} {
            set candidate [$driver findITerm $input]
            if {$candidate ne "NULL"} {
                set pin $candidate
                break
            }
        }
        if {$pin eq ""} {
            return ""
        }
    }
    return ""
}

# A chain runs from scan_in[n] through SI pins to scan_out[n]. Buffers and
# inverters that repair added on the way are passed through.
proc trace_chain {block index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_in\[$index\] has no net"
    }
    set nets [list [$bterm getNet]]
    set flops {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
                return $flops
            }
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set name [[$pin getMTerm] getName]
            if {[is_scan_flop $inst] && $name eq "SI"} {
                lappend flops $inst
                lappend nets [[$inst findITerm QN] getNet]
            } elseif {![is_scan_flop $inst] && [$pin isInputSignal] &&
                      [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    error "chain $index does not reach scan_out\[$index\]"
}

proc check_chains {level block groups {inside ""}} {
    set chained {}
    foreach {clock spec} $groups {
        lassign $spec count first
        set lengths {}
        for {set index $first} {$index < $first + $count} {incr index} {
            check $level "chain $index" {
                set flops [trace_chain $block $index]
                set foreign {}
                foreach flop $flops {
                    dict set chained $flop 1
                    if {[clock_port $flop] ne $clock} {
                        lappend foreign [$flop getName]
                    }
                }
                lappend lengths [llength $flops]
                dict set domain_lengths $clock $lengths
                item $level "chain $index" [expr {[llength $foreign] == 0 && [llength $flops] > 0}] \
                    "[llength $flops] flops on $clock[expr {[llength $foreign] ? ", others: [lrange $foreign 0 2]" : ""}]"
                if {$inside ne ""} {
                    set outside 0
                    foreach flop $flops {
                        if {![inside [box $flop] $inside]} {
                            incr outside
                        }
                    }
                    item $level "chain $index" [expr {$outside == 0}] "$outside flops outside the band"
                }
            }
        }
    }
    set flops 0
    set left 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr flops
            if {![dict exists $chained $inst]} {
                incr left
            }
        }
    }
    item $level scan [expr {$left == 0 && $flops > 0}] "$left of $flops scan flops in no chain"
    foreach {clock spec} $groups {
        if {![info exists domain_lengths] || ![dict exists $domain_lengths $clock]} {
            item $level scan 0 "no chain on $clock could be traced"
            continue
        }
        set lengths [dict get $domain_lengths $clock]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
        item $level scan [expr {$spread <= 10.0}] \
            [format "%d chains on %s of %d to %d flops, %.1f%% apart (10%% at most)" [llength $lengths] $clock $shortest $longest $spread]
    }
}

proc check_layers {level block settings} {
    set top [top_layer $level]
    set max_layer [dict get $settings max_layer]
    item $level routing [expr {$max_layer eq $top}] "signal layers end at $max_layer, the limit is $top"
    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_place $block $bterm] side layer
        if {$layer ne "none" && [layer_number $layer] > [layer_number $top]} {
            lappend high [$bterm getName]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [[$net getWire] getShapes] {
            if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > [layer_number $top]} {
                lappend high [$net getName]
                break
            }
        }
    }
    item $level routing [expr {[llength $high] == 0}] "[llength $high] pins or wires above $top"
}

# The outer end of every signal pin of a macro must lie at least 12 nm
# from each vertical M3 and M5 track of the block, or the router's via on
# that track stands half outside the pin. Tracks are read from the DEF.
proc vertical_tracks {block layer} {
    set grid [$block findTrackGrid [[[$block getDb] getTech] findLayer $layer]]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
        error "no vertical $layer tracks in the DEF"
    }
    lassign [$grid getGridPatternX 0] origin count step
    return [list $origin $step]
}

proc check_pin_ends {level block macro} {
    set dbu [$block getDbUnitsPerMicron]
    set west [expr {[$macro getOrient] in {R0 MX}}]
    set ends {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend ends [expr {$west ? [$box xMin] : [$box xMax]}]
    }
    if {[llength $ends] == 0} {
        error "[$macro getName] has no signal pins"
    }
    set ends [lsort -integer -unique $ends]
    set worst ""
    foreach layer {M3 M5} {
        lassign [vertical_tracks $block $layer] origin step
        foreach end $ends {
            set gap [expr {($end - $origin) % $step}]
            set gap [expr {min($gap, $step - $gap)}]
            if {$worst eq "" || $gap < [lindex $worst 0]} {
                set worst [list $gap $layer]
            }
        }
    }
    lassign $worst gap layer
    set limit [expr {round(0.012 * $dbu)}]
    item $level pin-ends [expr {$gap >= $limit}] \
        [format "%s: %d pin ends at x = %s, nearest track %.3f um away on %s (0.012 um at least)" \
            [$macro getName] [llength $ends] [join [lmap end $ends {format %.3f [microns $block $end]}] ", "] \
            [microns $block $gap] $layer]
}

proc read_settings {level} {
    set interp [interp create -safe]
    set builtin [$interp eval info vars]
    set file [open flow/$level/settings.tcl]
    $interp eval [read $file]
    close $file
    set settings {}
    foreach name [$interp eval info vars] {
        if {$name in $builtin} {
            continue
        }
        dict set settings $name [$interp eval set $name]
    }
    interp delete $interp
    return $settings
}

# slice
set level ecmp_slice
set block ""
check $level settings {
    set slice [read_settings $level]
    set block [load_def $build/$level/place/$level.def]
    check_layers $level $block $slice
}

check $level utilization {
    set start_block [load_def $build/$level/scan/$level.def]
    set start [expr {[cell_area $start_block] / [row_area $start_block]}]
    item $level utilization [expr {abs($start - 0.62) <= 0.01}] \
        [format "%.1f%% of the rows at the start, with scan flops (62%%)" [expr {100 * $start}]]
}

check $level floorplan {
    if {$block eq ""} {
        error "no placed design"
    }
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    item $level outline [expr {$aspect >= 2.7 && $aspect <= 3.3}] \
        [format "%.1f x %.1f um, %.2f to 1 west to east (about 3 to 1)" [microns $block [$die dx]] [microns $block [$die dy]] $aspect]
    set placed [expr {[cell_area $block] / [row_area $block]}]
    item $level utilization [expr {$placed <= 0.70}] [format "%.1f%% of the rows after placement (70%% at most)" [expr {100 * $placed}]]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    item $level macros [expr {[llength $macros] == 11}] "[llength $macros] macros (11)"
    check_orientations $level $block {fakeram7_256x32 fakeregfile_128x64}

    # Pins face west in R0 and MX, east in MY and R180. The strip in front
    # of them holds no row, and logic must lie beyond it.
    set keepout [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set die_box [box $die]
    foreach macro $macros {
        lassign [box $macro] x0 y0 x1 y1
        if {[$macro getOrient] in {R0 MX}} {
            set strip [list [expr {$x0 - $keepout}] $y0 $x0 $y1]
        } else {
            set strip [list $x1 $y0 [expr {$x1 + $keepout}] $y1]
        }
        set blocked 0
        foreach row [$block getRows] {
            if {[overlap [box $row] $strip]} {
                incr blocked
            }
        }
        set faces_die [expr {![inside $strip $die_box]}]
        item $level keep-out [expr {$blocked == 0 && !$faces_die}] \
            "[$macro getName] [$macro getOrient]: $blocked rows in the 2 um strip at its pins[expr {$faces_die ? ", pins face the die edge" : ""}]"
        check_pin_ends $level $block $macro
        foreach other $macros {
            if {$other ne $macro && [overlap [box $other] [box $macro]]} {
                item $level macros 0 "[$macro getName] overlaps [$other getName]"
            }
        }
    }

    check_pins $level $block {
        {west_valid west_desc*} west M4
        {east_valid east_result*} east M4
        {core_clk core_rst_n cfg_* tbl_* ivl_* link_* list_* move_* bist_* scan_*} south M5
    }
    lassign [pin_place $block [$block findBTerm core_clk]] side layer x
    set offset [expr {abs([microns $block $x] - [microns $block [$die dx]] / 2)}]
    item $level pins [expr {$side eq "south" && $offset <= 1.0}] [format "core_clk %.2f um from the middle of the south edge" $offset]

    check_chains $level $block [dict get $slice scan_groups]
}

# top
set level ecmp_top
set block ""
check $level settings {
    set top [read_settings $level]
    set block [load_def $build/$level/place/$level.def]
    check_layers $level $block $top
}

check $level floorplan {
    if {$block eq ""} {
        error "no placed design"
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ecmp_slice"} {
            dict set slices [$inst getName] $inst
        }
    }
    item $level slices [expr {[dict size $slices] == 6}] "[dict size $slices] instances of ecmp_slice (6)"
    check_orientations $level $block ecmp_slice

    # north to south, mirrored below the band, plain channels between
    set limit [expr {12.0 * $dbu}]
    set above ""
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5} expected {R0 R0 R0 MX MX MX} {
        set inst [dict get $slices $name]
        set box [$inst getBBox]
        item $level slices [expr {[$inst getOrient] eq $expected}] "$name [$inst getOrient] ($expected)"
        set west [expr {[$box xMin] - [$die xMin]}]
        set east [expr {[$die xMax] - [$box xMax]}]
        item $level channels [expr {$west > 0 && $west <= $limit && $east > 0 && $east <= $limit}] \
            [format "%s west %.2f um, east %.2f um (12 um at most)" $name [microns $block $west] [microns $block $east]]
        if {$above ne ""} {
            set gap [expr {[[$above getBBox] yMin] - [$box yMax]}]
            if {$name eq "u_slice3"} {
                set band [list [$die xMin] [$box yMax] [$die xMax] [[$above getBBox] yMin]]
                item $level band [expr {$gap > $limit}] [format "band between u_slice2 and u_slice3 %.2f um" [microns $block $gap]]
            } else {
                item $level channels [expr {$gap > 0 && $gap <= $limit}] \
                    [format "%s to %s %.2f um (12 um at most)" [$above getName] $name [microns $block $gap]]
            }
        }
        set above $inst
    }

    check_pins $level $block {
        {west?_valid west?_desc*} west M4
        {east?_valid east?_result*} east M4
        {core_clk core_rst_n} west M4
        {fabric_clk fabric_rst_n ahb_* scan_en scan_mode mbist_* scan_in* scan_out*} south M7
    }
    lassign [pin_place $block [$block findBTerm core_clk]] side layer x y
    item $level pins [expr {$side eq "west" && $y > [lindex $band 1] && $y < [lindex $band 3]}] "core_clk enters on the $side edge at the band"

    check_chains $level $block [dict get $top scan_groups] $band
}

puts "$items items, $failures failed"
if {$failures || $items == 0} {
    exit 1
}
