# Layout picture

source flow/common.tcl
set def $env(PICTURE_DEF)
set image $env(PICTURE_FILE)

read_lefs
read_def $def

# hide the routing layers, leaving cells and memories
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $image
