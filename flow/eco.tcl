# ECO on the routed layout of release 1.0: a clear that meets a core reset

source flow/corners.tcl
source flow/eco_edits.tcl

# The start is the routed database of release 1.0, and the ECO writes its own folder.
set start $env(ECO_START)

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

# route the changed nets and save the ECO as the routed stage of its folder
route_and_save_eco ECO $changed_nets
