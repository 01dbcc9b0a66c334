set corners {slow fast}
source flow/common/setup.tcl
set stage $::env(STAGE)
set out_file $::env(OUT)
read_stage $stage
set ::clock_tree_built 1
read_timing_constraints
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner_name $corners {
        read_spef -corner $corner_name $::env(SPEF)
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc rise_arrival {pin corner_name} {
    with_output_to_variable text [list report_arrival -scene $corner_name -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cannot read the core_clk arrival at [get_full_name $pin]: [string trim $text]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        return [dict get {SL SLVT L LVT R RVT} $vt]
    }
    return -
}

# routed length by layer, or the span of the net's pins before routing
proc net_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set lengths {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last ""
        while {[set op [$decoder next]] != 7} {
            if {$op in {0 1 2}} {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            if {$op in {3 4}} {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths $layer $length
                }
                set last $point
            }
        }
        return [join [lmap {layer length} $lengths {format "%s %.1f" $layer [expr {$length / double($::dbu)}]}] ", "]
    }
    set box [$net getTermBBox]
    return [format "span %.1f" [expr {([$box dx] + [$box dy]) / double($::dbu)}]]
}

# From each slice's clock pin back to the port, buffer by buffer.
set out [open $out_file w]
puts $out "parasitics $parasitics stage $stage"
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        lappend slices [$inst getName]
    }
}
foreach inst [lsort -dictionary $slices] {
    set pin_term [[$block findInst $inst] findITerm core_clk]
    set stages {}
    set net [$pin_term getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] == 0} {
                error "$inst/core_clk: the clock net [$net getName] has no driver"
            }
            break
        }
        set cell [$driver getInst]
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            error "$inst/core_clk: [$cell getName] has no input on the way to the port"
        }
        set stages [linsert $stages 0 [list $cell $driver $input $net]]
        set net [$input getNet]
    }
    set port_net $net
    set previous {}
    foreach corner_name $corners {
        dict set previous $corner_name [rise_arrival [get_ports core_clk] $corner_name]
    }
    puts $out "slice $inst stages [llength $stages] port_net [net_wire $port_net]"
    foreach item $stages {
        lassign $item cell driver input net
        set master [[$cell getMaster] getName]
        set fields {}
        foreach corner_name $corners {
            set at_input [rise_arrival [get_pins [$cell getName]/[[$input getMTerm] getName]] $corner_name]
            set at_output [rise_arrival [get_pins [$cell getName]/[[$driver getMTerm] getName]] $corner_name]
            lappend fields [format "%s wire %.1f cell %.1f at %.1f" $corner_name \
                [expr {$at_input - [dict get $previous $corner_name]}] [expr {$at_output - $at_input}] $at_output]
            dict set previous $corner_name $at_output
        }
        puts $out [format "stage %s %s %s %s | fanout %d | %s" $inst [$cell getName] $master [vt_of $master] \
            [expr {[llength [$net getITerms]] - 1}] [join $fields " | "]]
        puts $out "wire [$net getName]: [net_wire $net]"
    }
    set fields {}
    foreach corner_name $corners {
        set at_pin [rise_arrival [get_pins $inst/core_clk] $corner_name]
        lappend fields [format "%s wire %.1f at %.1f" $corner_name [expr {$at_pin - [dict get $previous $corner_name]}] $at_pin]
    }
    puts $out "pin $inst/core_clk | [join $fields { | }]"
}

# buffers of the clock trees, by cell
set masters {}
set nets {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
        set cell [$pin getInst]
        if {![$pin isInputSignal] || [dict exists $seen [$cell getName]]} {
            continue
        }
        set master [[$cell getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            continue
        }
        dict set seen [$cell getName] 1
        dict incr masters $master
        foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts $out "clock_buffers [dict size $seen] [join [lmap master [lsort [dict keys $masters]] {format "%s %d" $master [dict get $masters $master]}] {, }]"

# mean of the top's own registers at each corner
foreach corner_name $corners {
    set arrivals {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
            continue
        }
        lappend arrivals [rise_arrival $pin $corner_name]
    }
    puts $out [format "top_registers %s %d mean %.1f" $corner_name [llength $arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
}
close $out
puts "clock paths written to $out_file"
