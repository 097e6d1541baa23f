# Global placement, timing driven

source flow/common.tcl
# the spare base starts from its fixed spare clusters
open_stage [expr {[info exists spare_table] ? "spares" : "slices"}]
read_constraints
set_dont_use $dont_use_cells

# a buffer at each port
buffer_ports

global_placement -timing_driven -density $placement_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage global_place
