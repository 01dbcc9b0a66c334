lassign $argv level out_dir threads
set parameters [lrange $argv 3 end]
if {$level ni {ecmp_slice ecmp_top} || $out_dir eq "" || ![string is integer -strict $threads]} {
    error "usage: gatesyn tools/synth.tcl ecmp_slice|ecmp_top OUT_DIR THREADS ?NAME=VALUE ...?"
}
set_thread_count $threads
file mkdir $out_dir/reports $out_dir/reference

# slow corner libraries
# LVT comes first and is the only flavour for flops. the macros come last
# because their views are in ns and the first library sets the units.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach family {SIMPLE AO OA} {
        lappend libraries $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
    }
}
lappend libraries $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_128x64.lib
foreach library $libraries {
    read_liberty $library
}

# cells
# every flop must have a scan twin (DFFHQNx* to SDFHx*), so DFFHQx4, the
# falling-edge and asynchronous flops and the latches are barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_R

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library [list $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_128x64.lef]
flow_source $platform/setRC.tcl

# registers
# every register of the RTL keeps its name and its value, never the
# complement, so that sign-off's RTL check and the equivalence checker can
# pair them. constant and duplicate registers stay for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "ecmp_top"} {
    set_reset_inputs {core_rst_n fabric_rst_n}
} else {
    set_reset_inputs core_rst_n
}

# clock gates
# inferred gates get their test enable tied low. the scan swap must join
# every such pin to scan_en, or the registers behind a closed gate do not
# shift.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# design
set read_options [list -top $level]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
if {$level eq "ecmp_top"} {
    lappend read_options -blackbox ecmp_slice
}
read_rtl {*}$read_options [lsort [glob rtl/*.sv]]
link_design

# gates that the RTL places stay even where their enable is constant
set placed_gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $placed_gates]} {
    set_dont_touch $placed_gates
}

# constraints
# without SIGNOFF_MODE the SDC gives the merged view of all modes. port
# budgets count from the registers' mean clock arrival, so the ports must
# not lose or gain the estimated depth of the clock tree. clocks are taken
# as propagated, which drops that estimate, and the 22 ps of setup
# uncertainty stands for the skew.
unset -nocomplain ::env(SIGNOFF_MODE) ::env(TIMING_VIEWS)
read_sdc -read_dir /opt/signoff constraints/$level.sdc
set_propagated_clock [all_clocks]

# cells are built under a late derate of 10%, where layout and sign-off
# take 5%, to leave room for what placement, the scan flops and the clock
# tree lose
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out_dir/hints
write_hints $out_dir/hints

write_netlist $out_dir/$level.v
write_reference -findings $out_dir/reference/findings.txt $out_dir/reference/$level.v

# equivalence job
# the checker refuses inputs in its working folder, so it runs one folder up
set stage [file tail $out_dir]
set clocks [expr {$level eq "ecmp_top" ? {core_clk fabric_clk} : {core_clk}}]
set job [open $out_dir/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$stage/reference/$level.v', '$stage/reference/$level.v.boxes'\]"
puts $job "  - \['$stage/$level.v', '$stage/reference/$level.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]"
puts $job "clock_gates: as_enables"
puts $job "hints: \['$stage/hints'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'equiv/report.json'"
if {$level eq "ecmp_top"} {
    puts $job "reset: {core_rst_n: 0, fabric_rst_n: 0}"
    puts $job "control_rule: off"
} else {
    puts $job "reset: {core_rst_n: 0}"
}
puts $job "reset_cycles: 4"
close $job

# reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -format end > $out_dir/reports/endpoints.txt
report_checks -path_count 5 > $out_dir/reports/paths.txt
report_memories > $out_dir/reports/memories.txt

# flavours and flops
array set flavour {L 0 R 0 SL 0 other 0}
set flops 0
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
        incr flavour($tag)
    } else {
        incr flavour(other)
    }
    if {[string match DFF* $master]} {
        incr flops
    }
}
set summary [open $out_dir/reports/flavours.txt w]
puts $summary "cells $total"
puts $summary "flops $flops"
foreach {tag name} {L LVT R RVT SL SLVT other macros} {
    puts $summary [format "%-6s %6d %5.1f%%" $name $flavour($tag) [expr {100.0 * $flavour($tag) / $total}]]
}
close $summary
