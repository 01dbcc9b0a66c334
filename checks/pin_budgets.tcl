set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(BUDGET_VIEW)
set in_dir $::env(IN_DIR)
set out_file $::env(OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}
set macros {fakeram7_256x32 fakeregfile_128x64}

# pin groups of the slice
# Every port of the slice must fall in exactly one group, and every group
# must match a pin in every view, so a renamed port stops the run.
set groups {
    west {west_*}
    east {east_*}
    cfg {cfg_*}
    tbl {tbl_*}
    ivl {ivl_*}
    link {link_*}
    list {list_*}
    move {move_*}
    bist {bist_*}
    scan {scan_*}
    clock {core_clk}
    reset {core_rst_n}
}
if {[info exists ::env(BUDGET_GROUPS)]} {
    set groups $::env(BUDGET_GROUPS)
}

# design of the view
# slice: the slice's final DEF with its extraction, one corner.
# top: the top's final database on the slices' timing views, one corner.
# flat: both final netlists with their extraction, both corners.
foreach level {ecmp_slice ecmp_top} {
    if {![file readable $in_dir/$level.spef]} {
        error "missing SPEF $in_dir/$level.spef"
    }
}
switch $view {
    slice {
        # The slice alone runs in sign-off's timer, which reads an output
        # delay's reference pin on the data's side (late for setup, early for
        # hold). The layout tool takes the other side with pessimism credit,
        # which put the outputs about 30 ps below sign-off.
        set ::env(LEVEL) ecmp_slice
        set ::clock_tree_built 1
        source flow/common/setup.tcl
        read_def $build_dir/final/ecmp_slice.def
        read_spef $in_dir/ecmp_slice.spef
        read_timing_constraints
        # a load set after the extraction is timed only once it is read again
        read_spef $in_dir/ecmp_slice.spef
    }
    top {
        set ::env(LEVEL) ecmp_top
        set ::clock_tree_built 1
        source flow/common/setup.tcl
        read_stage final
        read_spef $in_dir/ecmp_top.spef
        # port delays count from the mean register arrival, which needs the wires
        read_timing_constraints
    }
    flat {
        define_corners slow fast
        set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
        foreach corner {slow fast} tag {SS FF} {
            foreach vt {RVT LVT SLVT} {
                dict for {family release} $families {
                    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release
                }
            }
            foreach macro $macros {
                read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
            }
        }
        read_verilog $in_dir/ecmp_slice.v
        read_verilog $in_dir/ecmp_top.v
        link_design -hier -no_black_boxes ecmp_top
        read_spef $in_dir/ecmp_top.spef
        foreach slice $slices {
            read_spef -path $slice $in_dir/ecmp_slice.spef
        }
        set ::clock_tree_built 1
        read_sdc constraints/ecmp_top.sdc
        set_propagated_clock [all_clocks]
    }
    default {
        error "unknown view $view"
    }
}

proc group_pins {pattern direction} {
    set filter "direction == $direction"
    if {$::view eq "slice"} {
        return [get_ports -quiet -filter $filter $pattern]
    }
    set pins {}
    foreach slice $::slices {
        lappend pins {*}[get_pins -quiet -filter $filter $slice/$pattern]
    }
    return $pins
}

proc slice_of {name} {
    if {[regexp {^(u_slice[0-9])/(.*)$} $name -> slice rest]} {
        return [list $slice $rest]
    }
    return [list {} $name]
}

# The slice pin that a flat path crosses is named by the net of the first
# pin inside the slice (a path into it) or the last (a path out of it).
proc crossing {pins} {
    set previous ""
    foreach pin $pins {
        if {$previous ne "" && [lindex [slice_of $pin] 0] ne [lindex [slice_of $previous] 0]} {
            set inner [expr {[lindex [slice_of $pin] 0] ne "" ? $pin : $previous}]
            return [get_full_name [get_nets -of_objects [get_pins $inner]]]
        }
        set previous $pin
    }
    error "no slice edge on the path [lindex $pins 0] -> [lindex $pins end]"
}

proc path_pins {path} {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    return $pins
}

# a path through a macro rests on its typical-only view
proc through_macro {pins} {
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
        if {[llength $cell] && [get_property $cell ref_name] in $::macros} {
            return 1
        }
    }
    return 0
}

