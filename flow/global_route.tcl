# Global routing

source flow/corners.tcl
open_corners clock_tree
read_built_constraints
set_dont_use $dont_use_cells

# route, and stop on any overflow
proc route_globally {} {
    global stage_folder
    with_output_to_variable routing {
        global_route -congestion_report_file $stage_folder/global_route.congestion.rpt -verbose
    }
    puts -nonewline $routing
    if {![regexp {Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) / +(\d+) / +(\d+)} $routing -> usage horizontal vertical overflow]} {
        fail "global routing printed no congestion table"
    }
    if {$overflow > 0} { fail "global routing overflows on $overflow gcell edges" }
    set tightest ""
    regexp {Tightest area ([^\n]*)} $routing -> tightest
    return [format "global routes: %.2f%% of the tracks used, overflow %d horizontal, %d vertical; tightest area %s" \
                $usage $horizontal $vertical $tightest]
}

# signals on M2 to M7, the clock trunks from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7
route_globally

# repair on the routes' parasitics, then route again
estimate_parasitics -global_routing
report_corners global_route.before
repair_design -slew_margin 10
repair_timing -setup
set hold_repair_options {}
hook hold_repair
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }
set congestion [route_globally]

estimate_parasitics -global_routing
report_corners global_route
set out [open $stage_folder/global_route.timing.txt a]
puts $out $congestion
close $out
puts $congestion
save_stage global_route
