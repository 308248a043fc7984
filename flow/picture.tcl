set platform $::env(FLOW_HOME)/platforms/asap7
set def [file normalize $::env(LAYOUT_DEF)]
set image [file normalize $::env(LAYOUT_IMAGE)]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $def

# VIEW
# Supply and signal nets are hidden, so that the macros, the channels, the placed cells and
# the always-on region stay readable under the grid.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $image
