# Layout picture

source flow/settings.tcl
set def $env(PICTURE_DEF)
set image $env(PICTURE_FILE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def

# hide the routing layers, leaving cells and memories
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $image
