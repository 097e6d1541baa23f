# Signed-off constraints of one mode for hand-off

source flow/corners.tcl
source flow/handoff_common.tcl
set mode $env(HANDOFF_MODE)
set constraints constraints/$mode.sdc
if {![file exists $constraints]} { fail "mode $mode has no $constraints" }
open_corners detail_route

# Extract before the constraints are read, so that the port budgets count from the routed clock
# arrival, as at sign-off.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_built_constraints

write_sdc $folder/${top}_$mode.sdc
puts "Handoff: $folder/${top}_$mode.sdc"
