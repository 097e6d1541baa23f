# Timing corners of the stages after placement

source flow/common.tcl

# SS for setup, FF for hold, TT for the clock slew limit
# The memories have a typical view only, which serves every corner.
proc open_corners {stage} {
    global cell_libraries memory_masters stage_folder
    define_corners slow typical fast
    foreach corner {slow typical fast} tag {SS TT FF} {
        foreach vt {LVT SLVT RVT} {
            read_liberty -corner $corner $cell_libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            read_liberty -corner $corner $cell_libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $cell_libraries/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $cell_libraries/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $cell_libraries/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        }
        foreach master $memory_masters {
            read_liberty -corner $corner $cell_libraries/$master.lib
        }
    }
    read_db $stage_folder/$stage.odb
}

# slack by corner, clock skew and slew, cells and utilization
proc report_corners {stage} {
    global stage_folder
    set out [open $stage_folder/$stage.timing.txt w]
    foreach corner {slow typical fast} {
        with_output_to_variable setup { report_checks -path_delay max -scenes $corner -format end -group_path_count 100000 }
        with_output_to_variable hold { report_checks -path_delay min -scenes $corner -format end -group_path_count 100000 }
        lassign [slack_sums $setup] setup_worst setup_total setup_failing
        lassign [slack_sums $hold] hold_worst hold_total hold_failing
        puts $out [format "%-8s setup WNS %7.1f ps TNS %9.1f ps (%d ends)   hold WNS %7.1f ps TNS %9.1f ps (%d ends)" \
                       $corner $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }
    foreach clock {core_clk fabric_clk} {
        foreach corner {slow typical fast} {
            with_output_to_variable latency { report_clock_latency -clock $clock -scenes $corner -digits 1 }
            if {[regexp {([0-9.]+)\s+([0-9.]+) latency\s+([0-9.]+) skew} $latency -> early late skew]} {
                puts $out [format "%-10s %-8s clock pin latency %6.1f to %6.1f ps, skew %5.1f ps" $clock $corner $early $late $skew]
            }
        }
        with_output_to_variable skew { report_clock_skew -clock $clock -digits 1 }
        if {[regexp {([-0-9.]+) setup skew} $skew -> value]} {
            puts $out [format "%-10s setup skew between launch and capture, gates included: %.1f ps" $clock $value]
        }
    }
    lassign [clock_slew typical] slew pin
    puts $out [format "clock slew at TT: %.1f ps worst (%s)" $slew $pin]
    set cells 0
    set area 0.0
    set taps 0.0
    set macros 0.0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $size}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            set taps [expr {$taps + $size}]
        } elseif {![string match FILLER* [$master getName]]} {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts $out [format "cells: %d, taps and fillers aside, %.1f um2; utilization %.1f%% with taps and memories" \
                   $cells $area [expr {100 * ($area + $taps + $macros) / $core_area}]]
    close $out
    set in [open $stage_folder/$stage.timing.txt]
    puts -nonewline [read $in]
    close $in
}

# worst slack, total negative slack and failing count from an end point report
proc slack_sums {report} {
    set worst 1e9
    set total 0.0
    set failing 0
    foreach line [split $report \n] {
        if {![regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

# largest slew at a register or memory clock pin
proc clock_slew {corner} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text { report_slews -scenes $corner -digits 2 $pin }
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
            if {$value > $worst} {
                set worst $value
                set where [get_full_name $pin]
            }
        }
    }
    list $worst $where
}

# Constraints on a built tree, so that the port budgets count from the mean arrival.
# Inputs that drive nothing show up as unconstrained end points once their delays name a reference
# pin, so only those are let pass.
proc read_built_constraints {} {
    global constraints
    set ::clock_tree_built 1
    with_output_to_variable messages { read_sdc $constraints }
    puts -nonewline $messages
    # The fast libraries' own warnings on the first timing land here too.
    foreach line [split $messages \n] {
        if {[regexp {WARNING STA-} $line] && ![regexp {STA-(1122|1140)} $line]} {
            error "$constraints: a constraint matches nothing or does nothing"
        }
    }
    set_propagated_clock [all_clocks]
    with_output_to_variable gaps { check_setup -verbose }
    puts -nonewline $gaps
    set gaps [without_spare_clocks $gaps]
    set block [ord::get_db_block]
    set listed 0
    foreach line [split $gaps \n] {
        if {[regexp {^Warning} $line]} {
            set listed [regexp {unconstrained endpoints} $line]
            if {!$listed} { error "$constraints: check_setup finds gaps" }
            continue
        }
        if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} continue
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]]} {
            error "$constraints: $name is not constrained"
        }
    }
}

# the markers that the router left in its report
proc route_markers {report} {
    set in [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $markers
}

# Route the nets whose wires an ECO took off, on a database in incremental global routing, and stop
# on any marker that the router leaves. The router's hooks read the options and the report by
# their global names.
proc route_changed_nets {} {
    global stage_folder violations route_options
    global_route -end_incremental
    set violations $stage_folder/detail_route.drc.rpt
    file mkdir $stage_folder
    set route_options {}
    hook detail_route
    detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        {*}$route_options
    hook finish_route
    set markers [route_markers $violations]
    puts "Route: $markers rule violations"
    if {$markers > 0} { fail "the router left $markers markers on the changed nets" }
    global_connect
    return $markers
}

# A step of the router's own, kept with the tools, where the make file names a folder of them.
proc hook {step} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} return
    set file $::env(FLOW_HOOKS)/$step.tcl
    if {[file exists $file]} {
        puts "Hook: $file"
        uplevel #0 [list source $file]
    }
}
