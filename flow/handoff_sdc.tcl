# Signed-off constraints for hand-off

source flow/corners.tcl
open_corners detail_route
set folder build/handoff
file mkdir $folder

# Extract before the constraints are read, so that the port budgets count from the routed clock
# arrival, as at sign-off.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_built_constraints

write_sdc $folder/$top.sdc
puts "Handoff: $folder/$top.sdc"
