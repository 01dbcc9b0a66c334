source [file dirname [info script]]/setup.tcl
read_stage scan
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Partial blockages only steer global placement, and are taken out before
# the database is saved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [stage_dir floorplan]/regions.tcl
set blockages {}
foreach {x0 y0 x1 y1 density} $density_limits {
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    $blockage setMaxDensity $density
    lappend blockages $blockage
}

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
save_stage global
