# ECO on the routed layout of release 1.0: a clear that meets a core reset

source flow/corners.tcl
source flow/eco_edits.tcl

# The start is the routed database of release 1.0, and the ECO writes its own folder.
set start $env(ECO_START)
set fillers {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Place a new cell in the run of abutting fillers nearest to a point, in place of
# those fillers, so that no placed cell moves. Return the removed fillers' names.
proc place_in_filler {inst x y} {
    global fillers
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set reach [ord::microns_to_dbu 15.0]

    # fillers near the point, by row
    set rows {}
    foreach filler [$block getInsts] {
        set name [[$filler getMaster] getName]
        if {![string match FILLER* $name]} continue
        set box [$filler getBBox]
        if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} continue
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler]
    }

    # the nearest run that is wide enough
    set best {}
    set best_distance {}
    dict for {row_y cells} $rows {
        set run {}
        set run_end {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x_min x_max filler
            if {$run ne {} && $x_min != $run_end} { set run {} }
            lappend run $filler
            set run_end $x_max
            while {[llength $run] > 1 && $run_end - [[[lindex $run 1] getBBox] xMin] >= $width} {
                set run [lrange $run 1 end]
            }
            set run_start [[[lindex $run 0] getBBox] xMin]
            if {$run_end - $run_start < $width} continue
            set distance [expr {abs($run_start - $x) + abs($row_y - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $run
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} { fail "ECO: no filler run for [$inst getName] near ($x, $y)" }

    # swap the run for the cell
    set first [lindex $best 0]
    set orient [$first getOrient]
    set location [$first getLocation]
    set removed {}
    foreach filler $best {
        lappend removed [$filler getName]
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    puts [format "ECO: %s placed at (%.3f, %.3f) %s in place of %s" [$inst getName] \
              [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] $orient $removed]
    return $removed
}

# the routed database, with its timing views and constraints
set stage_folder [file dirname $start]
open_corners [file rootname [file tail $start]]
set stage_folder $env(ECO_FOLDER)
read_built_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# the netlist change
lassign [eco_clear_after_core_reset] new_cells changed_nets

# each new cell beside the register that it feeds
foreach cell $new_cells {
    set register {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $cell} { set register [$iterm getInst] }
    }
    set box [$register getBBox]
    place_in_filler $cell [$box xMin] [$box yMin]
}

# fill what the new cells left of the removed fillers, then check
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }

# route the changed nets only: their old wires go, every other wire stays
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "ECO: reroute [$net getName]"
}
set markers [route_changed_nets]

# database, DEF and netlist of the ECO, as the routed stage of its folder
save_stage detail_route
write_verilog $stage_folder/detail_route.v

# timing on the ECO's own parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners detail_route
set out [open $stage_folder/detail_route.timing.txt a]
puts $out "router: $markers rule violations"
close $out
