set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build_dir [file normalize build/$level]
set platform $::env(FLOW_HOME)/platforms/asap7

source $flow_dir/$level/settings.tcl

# corners
# A stage that repairs hold names its corners before it sources this file.
# Every other session times one corner, the slow one unless CORNER says.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![info exists corners]} {
    set corners [list $corner]
}

# physical views
# The list is kept for the extraction of routed wires, which reads them
# again in a program of its own.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lef_files $platform/lef/$macro.lef
}
foreach block $blocks {
    lappend lef_files [file normalize build/$block/abstract/$block.lef]
}
foreach lef $lef_files {
    read_lef $lef
}

# timing views
set lib_dir $platform/lib/NLDM
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner_name $corners {
    set corner_tag [dict get {slow SS typical TT fast FF} $corner_name]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
    foreach vt {RVT LVT SLVT} {
        dict for {family release} $families {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$release
        }
    }
    foreach macro $macro_masters {
        read_liberty {*}$corner_option build/macro_libs/$macro.lib
    }
    foreach block $blocks {
        read_liberty {*}$corner_option build/$block/abstract/${block}_$corner_name.lib
    }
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

# routed extraction
# Routed wires are extracted by the program that sign-off extracts with,
# from a DEF of the session's layout (flow/common/extract_def.tcl), and
# the session reads the result. The layout tool's own extraction cuts a
# long straight wire into pieces of about 45 ohm, where sign-off's keeps
# it whole with its coupling at the far end: on the top's clock trunk the
# two differed by up to 10 ps at a slice's clock pin.
proc extract_routed {spef} {
    if {![info exists ::env(EXTRACTOR)] || $::env(EXTRACTOR) eq ""} {
        error "EXTRACTOR names no program to extract the routed wires with"
    }
    set stem [file rootname $spef]
    write_def $stem.extract.def
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
            lappend cuts [$layer getName] [$layer getResistance]
        }
    }
    set ::env(EXTRACT_LEFS) $::lef_files
    set ::env(EXTRACT_DEF) $stem.extract.def
    set ::env(EXTRACT_CUTS) $cuts
    set ::env(EXTRACT_RULES) $::platform/rcx_patterns.rules
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    if {[catch {exec {*}$::env(EXTRACTOR) $::flow_dir/common/extract_def.tcl >& $stem.extract.log}]} {
        error "the extraction of $spef failed, see $stem.extract.log"
    }
    set file [open $stem.extract.log]
    set done [regexp -line {^extract_def: done$} [read $file]]
    close $file
    if {!$done || ![file exists $spef] || [file size $spef] == 0} {
        error "the extraction wrote no $spef, see $stem.extract.log"
    }
    file delete $stem.extract.def
    # With several corners loaded, each reads the file for itself: read
    # once, the fast corner's hold was seen 6 ps off sign-off's.
    if {[llength $::corners] > 1} {
        foreach corner_name $::corners {
            read_spef -corner $corner_name $spef
        }
    } else {
        read_spef $spef
    }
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

# Options that only the installed router knows are kept with its other
# settings, and a stage adds them to the plain command.
proc tool_options {command} {
    if {[info exists ::tool_options] && [dict exists $::tool_options $command]} {
        return [dict get $::tool_options $command]
    }
    return {}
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
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_wire_rc -clock -layer $::clock_layer
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    file mkdir $dir
    write_db $dir/$::level.odb
    write_def $dir/$::level.def
}

# port groups
# Buffers between a fenced port register and its pin join the register's
# group, so that they stand in the fence beside it rather than outside.
# A register's output may also feed the next scan flop.
proc join_port_groups {} {
    set block [ord::get_db_block]
    set joined 0
    foreach group [$block getGroups] {
        if {![string match *_ports_* [$group getName]]} {
            continue
        }
        foreach register [$group getInsts] {
            foreach pin [$register getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set name [[$pin getMTerm] getName]
                if {$name eq "D"} {
                    set direction input
                } elseif {$name in {Q QN}} {
                    set direction output
                } else {
                    continue
                }
                incr joined [join_path $group $net $direction]
            }
        }
    }
    return $joined
}

proc join_path {group net direction} {
    set cells {}
    set at_port 0
    for {set depth 0} {$depth < 12 && !$at_port} {incr depth} {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} {
                lappend loads [$pin getInst]
            }
        }
        set at_port [llength [$net getBTerms]]
        if {[llength $loads] != ($direction eq "output" && $at_port ? 0 : 1)} {
            return 0
        }
        if {$at_port} {
            break
        }
        if {$direction eq "input"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return 0
            }
            set cell [$driver getInst]
        } else {
            set cell [lindex $loads 0]
        }
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
            return 0
        }
        lappend cells $cell
        set next ""
        foreach pin [$cell getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            if {$direction eq "input" ? [$pin isInputSignal] : [$pin isOutputSignal]} {
                set next [$pin getNet]
            }
        }
        if {$next eq ""} {
            return 0
        }
        set net $next
    }
    if {!$at_port} {
        return 0
    }
    set joined 0
    foreach cell $cells {
        set current [$cell getGroup]
        if {$current ne "NULL" && [$current getName] eq [$group getName]} {
            continue
        }
        if {$current ne "NULL"} {
            $current removeInst $cell
        }
        $group addInst $cell
        incr joined
    }
    return $joined
}

# supply vias with a single cut
# A via of the grid with one cut carries a strap's current through one
# cut and is left only where a strap grazes another one's end. The grid
# stage and the final stage log the count, and stop on any.
proc single_cut_supply_vias {} {
    set block [ord::get_db_block]
    set single {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set cuts 0
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        incr cuts
                    }
                }
                if {$cuts == 1} {
                    dict incr single [$via getName]
                }
            }
        }
    }
    return $single
}

proc report_single_cut_vias {stage} {
    set single [single_cut_supply_vias]
    set total [tcl::mathop::+ 0 {*}[dict values $single]]
    puts "$stage: $total supply vias with a single cut[expr {$total ? " ([join $single {, }])" : ""}]"
    return $total
}
