set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(LEVEL_VIEW)
set mode $::env(SIGNOFF_MODE)
set paths_file $::env(PATHS)
set path_count 8

# design of the view
# flat: both final netlists with their own extraction, both corners.
# top: the top's final database on the slices' timing views, one corner.
# slice: the slice's routed database alone, one corner.
switch $view {
    flat {
        set in_dir $::env(IN_DIR)
        define_corners slow fast
        set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
        foreach corner {slow fast} tag {SS FF} {
            foreach vt {RVT LVT SLVT} {
                dict for {family release} $families {
                    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release
                }
            }
            foreach macro {fakeram7_256x32 fakeregfile_128x64} {
                read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
            }
        }
        read_verilog $in_dir/ecmp_slice.v
        read_verilog $in_dir/ecmp_top.v
        link_design -hier -no_black_boxes ecmp_top
        read_spef $in_dir/ecmp_top.spef
        foreach slice {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5} {
            read_spef -path $slice $in_dir/ecmp_slice.spef
        }
        set ::clock_tree_built 1
        read_sdc constraints/ecmp_top.sdc
        set_propagated_clock [all_clocks]
    }
    top - slice {
        set ::clock_tree_built 1
        source flow/common/setup.tcl
        set stage [expr {$view eq "top" ? "final" : "route"}]
        read_stage $stage
        read_spef build/$level/abstract/${level}_$corner.spef
    }
    default {
        error "unknown view $view"
    }
}

proc slice_of {name} {
    if {[regexp {^(u_slice[0-9])/(.*)$} $name -> slice rest]} {
        return [list $slice $rest]
    }
    return [list {} $name]
}

# The slice port that a flat path crosses is the slice's net at the first
# pin inside the slice (a path into it) or the last (a path out of it),
# which carries the port's name.
proc crossing {pins} {
    set previous ""
    foreach pin $pins {
        lassign [slice_of $pin] slice
        if {$previous ne "" && $slice ne [lindex [slice_of $previous] 0]} {
            set inner [expr {$slice ne "" ? $pin : $previous}]
            set net [get_full_name [get_nets -of_objects [get_pins $inner]]]
            if {![llength [get_pins -quiet $net]]} {
                error "no slice pin named after the net $net of $inner"
            }
            return $net
        }
        set previous $pin
    }
    return "-"
}

proc object {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return $port
    }
    return [get_pins $name]
}

# the start of a path as -from takes it: a port or the launching cell
proc start_option {name} {
    if {[llength [get_ports -quiet $name]]} {
        return [list -from [get_ports $name]]
    }
    return [list -from [get_cells -of_objects [get_pins $name]]]
}

proc slack {options side corner} {
    set found [find_timing_paths {*}$options -path_delay $side {*}$corner]
    if {![llength $found]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $found 0] slack]]
}

# a row of the list: check, corner, flat slack, start, end and the slice
# pin that the path crosses
proc path_row {path check corner} {
    set pins {}
    foreach point [get_property $path points] {
        if {[catch {get_property $point pin} pin]} {
            puts "no pins of the path to [get_full_name [get_property $path endpoint]]: $pin"
            set pins {}
            break
        }
        lappend pins [get_full_name $pin]
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set port [crossing $pins]
    if {![llength $pins] && [lindex [slice_of $start] 0] ne [lindex [slice_of $end] 0]} {
        set port ?
    }
    return [list $check $corner [format %.1f [get_property $path slack]] $start $end $port]
}

# worst flat paths
# Each corner's worst setup and hold paths, one to an endpoint, go to the
# list with the slice pin that they cross, and so do the worst of those
# that lie wholly inside a slice, each once for all six slices.
set search_count 5000
if {$view eq "flat"} {
    set out [open $paths_file w]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set found [find_timing_paths -path_delay $side -corner $corner -group_path_count $search_count \
                -endpoint_path_count 1 -sort_by_slack]
            set inside {}
            set seen {}
            foreach path $found {
                lassign [slice_of [get_full_name [get_property $path startpoint]]] start_slice start_local
                lassign [slice_of [get_full_name [get_property $path endpoint]]] end_slice end_local
                if {$start_slice eq "" || $start_slice ne $end_slice || "$start_local $end_local" in $seen} {
                    continue
                }
                lappend seen "$start_local $end_local"
                lappend inside $path
                if {[llength $inside] == $path_count / 2} {
                    break
                }
            }
            foreach path [concat [lrange $found 0 [expr {$path_count - 1}]] $inside] {
                puts $out [path_row $path $check $corner]
            }
        }
    }

    # hold across the slice edges
    # In func the worst hold paths of the fast corner from the top's west
    # pins into the slices, and from the slices to its east pins, go to the
    # list as well, one to an endpoint, marked with their edge.
    if {$mode eq "func"} {
        set edges [list \
            west [list -from [get_ports {west*_desc* west*_valid}] -through [get_pins {u_slice*/west_desc* u_slice*/west_valid}]] \
            east [list -through [get_pins {u_slice*/east_result* u_slice*/east_valid}] -to [get_ports {east*_result* east*_valid}]]]
        dict for {edge options} $edges {
            set found [find_timing_paths {*}$options -path_delay min -corner fast -group_path_count $path_count \
                -endpoint_path_count 1 -sort_by_slack]
            if {[llength $found] < $path_count} {
                error "[llength $found] hold paths across the slices' $edge edge"
            }
            foreach path [lrange $found 0 [expr {$path_count - 1}]] {
                set row [path_row $path hold fast]
                if {![string match u_slice*/${edge}_* [lindex $row 5]]} {
                    error "the hold path [lindex $row 3] -> [lindex $row 4] crosses no $edge slice pin"
                }
                puts $out [list {*}$row $edge]
            }
        }
    }
    close $out
    puts "flat paths written to $paths_file"
    exit
}

# the same paths at one level
set file [open $paths_file]
set rows [split [string trim [read $file]] \n]
close $file
set out [open $::env(OUT) w]
foreach row $rows {
    lassign $row check path_corner flat_slack start end port edge
    if {$path_corner ne $corner} {
        continue
    }
    if {$port eq "?"} {
        puts $out [list $check $corner $flat_slack - $start $end $port {*}$edge]
        continue
    }
    set side [expr {$check eq "setup" ? "max" : "min"}]
    lassign [slice_of $start] start_slice start_local
    lassign [slice_of $end] end_slice end_local
    set options {}
    if {$view eq "top"} {
        if {$start_slice ne "" && $start_slice eq $end_slice} {
            set options {}
        } elseif {$end_slice ne ""} {
            set options [list {*}[start_option $start] -to [get_pins $port]]
        } elseif {$start_slice ne ""} {
            set options [list -through [get_pins $port] -to [object $end]]
        } else {
            set options [list {*}[start_option $start] -to [object $end]]
        }
    } else {
        set port_local [lindex [slice_of $port] 1]
        if {$start_slice eq "" && $end_slice eq ""} {
            set options {}
        } elseif {$start_slice ne "" && $start_slice eq $end_slice} {
            set options [list {*}[start_option $start_local] -to [object $end_local]]
        } elseif {$end_slice ne ""} {
            set options [list -through [get_ports $port_local] -to [object $end_local]]
        } else {
            set options [list {*}[start_option $start_local] -to [get_ports $port_local]]
        }
    }
    set level_slack [expr {[llength $options] ? [slack $options $side {}] : "-"}]
    puts $out [list $check $corner $flat_slack $level_slack $start $end $port {*}$edge]
}
close $out
puts "slack of the flat paths in the $view view written to $::env(OUT)"
