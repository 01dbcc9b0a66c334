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
    # bist_mode follows mbist_en, which is raised only for memory BIST at speed
    set_case_analysis $bist [get_ports bist_mode]
} else {
    # the merged view leaves the mode pins free so that the scan and BIST
    # paths behind them are timed. the pins change only between tests and
    # no faster than the 10 ns scan clock, which bounds them, and their hold
    # is not checked.
    set_max_delay 10000 -from [get_ports {scan_en scan_mode bist_mode}]
    set_false_path -hold -from [get_ports {scan_en scan_mode bist_mode}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they take 10% where the cells take 5%
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port drive and load
# timing views are written without the driver, which would otherwise count
# into every arc of the view
if {![sdc_setting TIMING_VIEWS 0]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# the west and east port registers stand at their pins, so those ports keep
# only what the register, its pin buffer and the west hold delay need inside
# the slice, and leave the rest to the top. the other ports are registered
# on both sides of the boundary, with 60% of the cycle outside the slice.
if {$mode eq "shift"} {
    set west_budget 4040
    set east_budget 4040
    set test_budget 4040
    set boundary_budget 6000
} else {
    set west_budget 465
    set east_budget 545
    set test_budget 476
    set boundary_budget 436
}

# west descriptor
# the top drives each west pin through its port buffer and channel wire,
# which take at least 10 ps at the fast corner, and checks hold at the pin
# on the slice's views, so the slice pads its west inputs only past that.
set west_ports [get_ports {west_valid west_desc*}]
set_input_delay {*}$outside -max $west_budget $west_ports
set_input_delay {*}$outside -min 10 $west_ports

# east result
set east_ports [get_ports {east_valid east_result*}]
set_output_delay {*}$outside -max $east_budget $east_ports
set_output_delay {*}$outside -min 0 $east_ports

# boundary to the top
set interfaces {core_rst_n cfg_* tbl_* ivl_* link_* list_* move_* bist_valid bist_write bist_addr* bist_data bist_clear bist_fail*}
set boundary_inputs [get_ports -filter "direction == input" $interfaces]
set boundary_outputs [get_ports -filter "direction == output" $interfaces]
set_input_delay {*}$outside -max $boundary_budget $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max $boundary_budget $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# test pins
set test_inputs [get_ports {scan_en scan_mode bist_mode scan_in*}]
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# the chain ends carry data only while scan_en is high, and the tester
# shifts no faster than 10 ns, so outside shift they get 13 cycles
# (9,451 ps) for setup. hold stays at the launching edge.
if {$mode ne "shift"} {
    set_multicycle_path -setup 13 -from $chain_inputs
    set_multicycle_path -hold 12 -from $chain_inputs
    set_multicycle_path -setup 13 -to $chain_outputs
    set_multicycle_path -hold 12 -to $chain_outputs
}
