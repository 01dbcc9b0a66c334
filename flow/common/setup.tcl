set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build_dir [file normalize build/$level]
set platform $::env(FLOW_HOME)/platforms/asap7

source $flow_dir/$level/settings.tcl

# corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
    read_lef build/$block/abstract/$block.lef
}

# timing views
set lib_dir $platform/lib/NLDM
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
    dict for {family release} $families {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$release
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
foreach block $blocks {
    read_liberty build/$block/abstract/${block}_$corner.lib
}

proc stage_dir {stage} {
    return $::build_dir/$stage
}

proc read_netlist {} {
    read_verilog $::build_dir/synth/$::level.v
    link_design $::level
    read_timing_constraints
    read_tool_settings
}

proc read_stage {stage} {
    read_db [stage_dir $stage]/$::level.odb
    read_timing_constraints
    read_tool_settings
}

# Settings that belong to the tool alone come from the file that the make
# include names, once a design is loaded.
proc read_tool_settings {} {
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
        uplevel #0 [list source $::env(PNR_HOOKS)]
    }
}

proc read_timing_constraints {} {
    read_sdc [file normalize constraints/$::level.sdc]
    source $::platform/setRC.tcl
    if {[info exists ::signal_layers]} {
        set_wire_rc -signal -layers $::signal_layers
    }
    if {[info exists ::layer_rc]} {
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
    }
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    file mkdir $dir
    write_db $dir/$::level.odb
    write_def $dir/$::level.def
}
