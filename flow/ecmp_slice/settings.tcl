set macro_masters {fakeram7_256x32 fakeregfile_128x64}
set blocks {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* ICGx*DC*}

# floorplan
set utilization 0.62
set aspect 3.0
set site asap7sc7p5t
set min_layer M2
set max_layer M5
set pin_keepout 3.0
set macro_halo_y 4.32
set channel 18.36
# A macro steps at most this many sites towards its channel to bring its
# pin ends clear of the M3 and M5 tracks.
set max_macro_steps 8
set channel_density 45
set mouth_height 8.64
set mouth_density 45
set tap_distance 20
set group_table {u_group_collar.*}
set bin_map {g_map*}
set bin_counters {g_counter*}

# Regions are named by the registers and macros that they hold. Stage
# registers of ecmp_slice itself carry their pipeline cycle in their name.
set regions {
    west   {^(u_crc32|u_bin_calc|u_group_collar)\.|^(west|tbl)_|^[a-z_]+[0-3](\[|\$)}
    centre {^(g_map|g_counter|u_interval_flags|u_move_watch|u_counter_update)|^(move|cfg|ivl|bist)_|^(read_word|scan_word|init_count)|^[a-z_]+[4-7](\[|\$)}
    east   {^(u_heavy_list|u_link_counters)\.|^(east|link|list)_|^[a-z_]+[89](\[|\$)}
}

# South pins sit above the logic they serve.
set south_pins {
    west   {tbl_*}
    macros {bist_valid bist_write bist_addr* bist_data bist_clear bist_fail*}
    centre {move_* cfg_* ivl_*}
    middle {core_clk core_rst_n scan_en scan_mode bist_mode}
    east   {link_over* list_* link_valid link_index* link_bytes*}
}
set south_pin_pitch 0.192

# power grid
# Strap pairs every 1.8 um keep the rails' stacks to M5 close enough for
# the slice's 0.5% of drop, and split the slice's current over enough
# pins that the top's stacks and the pin shapes stay within its 2.5%.
# Only every third pair reaches the south edge, since the pins and their
# wires need the room between the straps there.
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0
set strap_clearance 0.192
set inner_strap_offsets {2.8 4.6}
set pin_band_height 43.2

# scan
set scan_groups {core_clk {8 0}}

# placement
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.68

# Port registers stand in bands of 20 rows along their edge, two register
# widths and a tap wide.
set port_band_height 5.4
set port_strip_width 2.808

# clock tree and repair
# Clock wires are estimated on M5, which has a third of the resistance
# that the platform assumes for clocks. The hold margin covers the 4 to
# 6 ps by which hold inside a block reads worse in flat timing.
set clock_ports {core_clk}
set clock_layer M5
set clock_min_layer M4
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set setup_margin 5
set hold_margin 10
set scan_enable_fanout 64

# finish
# Plain fillers only, because decap cells placed after routing can come
# too close to the wires. Each threshold voltage needs fillers of its own
# to close the implant between its cells.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
