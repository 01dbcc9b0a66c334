source flow/common/setup.tcl
set ::clock_tree_built 1
read_stage route
read_spef [stage_dir route]/$level.spef
set block [ord::get_db_block]
set chains_path $::env(CHAINS)

# arrival midway between early and late, as the tree's mean is taken
proc arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        error "no pin $pin_name"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at $pin_name"
    }
    return [expr {($early + $late) / 2}]
}

proc clock_pin {inst} {
    foreach name {CLK clk wclk rclk} {
        if {[llength [get_pins -quiet $inst/$name]]} {
            return $inst/$name
        }
    }
    error "no clock pin on $inst"
}

proc stats {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [format "%4d  min %6.1f  mean %6.1f  max %6.1f" [llength $values] \
        [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# macros against the registers that feed them
puts "corner $corner, clock arrivals in ps"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} {
        continue
    }
    set name [$inst getName]
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    set feeding {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        set start_name [get_full_name $start]
        if {[string match */CLK $start_name]} {
            lappend feeding [arrival $start_name]
        }
    }
    set pins {}
    foreach pin $macro_clock_pins {
        if {[llength [get_pins -quiet $name/$pin]]} {
            lappend pins [format "%s %.1f" $pin [arrival $name/$pin]]
        }
    }
    puts [format "macro %-40s %s  registers feeding it %s" $name [join $pins ", "] [stats $feeding]]
    set outputs [get_pins -quiet $name/* -filter "direction == output"]
    set write [find_timing_paths -to $inputs -path_delay max]
    set read [find_timing_paths -through $outputs -path_delay max]
    set hold [find_timing_paths -to $inputs -path_delay min]
    puts [format "macro %-40s setup in %.1f, setup out %.1f, hold in %.1f" $name \
        [get_property $write slack] [get_property $read slack] [get_property $hold slack]]
}

# capture minus launch arrival on the worst hold path into every pin that
# a hold buffer chain leads to
set file [open $chains_path]
set ends {}
foreach line [split [read $file] \n] {
    if {[llength $line] == 5} {
        lassign $line source source_master sink pin end_kind
        if {$end_kind in {macro register}} {
            lappend ends [list $sink $pin $end_kind]
        }
    }
}
close $file
set skews [dict create]
set slacks [dict create]
foreach end [lsort -unique $ends] {
    lassign $end sink pin end_kind
    set path [find_timing_paths -to [get_pins $sink/$pin] -path_delay min]
    if {![llength $path]} {
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    if {$end_kind eq "macro"} {
        set capture_pin [expr {[string match {w*} $pin] ? "wclk" : "rclk"}]
        if {![llength [get_pins -quiet $sink/$capture_pin]]} {
            set capture_pin clk
        }
        set group "macro input"
    } else {
        set capture_pin [lindex [split [clock_pin $sink] /] end]
        set group "register $pin"
    }
    set capture [arrival $sink/$capture_pin]
    dict lappend slacks $group [get_property $path slack]
    if {[llength [get_ports -quiet $start]]} {
        dict lappend skews "$group from a port" $capture
        continue
    }
    set launch_inst [get_full_name [get_cells -of_objects [get_pins $start]]]
    dict lappend skews $group [expr {$capture - [arrival [clock_pin $launch_inst]]}]
}
if {![dict size $skews]} {
    error "no hold buffer chain end in $chains_path"
}
dict for {group values} $skews {
    if {[string match {* from a port} $group]} {
        puts [format "%-26s capture arrival %s" $group [stats $values]]
    } else {
        puts [format "%-26s capture minus launch %s" $group [stats $values]]
    }
}
dict for {group values} $slacks {
    puts [format "%-26s hold slack %s" $group [stats $values]]
}
