set macro_masters {}
set blocks {ecmp_slice}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* ICGx*DC*}

# floorplan
set utilization 0.60
set site asap7sc7p5t
set min_layer M2
set max_layer M7
# Nets between the band and the slices cross the slices on M6 and M7, so
# wires are estimated with those layers.
set signal_layers {M6 M7}
# Channels take the limit of 12 um, because the repeaters of every net
# that crosses a slice can only stand there.
set slice_channel 12.0
set edge_channel 12.0
set slice_halo 0.27
set slice_orient {u_slice0 R0 u_slice1 R0 u_slice2 R0 u_slice3 MX u_slice4 MX u_slice5 MX}
set tap_distance 20
set clock_pin_window {21.6 2.16}
set band_pins {core_clk core_rst_n}
set test_pins {scan_en scan_mode mbist_en mbist_done mbist_fail scan_in* scan_out*}
set south_pins {fabric_clk fabric_rst_n ahb_*}

# power grid
# M8 and M9 carry the mesh. The extraction rules' resistance is given to
# them because the platform leaves it out, which stops the drop analysis.
set layer_rc {M8 8.4e-3 0.14 M9 8.9e-3 0.14}
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 10.8
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 10.0
# M8 crosses the slices' straps twice as often as M9 runs, since every
# crossing is one of the via stacks that feed a slice.
set m8_pitch 5.4

# grid-only drop
# The mesh pitch above is the widest that keeps this run's drop well under
# the top's 2.5%. Bumps are taken 16 um wide at 50 um for each rail.
set power_density 5.0
set supply_voltage 0.63
set bump_pitch 50
set bump_size 16

# scan
# Chains stay within one clock domain, and none ends on the first stage of
# a synchronizer, which the crossing check would take as a path into it.
set scan_groups {core_clk {5 48} fabric_clk {1 53}}
set chain_end_excludes {*u_sync*.meta*}

# placement
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.65
# Setup repair grew the scan_en tree from 697 to 2,482 buffers and 121 mm
# of wire in release 1.1, on paths with about 7 ns of slack, and crowded
# the port buffers out of the edge channels.
set hold_scan_enable_tree 1

# clock tree and repair
# The tree reaches the top's registers; the slices' clock pins get a trunk
# of their own (flow/common/cts.tcl), aimed at both corners so that the
# slices' registers and the band's are balanced.
set clock_ports {core_clk fabric_clk}
set clock_layer M5
set clock_min_layer M4
set clock_root_buffer BUFx16f_ASAP7_75t_L
# A register or clock gate further than this from its tree buffer gets a
# copy of the buffer beside it (flow/common/cts.tcl): in release 1.3's
# candidate, registers 94 to 98 um from theirs read 56 to 61 ps of clock
# slew at the typical corner against the limit of 60.
set clock_split_distance 60
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set macro_clock_pins {}
set macro_clock_buffer BUFx6f_ASAP7_75t_L
# The delay line and the chains are of one cell, and every cell of the
# trunk may take any of the three threshold voltages: SLVT is 1.63 times
# slower at the slow corner than at the fast one, LVT 1.76 and RVT 1.93,
# which lets the trunk follow the slices' own tree (1.58) and the top's.
set block_clock_buffer BUFx4f_ASAP7_75t_L
set block_clock_flavours {SL L R}
# The trunk buffers stand at the slice pins, 92 um apart, and need no
# repeater between them: none could stand over a slice. A BUFx4f there
# gives the 92 um of wire about the mix of cell and wire delay of the
# chains (1.7 times slower at the slow corner); behind a BUFx12f the
# wire's delay, equal at both corners, dominated (1.4 to 1.5 times), and
# the outer slices came out up to 18 ps late at the fast corner once
# routed.
set block_trunk_buffer BUFx4f_ASAP7_75t_L
set block_trunk_span 120
# fabric_clk enters at the south edge, 265 um from its tree in the band
set clock_feed_span 80
set clock_feed_buffer BUFx12f_ASAP7_75t_L
set setup_margin 5
# Flat timing reads paths across a slice's edge up to 8.4 ps worse than the
# top does on the views, because the port budgets count from a different
# mean register arrival, so the top's ECO closes them to 12 ps.
set eco_setup_margin 12
set hold_margin 10
# Sign-off's extraction read the top's hold 1.2 to 1.9 ps below the ECO
# stage's own (+8.3 against +10.2 ps in release 1.2, +8.9 against +10.1 ps
# in the first build of release 1.3), so the ECO takes hold to 12 ps
# where it is less; 43 endpoints were under it.
set eco_hold_margin 12
set eco_hold_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 64

# finish
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
