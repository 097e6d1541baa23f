# Detailed placement and the placed timing

source flow/common.tcl
open_stage global_place
read_constraints
set_dont_use $dont_use_cells

detailed_placement
optimize_mirroring

# channels open to buffers from here on
foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
}
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }

estimate_parasitics -placement
set report $stage_folder/detail_place.timing.txt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set period [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]

# worst paths by unit, from the failing or nearest end points
with_output_to_variable ends { report_checks -path_delay max -group_path_count 2000 -format end }
set units {}
set failing {}
foreach line [split $ends \n] {
    if {![regexp {^(\S+) \(\S+\)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} continue
    set name [string map {\\ {}} $pin]
    set unit top
    regexp {^([^./]+)\.} $name -> unit
    regexp {^(lane\[[0-9]+\]\.[^./]+)\.} $name -> unit
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack $pin]
    }
    if {$slack < 0} { dict incr failing $unit }
}
set out [open $report w]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps, core_clk %.0f ps" \
               [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $period]
puts $out [format "%-24s %10s %8s  %s" unit "worst ps" failing "end point"]
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $units] {
    lassign $entry slack pin
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $out [format "%-24s %10.1f %8d  %s" $unit $slack $count $pin]
}
close $out
set in [open $report]
puts -nonewline [read $in]
close $in
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $stage_folder/detail_place.paths.txt

save_stage detail_place
