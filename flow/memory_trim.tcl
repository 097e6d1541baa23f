# Memory clock leads trimmed on the routed layout

source flow/corners.tcl
source flow/corner_session.tcl
source flow/memory_gates.tcl

# FF alone on the routed parasitics, with setup at SS from the table of its own session
set start $env(MEMORY_TRIM_START)
set stage_folder $env(MEMORY_TRIM_FOLDER)
set fillers {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
file mkdir $stage_folder
open_routed_corner $start FF $stage_folder/memory_trim.spef
set db [ord::get_db]
set block [ord::get_db_block]
set slow {}
set in [open $env(MEMORY_TRIM_SETUP)]
foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line pin mean setup
    dict set slow $pin [list $mean $setup]
}
close $in

# trim buffers, each measured in place
set trim_masters {}
foreach size {2 3 4 4f 5 6f} {
    foreach vt {SL L R} { lappend trim_masters BUFx${size}_ASAP7_75t_$vt }
}

# the gate that drives a memory clock pin
proc pin_gate {memory clock} {
    set net [[[ord::get_db_block] findInst $memory] findITerm $clock]
    set driver [[$net getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        fail "$memory/$clock is not driven by a clock gate"
    }
    return [$driver getInst]
}

# Put a chain of buffers of one master between the tap and the gate's clock pin, and return them.
proc insert_chain {gate tap master count name} {
    set block [ord::get_db_block]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    lassign [$gate getLocation] x y
    set from $tap
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_[string range $name 7 end]_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $net
        set from $net
        lappend chain $buffer
    }
    $clock_pin connect $from
    return $chain
}

# Take a chain out again and put the gate back on the tap.
proc remove_chain {gate tap chain} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    foreach buffer $chain {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    $clock_pin connect $tap
}

# Measure the trim of every master, alone and two in series, as the growth of the delay from the
# tap to the memory pin. The tap's own arrival is read at the first buffer's input, so the tap net's
# lost parasitics drop out. Return trim and master pairs, with the chain length.
proc measure_trims {gate tap pin name} {
    global trim_masters
    set base [expr {[pin_latency $pin] - [pin_latency [$gate getName]/CLK]}]
    set trims {}
    foreach count {1 2} {
        set chain [insert_chain $gate $tap [lindex $trim_masters 0] $count $name]
        foreach master $trim_masters {
            foreach buffer $chain { $buffer swapMaster [[ord::get_db] findMaster $master] }
            lappend trims [list [expr {[pin_latency $pin] - [pin_latency [[lindex $chain 0] getName]/A] - $base}] $master $count]
        }
        remove_chain $gate $tap $chain
    }
    return $trims
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
remove_fillers
set statuses {}
foreach inst [$block getInsts] { dict set statuses [$inst getName] [$inst getPlacementStatus] }

# leads, needs and caps at FF, before any change
set entries {}
foreach {memory clock} [memory_clock_pins] {
    set pin $memory/$clock
    if {![dict exists $slow $pin]} { fail "$pin is missing from $env(MEMORY_TRIM_SETUP)" }
    lassign [dict get $slow $pin] slow_mean setup
    set mean [driver_mean $memory $clock]
    set lead [expr {$mean - [pin_latency $pin]}]
    set hold [worst_slack [sampled_inputs $memory $clock] slack_min]
    lassign [lead_bounds $lead $hold $setup [expr {$slow_mean / $mean}]] need cap
    lappend entries [dict create memory $memory clock $clock pin $pin lead $lead hold $hold need $need cap $cap]
}

# move or buffer each gate
set changed {}
set added {}
set results {}
foreach entry $entries {
    dict with entry {}
    set gate [pin_gate $memory $clock]
    set clock_pin [$gate findITerm CLK]
    set tap [$clock_pin getNet]
    set depth [tree_depth $tap]
    set planned $lead
    set buffer "-"
    set note ""

    # one level earlier where the lead is short
    if {$lead < $need} {
        set driver [$tap getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && ![llength [$tap getBTerms]]} {
            set upstream [[[$driver getInst] findITerm A] getNet]
            set step [expr {[pin_latency [$gate getName]/CLK] - [pin_latency [[$driver getInst] getName]/A]}]
            $clock_pin disconnect
            $clock_pin connect $upstream
            dict set changed [$tap getName] $tap
            dict set changed [$upstream getName] $upstream
            set tap $upstream
            set planned [expr {$lead + $step}]
            set note "moved up"
        } else {
            set note "short, no buffer above its tap"
        }
    }

    # a buffer where the lead is long: the largest trim that keeps the guard above the need and
    # brings the lead under the cap
    if {$planned > $need + $memory_trim_band || $planned > $cap} {
        set most [expr {$planned - $need - $memory_trim_guard}]
        set least [expr {max(0.0, $planned - $cap)}]
        set name "clkbuf_lead_[string map {. _} [string range $memory 0 [string first . $memory]-1]]_$clock"
        set best {}
        foreach trial [measure_trims $gate $tap $pin $name] {
            lassign $trial trim
            if {$trim > $most || $trim < $least} continue
            if {![llength $best] || $trim > [lindex $best 0]} { set best $trial }
        }
        if {[llength $best]} {
            lassign $best trim master count
            set chain [insert_chain $gate $tap $master $count $name]
            lappend added {*}$chain
            dict set changed [$tap getName] $tap
            foreach cell $chain { set net [[$cell findITerm Y] getNet]; dict set changed [$net getName] $net }
            set planned [expr {$planned - $trim}]
            set buffer [expr {$count == 1 ? $master : "$count x $master"}]
        } elseif {$planned > $cap} {
            set note "over the cap, no buffer fits"
        }
    }
    lappend results [list $pin $depth [tree_depth $tap] $lead $planned $need $cap $buffer $note]
}

# place the new buffers beside their gates, every other cell held where it is
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}
filler_placement -prefix TRIM_FILLER_ $fillers
global_connect
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }
puts "Memory trim: [llength $added] buffers added, [dict size $changed] nets to route again"

# route the changed nets only
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
route_changed_nets

# leads on the new routes
read_routed_parasitics $stage_folder/memory_trim_after.spef
puts [format "Memory trim: %-26s %5s %5s %7s %7s %7s %7s %7s  %s" pin depth after lead planned routed need cap buffer]
foreach result $results {
    lassign $result pin depth new_depth lead planned need cap buffer note
    lassign [split $pin /] memory clock
    set routed [expr {[driver_mean $memory $clock] - [pin_latency $pin]}]
    if {$routed < $need} { append note " short after routing" }
    if {$routed > $cap} { append note " over the cap after routing" }
    puts [format "Memory trim: %-26s %5d %5d %7.1f %7.1f %7.1f %7.1f %7.1f  %s %s" $pin $depth $new_depth $lead $planned $routed \
              $need $cap $buffer $note]
}

save_stage detail_route
