# Detailed routing, fill and the routed timing

source flow/corners.tcl
open_corners global_route
read_built_constraints
set_dont_use $dont_use_cells

# guides on the same layers as the global stage
set_routing_layers -signal M2-M7 -clock M4-M7
global_route

# route
set violations $stage_folder/detail_route.drc.rpt
set route_options {}
hook detail_route
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}$route_options
hook finish_route

# fillers in every gap, on the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }

# markers left by the router
set markers [route_markers $violations]
puts "Route: $markers rule violations"

# The router's patches go with the saved database, since extraction drops them.
save_stage detail_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners detail_route
set out [open $stage_folder/detail_route.timing.txt a]
puts $out "router: $markers rule violations"
close $out
