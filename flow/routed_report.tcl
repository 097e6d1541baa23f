# Timing of a routed stage at every corner

source flow/corners.tcl

# the routed database of the stage folder, on its own parasitics
open_corners detail_route
read_built_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners detail_route

# markers left by the router
set markers [route_markers $stage_folder/detail_route.drc.rpt]
set out [open $stage_folder/detail_route.timing.txt a]
puts $out "router: $markers rule violations"
close $out
