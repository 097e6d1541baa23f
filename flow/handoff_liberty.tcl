# Timing view of one corner for hand-off

source flow/common.tcl
set folder build/handoff
set corner $env(HANDOFF_CORNER)
set tags {ss SS tt TT ff FF}
if {![dict exists $tags $corner]} { fail "corner $corner is none of [dict keys $tags]" }
set tag [dict get $tags $corner]

# Load this corner's libraries alone, because with several corners in one session the view takes
# the slow clock-to-output.
foreach vt {LVT SLVT RVT} {
    read_liberty $cell_libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $cell_libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $cell_libraries/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $cell_libraries/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $cell_libraries/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
foreach master $memory_masters {
    read_liberty $cell_libraries/$master.lib
}
read_db $stage_folder/detail_route.odb

# constraints without the port drivers
# The driving cell would be counted into every arc of the view and again at the parent, so the
# signed-off constraints are read without it.
set in [open $folder/$top.sdc]
set lines [split [read $in] \n]
close $in
set kept {}
set skip 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} { set skip 1 }
    if {!$skip} { lappend kept $line }
    if {$skip && ![regexp {\\$} $line]} { set skip 0 }
}
set undriven $folder/${top}_$corner.undriven.sdc
set out [open $undriven w]
puts $out [join $kept \n]
close $out
puts "Handoff: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of $undriven"
read_sdc $undriven

# routed parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name ${top}_$corner -cell_name $top $folder/${top}_$corner.lib
puts "Handoff: $folder/${top}_$corner.lib"
