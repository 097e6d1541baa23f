# Netlist changes of the ECOs on routed layouts, and the placing of a new cell

# An instance by name, or stop.
proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "ECO: no instance $name" }
    return $inst
}

# The net on an instance's pin, or stop.
proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "ECO: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# The net driven by a register's inverted output through its one inverter, which
# carries the register's true value.
proc eco_true_output {register} {
    set inverted [eco_pin_net $register QN]
    set found {}
    foreach iterm [$inverted getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match INVx* [$master getName]]} {
            lappend found [eco_pin_net [$iterm getInst] Y]
        }
    }
    if {[llength $found] != 1} {
        fail "ECO: [$register getName]/QN drives [llength $found] inverters, not one"
    }
    return [lindex $found 0]
}

# Put an AND2 in front of a register's D pin, so that the register takes
# (old D) & enable. Return the new instance.
proc eco_gate_data {register enable name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set old [eco_pin_net $register D]
    set data [$register findITerm D]
    set gate [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block ${name}_y]
    $data disconnect
    $data connect $new
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $new
    puts "ECO: $name = [$old getName] & [$enable getName] -> [$register getName]/D"
    return $gate
}

# The change: a clear that meets a core reset is dropped.
# The fabric side drops a pending clear while the core is in reset, and the core
# drops the clear of the first transfer after its link reset. Return the new
# instances and every net whose pins changed.
proc eco_clear_after_core_reset {} {
    # fabric side: clear_pending_q takes its next state only while the core runs
    set pending [eco_instance {u_registers.clear_pending_q$_SDFF_PP0_}]
    set sync [eco_instance {u_registers.u_core_reset_sync.stage2_q$_DFF_P_}]
    set synced [eco_pin_net $sync QN]
    set loads {}
    foreach iterm [$synced getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { fail "ECO: [$sync getName]/QN has [llength $loads] loads, not one" }
    set select [[lindex $loads 0] getInst]
    if {![string match AO32x* [[$select getMaster] getName]] || [[eco_pin_net $select A1] getName] ne "scan_mode"} {
        fail "ECO: [$select getName] is not the scan_mode select of the core reset"
    }
    set core_running [eco_pin_net $select Y]
    set pending_data [eco_pin_net $pending D]
    set fabric_gate [eco_gate_data $pending $core_running eco_clear_pending_gate]

    # core side: captured_q takes a capture only once the configuration is valid
    set captured [eco_instance {u_registers.u_core.captured_q$_SDFF_PP0_}]
    set valid [eco_true_output [eco_instance {u_registers.u_core.config_valid_q$_SDFF_PP0_}]]
    set captured_data [eco_pin_net $captured D]
    set core_gate [eco_gate_data $captured $valid eco_captured_gate]

    set nets [list $pending_data $core_running [eco_pin_net $fabric_gate Y] \
                  $captured_data $valid [eco_pin_net $core_gate Y]]
    return [list [list $fabric_gate $core_gate] $nets]
}

# the filler cells, which a new cell may stand in place of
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

# Route the changed nets only, so that their old wires go and every other wire stays, and save the
# change as the routed stage of its folder with its netlist, parasitics and timing. The label heads
# the log lines.
proc route_and_save_eco {label nets} {
    global stage_folder platform
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "$label: reroute [$net getName]"
    }
    set markers [route_changed_nets]

    save_stage detail_route
    write_verilog $stage_folder/detail_route.v
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_folder/detail_route.spef
    report_corners detail_route
    set out [open $stage_folder/detail_route.timing.txt a]
    puts $out "router: $markers rule violations"
    close $out
}
