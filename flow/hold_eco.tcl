# Hold repair on the routed layout

source flow/corners.tcl
source flow/corner_session.tcl

# The start is the routed database of the part, and the stage writes its own folder.
# The repair sees FF alone: with three corners loaded the timer gave the routed layout 7.5 ps of hold
# at FF where one corner alone gives 2.2 ps.
set start $env(HOLD_ECO_START)
set fillers {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set stage_folder $env(HOLD_ECO_FOLDER)
file mkdir $stage_folder
read_corner_libraries FF
read_db $start
read_routed_parasitics $stage_folder/hold_eco.spef
read_corner_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
report_checks -path_delay min -digits 1 -format end -group_path_count 5

# free the fillers' sites and hold every placed cell where it is
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
remove_fillers
set before {}
set statuses {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# hold buffers where the routed margin is short
repair_timing -hold -hold_margin $hold_eco_margin
set added {}
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
puts "Hold ECO: [llength $added] cells added, [llength $resized] resized"

# place the new cells alone
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}

# fill the gaps again, then check
filler_placement -prefix HOLD_FILLER_ $fillers
global_connect
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }

# route the nets of the new and resized cells only: their old wires go, every other wire stays
set changed {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Hold ECO: [dict size $changed] nets to route again"
route_changed_nets

# database, DEF and netlist, as the routed stage of the folder
save_stage detail_route
write_verilog $stage_folder/detail_route.v
report_checks -path_delay min -digits 1 -format end -group_path_count 5