# worst path of a group, direction and check
proc worst {pins direction side corner} {
    set through [expr {$::view eq "slice" ? ($direction eq "input" ? "-from" : "-to") : "-through"}]
    if {$::view eq "top" && $direction eq "input"} {
        set through -to
    }
    set corner_option [expr {$::view eq "flat" ? [list -corner $corner] : {}}]
    set found [find_timing_paths $through $pins -path_delay $side {*}$corner_option -sort_by_slack]
    if {![llength $found]} {
        return {none - -}
    }
    set path [lindex $found 0]
    foreach other $found {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    set pins_on_path [path_pins $path]
    switch $::view {
        slice {
            set pin [expr {$direction eq "input" ? [lindex $pins_on_path 0] : [lindex $pins_on_path end]}]
        }
        top {
            set names [lmap pin $pins {get_full_name $pin}]
            set pin -
            foreach name $pins_on_path {
                if {$name in $names} {
                    set pin $name
                    break
                }
            }
        }
        flat {
            set pin [crossing $pins_on_path]
        }
    }
    set basis [expr {$::view eq "top" || [through_macro $pins_on_path] ? "estimate" : "-"}]
    return [list [format %.1f [get_property $path slack]] $pin $basis]
}

# worst slack by group
set out [open $out_file w]
set corners [expr {$view eq "flat" ? {slow fast} : [list $corner]}]
foreach corner_name $corners {
    lassign [dict get {slow {setup max} fast {hold min}} $corner_name] check side
    dict for {group patterns} $groups {
        set matched 0
        foreach direction {input output} {
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[group_pins $pattern $direction]
            }
            if {![llength $pins]} {
                continue
            }
            incr matched [llength $pins]
            if {$group eq "clock"} {
                set result {clock - -}
            } else {
                set result [worst $pins $direction $side $corner_name]
            }
            puts $out [list $view $corner_name $check $group $direction {*}$result]
            if {$view eq "slice" && $group ne "clock"} {
                set buses {}
                foreach pin $pins {
                    dict lappend buses [regsub {\[[0-9]+\]$} [get_full_name $pin] {}] $pin
                }
                set untimed {}
                foreach name [lsort [dict keys $buses]] {
                    if {[lindex [worst [dict get $buses $name] $direction $side $corner_name] 0] eq "none"} {
                        lappend untimed $name
                    }
                }
                puts $out [list untimed $corner_name $check $group $direction $untimed]
            }
        }
        if {!$matched} {
            error "group $group ($patterns) matches no pin in the $view view"
        }
    }
}

# every slice port in one group
if {$view eq "slice"} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            dict set ports [$bterm getName] {}
        }
    }
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                set name [get_full_name $port]
                if {![dict exists $ports $name]} {
                    continue
                }
                if {[dict get $ports $name] ne ""} {
                    error "port $name is in groups [dict get $ports $name] and $group"
                }
                dict set ports $name $group
            }
        }
    }
    set loose [dict keys [dict filter $ports value {}]]
    if {[llength $loose]} {
        error "ports in no group: [lrange $loose 0 9]"
    }
}

# external delays of the slice ports
# The budget inside the slice is the cycle less these.
if {$view eq "slice" && $corner eq "slow"} {
    set scratch [file tempfile sdc_path .sdc]
    close $scratch
    write_sdc $sdc_path
    set file [open $sdc_path]
    set delays {}
    foreach line [split [read $file] \n] {
        if {[regexp {^set_(input|output)_delay ([0-9.]+) .*-max .*\[get_ports \{?(.+?)\}?\]$} $line -> kind value port]} {
            dict set delays $port [format %.0f $value]
        }
    }
    close $file
    file delete $sdc_path
    dict for {group patterns} $groups {
        foreach direction {input output} {
            set values {}
            foreach pattern $patterns {
                foreach port [get_ports -quiet -filter "direction == $direction" $pattern] {
                    set name [get_full_name $port]
                    if {[dict exists $delays $name]} {
                        lappend values "[dict get $delays $name]:[regsub {\[[0-9]+\]$} $name {}]"
                    } else {
                        lappend values "-:[regsub {\[[0-9]+\]$} $name {}]"
                    }
                }
            }
            if {[llength $values]} {
                puts $out [list budget - - $group $direction [lsort -unique $values]]
            }
        }
    }
    puts $out [list period - - core_clk - [get_property [get_clocks core_clk] period]]
}
close $out
puts "pin group slack of the $view view written to $out_file"
