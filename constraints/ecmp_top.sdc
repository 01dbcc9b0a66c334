proc sdc_setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# sign-off names one mode at a time. synthesis and the layout flow leave it
# unset and get all modes at once, with the mode pins free, so that BIST
# paths are built for speed and shift paths get hold repair.
set mode [sdc_setting SIGNOFF_MODE merged]
if {$mode ni {func mbist shift merged}} {
    error "unknown mode $mode"
}

# core_clk
set core_period [expr {$mode eq "shift" ? 10000 : 727}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
set fabric_period [expr {$mode eq "shift" ? 10000 : 2000}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# core to fabric crossing
# the bridge holds its data until the other side has seen the synchronized
# request or acknowledge, which takes at least one period of the receiving
# clock. each path between the clocks is bounded by that period, and hold is
# not checked between clocks that have no phase relation.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $fabric_period
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# mode pins
switch $mode {
    func  { lassign {0 0 0} scan_enable scan_test bist }
    mbist { lassign {0 0 1} scan_enable scan_test bist }
    shift { lassign {1 1 0} scan_enable scan_test bist }
}
if {$mode ne "merged"} {
    # scan_en is static within a mode and selects the scan path only in shift
    set_case_analysis $scan_enable [get_ports scan_en]
    # scan_mode is held by the tester for the whole test and low in operation
    set_case_analysis $scan_test [get_ports scan_mode]
    # mbist_en is raised only for memory BIST at speed
    set_case_analysis $bist [get_ports mbist_en]
} else {
    # the merged view leaves the mode pins free so that the scan and BIST
    # paths behind them are timed. the pins change only between tests and
    # no faster than the 10 ns scan clock, which bounds them, and their hold
    # is not checked.
    set_max_delay 10000 -from [get_ports {scan_en scan_mode mbist_en}]
    set_false_path -hold -from [get_ports {scan_en scan_mode mbist_en}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros sit inside the slices and are seen here only in flat timing,
# where their typical-only views take 10% against the cells' 5%
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views]} {
        set_timing_derate -early 0.90 -cell_delay $views
        set_timing_derate -late 1.10 -cell_delay $views
    }
}

# port drive and load
# timing views are written without the driver
if {![sdc_setting TIMING_VIEWS 0]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# in shift every pin gets 4,000 ps outside. otherwise the core reset, the
# mode pins and the ends of the core chains get 60% of the core cycle, and
# the fabric chain is timed like AHB-Lite.
if {$mode eq "shift"} {
    set west_budget 4000
    set east_budget 4000
    set ahb_budget 4000
    set test_budget 4000
} else {
    set west_budget 364
    set east_budget 327
    set ahb_budget 1100
    set test_budget 436
}

# west descriptors
set west_ports [get_ports west*]
set_input_delay {*}$core_outside -max $west_budget $west_ports
set_input_delay {*}$core_outside -min 0 $west_ports

# east results
set east_ports [get_ports east*]
set_output_delay {*}$core_outside -max $east_budget $east_ports
set_output_delay {*}$core_outside -min 0 $east_ports

# AHB-Lite and fabric reset
set ahb_inputs [get_ports -filter "direction == input" {ahb_* fabric_rst_n}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# core reset, mode pins and BIST status
set core_inputs [get_ports {core_rst_n scan_en scan_mode mbist_en}]
set core_outputs [get_ports {mbist_done mbist_fail}]
set_input_delay {*}$core_outside -max $test_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $test_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# BIST status
# mbist_done rises once a run has ended and holds until the next start or
# core reset. mbist_fail changes neither while mbist_done is high nor at
# the edges where it rises and falls, which the top testbench asserts, so
# a tester that reads the pair a cycle late still reads one whole result.
# outside shift both pins therefore get two core cycles for setup. hold
# stays at the launching edge.
if {$mode ne "shift"} {
    set_multicycle_path -setup 2 -to $core_outputs
    set_multicycle_path -hold 1 -to $core_outputs
}

# scan chains
# chains 0 to 52 run on core_clk (the slices' 48 and the top's five) and
# chain 53 on fabric_clk
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 53} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $test_budget [get_ports $core_chain_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max $test_budget [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$fabric_outside -max $ahb_budget [get_ports {scan_in[53]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[53]}]
set_output_delay {*}$fabric_outside -max $ahb_budget [get_ports {scan_out[53]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[53]}]

# the chain ends carry data only while scan_en is high, and the tester
# shifts no faster than 10 ns, so outside shift they get 13 core cycles
# (9,451 ps) or 5 fabric cycles for setup. hold stays at the launching edge.
if {$mode ne "shift"} {
    set_multicycle_path -setup 13 -from [get_ports $core_chain_inputs]
    set_multicycle_path -hold 12 -from [get_ports $core_chain_inputs]
    set_multicycle_path -setup 13 -to [get_ports $core_chain_outputs]
    set_multicycle_path -hold 12 -to [get_ports $core_chain_outputs]
    set_multicycle_path -setup 5 -from [get_ports {scan_in[53]}]
    set_multicycle_path -hold 4 -from [get_ports {scan_in[53]}]
    set_multicycle_path -setup 5 -to [get_ports {scan_out[53]}]
    set_multicycle_path -hold 4 -to [get_ports {scan_out[53]}]
}
