set view $::env(CLOCK_VIEW)
set out_file $::env(OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}

proc slice_of {name} {
    if {[regexp {^(u_slice[0-9])/(.*)$} $name -> slice rest]} {
        return [list $slice $rest]
    }
    return [list {} $name]
}

# port register distances in the slice layout
# The registers are those that the flat trace found, by their names inside
# the slice, and every slice instance has the same layout.
if {$view eq "layout"} {
    set database $::env(DATABASE)
    set registers_file $::env(REGISTERS)
    foreach file [list $database $registers_file] {
        if {![file readable $file]} {
            error "missing $file"
        }
    }
    read_db $database
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]

    set file [open $registers_file]
    set pairs {}
    foreach line [split [read $file] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "register"} {
            lassign $fields - slice side port register
            dict set pairs [list $side $port $register] {}
        }
    }
    close $file
    if {![dict size $pairs]} {
        error "no port register in $registers_file"
    }

    set out [open $out_file w]
    foreach pair [lsort [dict keys $pairs]] {
        lassign $pair side port register
        set inst [$block findInst $register]
        if {$inst eq "NULL"} {
            error "no instance $register in $database"
        }
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            error "no pin shape of $port in $database"
        }
        set cell_box [$inst getBBox]
        set pin_box [$bterm getBBox]
        set dx [expr {abs(([$cell_box xMin] + [$cell_box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2.0}]
        set dy [expr {abs(([$cell_box yMin] + [$cell_box yMax]) - ([$pin_box yMin] + [$pin_box yMax])) / 2.0}]
        puts $out [format "distance %s %s %s %.3f" $side $port $register [expr {($dx + $dy) / $microns}]]
    }
    close $out
    puts "[dict size $pairs] port register distances written to $out_file"
    exit
}
if {$view ne "flat"} {
    error "unknown view $view"
}

# flat design at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set in_dir $::env(IN_DIR)
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
    error "unknown corner $corner"
}
foreach file {ecmp_slice.v ecmp_slice.spef ecmp_top.v ecmp_top.spef} {
    if {![file readable $in_dir/$file]} {
        error "missing $in_dir/$file"
    }
}
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    dict for {family release} $families {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release
    }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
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

# rising core_clk edge, midway between early and late
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cannot read the core_clk arrival at [get_full_name $pin]: [string trim $text]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers of the mean
# Rising-edge registers of core_clk count, and macros and clock gates are
# left out, as the constraints' reference takes them.
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
    }
    dict lappend sinks [lindex [slice_of [get_full_name $pin]] 0] [arrival $pin]
}
set all_sinks [concat {*}[dict values $sinks]]
set flat_mean [mean $all_sinks]

# The flat mean must equal the one that the constraints count from, or the
# registers above are not the ones that set the port budgets.
set reference [mean_clock_arrival core_clk]
if {abs($flat_mean - $reference) > 0.05} {
    error [format "flat mean %.2f ps over %d registers, but the constraints' mean is %.2f ps" \
        $flat_mean [llength $all_sinks] $reference]
}

# clock pins of all edge-triggered registers, for the trace
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
        dict set clock_pins [get_full_name $cell] $pin
    }
}

proc is_repeater {cell} {
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc inside {slice pins} {
    set found {}
    foreach pin $pins {
        if {[string match $slice/* [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

# West registers take the port at D through buffers and inverters, and
# through at most the given count of other gates. Each load is followed
# until it meets a register or one gate too many.
proc west_registers {slice port gates} {
    set found {}
    set pending {}
    foreach load [inside $slice [get_fanout -from $port -pin_levels 1]] {
        if {[get_property $load direction] eq "input"} {
            lappend pending [list $load 0 0]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item load stages passed
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $::clock_pins $name]} {
            if {[get_property $load lib_pin_name] eq "D" && ![dict exists $found $name]} {
                dict set found $name $stages
            }
            continue
        }
        if {![is_repeater $cell]} {
            if {$passed == $gates} {
                continue
            }
            incr passed
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
        foreach next [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pending [list $next [expr {$stages + 1}] $passed]
        }
    }
    return [lmap {name stages} $found {list $name $stages}]
}

# East registers drive the port through buffers and inverters alone.
proc east_registers {slice port} {
    set drivers {}
    foreach pin [inside $slice [get_fanin -to $port -pin_levels 1]] {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        }
    }
    if {[llength $drivers] != 1} {
        return {}
    }
    set driver [lindex $drivers 0]
    set stages 0
    while 1 {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $::clock_pins $name]} {
            return [list [list $name $stages]]
        }
        if {![is_repeater $cell]} {
            return {}
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return {}
        }
        incr stages
    }
}

set out [open $out_file w]
puts $out [format "corner %s" $corner]
puts $out [format "mean flat %.3f %d" $flat_mean [llength $all_sinks]]
set top_sinks [expr {[dict exists $sinks {}] ? [dict get $sinks {}] : {}}]
if {![llength $top_sinks]} {
    error "no register of the top's own"
}
puts $out [format "mean top %.3f %d" [mean $top_sinks] [llength $top_sinks]]

foreach slice $slices {
    if {![dict exists $sinks $slice]} {
        error "no register in $slice"
    }
    set pin_arrival [arrival [get_pins $slice/core_clk]]
    puts $out [format "slice %s pin %.3f mean %.3f %d" $slice $pin_arrival [mean [dict get $sinks $slice]] \
        [llength [dict get $sinks $slice]]]

    foreach side {west east} ports [list {west_valid west_desc[*]} {east_valid east_result[*]}] {
        set count 0
        foreach port [get_pins [lmap port $ports {string cat $slice/ $port}]] {
            set port_name [lindex [slice_of [get_full_name $port]] 1]
            if {$side eq "east"} {
                set registers [east_registers $slice $port]
            } else {
                # as in the floorplan, a port that a synchronous reset
                # holds (west_valid) reaches its register through one gate
                set registers [west_registers $slice $port 0]
                if {![llength $registers]} {
                    set registers [west_registers $slice $port 1]
                }
            }
            if {![llength $registers]} {
                puts $out [format "unmatched %s %s %s" $slice $side $port_name]
            }
            foreach found $registers {
                lassign $found register stages
                set time [arrival [dict get $clock_pins $register]]
                puts $out [format "register %s %s %s %s %.3f %d" $slice $side $port_name \
                    [lindex [slice_of $register] 1] $time $stages]
                incr count
            }
        }
        if {!$count} {
            error "$slice: no $side port register found"
        }
        puts "$slice: $count $side port registers"
    }
}
close $out
puts "clock arrivals at the $corner corner written to $out_file"
