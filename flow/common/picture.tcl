set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set stage $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_128x64.lef build/*/abstract/*.lef] {
    read_lef $lef
}
read_def build/$level/$stage/$level.def

# Supply nets would hide the cells, so they are left out.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/$level/$stage/$level.png
