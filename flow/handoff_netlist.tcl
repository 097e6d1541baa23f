# Routed netlist for hand-off

source flow/common.tcl
source flow/handoff_common.tcl
open_stage detail_route

# physical-only masters
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
set physical [lsearch -all -inline -regexp [dict keys $masters] {^(TAPCELL|FILLER|DECAP)}]
puts "Handoff: leaving out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $folder/$top.v
puts "Handoff: $folder/$top.v"
