# Abstract LEF for hand-off

source flow/common.tcl
open_stage detail_route
set folder build/handoff
file mkdir $folder

# Block each layer that the block uses over the whole die, so that the parent routes nothing across
# it. The pins, the M9 supply straps among them, stay open.
write_abstract_lef -bloat_occupied_layers $folder/$top.lef
puts "Handoff: $folder/$top.lef"
