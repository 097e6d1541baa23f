# Memory clock gates

# the gate that drives a memory clock pin and nothing else
proc memory_gate {iterm} {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "$pin is not connected" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        fail "$pin is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { fail "$pin shares its gate's clock" }
    set gate [$driver getInst]
    set clock [[$gate findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ne "core_clk"} { fail "[$gate getName] is not on core_clk" }
    return $gate
}

# taps of the register tree, from the input of a leaf buffer up to the port, each a net and the
# buffer input on it
proc tree_taps {leaf} {
    set taps {}
    set inst $leaf
    while {1} {
        set net [[$inst findITerm A] getNet]
        lappend taps [list $net "[$inst getName]/A"]
        if {[llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
    }
    return $taps
}

proc early_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "$pin has no clock arrival ($arrival)" }
    return $arrival
}

# the memory inputs that a clock pin samples
proc sampled_inputs {memory clock} {
    set patterns [dict get {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in*} clk {ce_in we_in addr_in* wd_in*}} $clock]
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $memory/$pattern] { lappend pins $pin }
    }
    return $pins
}

# Place each gate beside its memory pin and hang its clock on the register tree, at the tap whose
# arrival at FF puts the pin ahead of the flip-flops that drive the memory by memory_clock_lead.
proc hang_memory_gates {gates leaves} {
    global memory_clock_lead
    set plan {}
    foreach entry $gates {
        lassign $entry gate iterm
        set memory [$iterm getInst]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set outline [$memory getBBox]
        set side [expr {[$box xMin] > [$outline xMin] ? [$outline xMax] : [$outline xMin] - [[$gate getMaster] getWidth]}]
        $gate setLocation $side $y
        $gate setPlacementStatus PLACED
        set best ""
        set distance 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $gap < $distance} {
                set best $leaf
                set distance $gap
            }
        }
        set taps [tree_taps $best]
        [$gate findITerm CLK] connect [lindex $taps 0 0]
        lappend plan [list $gate $iterm $taps]
    }
    detailed_placement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    if {[info exists ::memory_lead_floor] && $::memory_lead_plan eq "need"} {
        hang_by_hold_need $plan
        return
    }

    # choose the taps from the arrivals at FF
    set moves {}
    foreach entry $plan {
        lassign $entry gate iterm taps
        set memory [[$iterm getInst] getName]
        set clock [[$iterm getMTerm] getName]
        set gate_delay [expr {[early_arrival $memory/$clock] - [early_arrival [lindex $taps 0 1]]}]
        set drivers {}
        foreach start [get_fanin -to [sampled_inputs $memory $clock] -flat -startpoints_only] {
            if {[get_property $start is_register_clock]} { lappend drivers [early_arrival [get_full_name $start]] }
        }
        if {![llength $drivers]} { fail "$memory/$clock has no flip-flops driving it" }
        set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
        set target [expr {$mean - $memory_clock_lead - $gate_delay}]
        set chosen 0
        for {set level 1} {$level < [llength $taps]} {incr level} {
            set gap [expr {abs([early_arrival [lindex $taps $level 1]] - $target)}]
            if {$gap < abs([early_arrival [lindex $taps $chosen 1]] - $target)} { set chosen $level }
        }
        lappend moves [list $gate [lindex $taps $chosen 0]]
        puts [format "Clock tree: %s/%s from %s, level %d above the leaf, gate %.1f ps, %d drivers at %.1f ps mean, pin at %.1f ps" \
                  $memory $clock [[lindex $taps $chosen 0] getName] $chosen $gate_delay [llength $drivers] $mean \
                  [expr {[early_arrival [lindex $taps $chosen 1]] + $gate_delay}]]
    }
    foreach move $moves {
        lassign $move gate net
        set pin [$gate findITerm CLK]
        if {[$pin getNet] eq $net} continue
        $pin disconnect
        $pin connect $net
    }
    if {[info exists ::memory_gate_at_tap]} { move_gates_to_taps $plan $moves }
}

# Move each gate beside the tree buffer that its tap feeds, so that the tap net carries the gate's
# pin and not a wire to the memory, and the gate drives that wire instead. A gate that then lands
# short of memory_lead_floor at FF goes one level up, and the gates are placed again.
proc move_gates_to_taps {plan moves} {
    global memory_lead_floor
    set block [ord::get_db_block]
    set levels {}
    foreach entry $plan move $moves {
        lassign $entry gate iterm taps
        set level [lsearch -index 0 $taps [lindex $move 1]]
        dict set levels [$gate getName] $level
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        foreach entry $plan {
            lassign $entry gate iterm taps
            lassign [lindex $taps [dict get $levels [$gate getName]]] net sink_pin
            set sink [$block findInst [string range $sink_pin 0 [string last / $sink_pin]-1]]
            if {$sink eq "NULL"} { fail "no tree buffer for $sink_pin" }
            $gate setLocation {*}[$sink getLocation]
            $gate setPlacementStatus PLACED
            set pin [$gate findITerm CLK]
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
            }
        }
        detailed_placement
        estimate_parasitics -placement
        set raised 0
        foreach entry $plan {
            lassign $entry gate iterm taps
            set memory [[$iterm getInst] getName]
            set clock [[$iterm getMTerm] getName]
            set drivers {}
            foreach start [get_fanin -to [sampled_inputs $memory $clock] -flat -startpoints_only] {
                if {[get_property $start is_register_clock]} { lappend drivers [early_arrival [get_full_name $start]] }
            }
            set lead [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - [early_arrival $memory/$clock]}]
            set level [dict get $levels [$gate getName]]
            puts [format "Clock tree: pass %d, %s/%s at level %d beside its tap, lead %.1f ps" $pass $memory $clock $level $lead]
            if {$lead < $memory_lead_floor && $level + 1 < [llength $taps] && $pass < 3} {
                dict set levels [$gate getName] [expr {$level + 1}]
                incr raised
            }
        }
        if {!$raised} break
    }
}

# worst slack of a property (slack_min or slack_max) over some pins, in a session of one corner
proc worst_slack {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { fail "no $property on [get_full_name [lindex $pins 0]] and the other sampled inputs" }
    return $worst
}

# worst slack into some pins at one corner of a session with several
proc worst_corner_slack {pins delay corner} {
    with_output_to_variable report { report_checks -path_delay $delay -scenes $corner -to $pins -format end -group_path_count 1 }
    set worst [lindex [slack_sums $report] 0]
    if {$worst >= 1e9} { fail "no $delay path at $corner into [get_full_name [lindex $pins 0]] and the other sampled inputs" }
    return $worst
}

# Hold need and setup cap of a memory clock pin's lead over its driving flip-flops, from the worst
# hold slack into its sampled inputs at FF and the worst setup slack into them at SS. A lead that
# grows by one picosecond at FF costs about ratio picoseconds of setup at SS.
proc lead_bounds {lead hold setup ratio} {
    global memory_lead_floor memory_hold_margin memory_setup_margin
    set need [expr {max($memory_lead_floor, $lead - $hold + $memory_hold_margin)}]
    set cap [expr {$lead + ($setup - $memory_setup_margin) / $ratio}]
    list $need $cap
}

# Hang each gate at the tap whose planned lead is the smallest at or above the pin's hold need and
# the allowance, within the setup cap, else at the tap of the largest lead within the cap.
# The choice is made once, from the gates on their leaf inputs. Chosen again on the moved gates, it
# did not settle: the gates load the taps that they join and move each other's leads by up to 15 ps.
proc hang_by_hold_need {plan} {
    global memory_lead_allowance
    set moves {}
    foreach entry $plan {
        lassign $entry gate iterm taps
        set memory [[$iterm getInst] getName]
        set clock [[$iterm getMTerm] getName]
        set pin_arrival [early_arrival $memory/$clock]
        set gate_delay [expr {$pin_arrival - [early_arrival [lindex $taps 0 1]]}]

        # drivers' mean at FF, and at SS for the cost of a lead in setup
        set early {}
        set late {}
        set inputs [sampled_inputs $memory $clock]
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            if {![get_property $start is_register_clock]} continue
            lappend early [early_arrival [get_full_name $start]]
            lappend late [get_property $start arrival_max_rise]
        }
        if {![llength $early]} { fail "$memory/$clock has no flip-flops driving it" }
        set mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
        set ratio [expr {[tcl::mathop::+ {*}$late] / [llength $late] / $mean}]
        set lead [expr {$mean - $pin_arrival}]
        set hold [worst_corner_slack $inputs min fast]
        set setup [worst_corner_slack $inputs max slow]
        lassign [lead_bounds $lead $hold $setup $ratio] need cap
        set target [expr {$need + $memory_lead_allowance}]

        # smallest planned lead at or above the target, else the largest within the cap
        set best -1
        set fallback 0
        for {set level 0} {$level < [llength $taps]} {incr level} {
            set planned($level) [expr {$mean - [early_arrival [lindex $taps $level 1]] - $gate_delay}]
            if {$planned($level) > $cap} continue
            if {$planned($level) >= $target && ($best < 0 || $planned($level) < $planned($best))} { set best $level }
            if {$planned($level) > $planned($fallback)} { set fallback $level }
        }
        if {$best < 0} { set best $fallback }
        lappend moves [list $gate [lindex $taps $best 0]]
        puts [format "Clock tree: %s/%s from %s, level %d above the leaf, gate %.1f ps, %d drivers at %.1f ps mean, need %.1f ps, cap %.1f ps, planned lead %.1f ps" \
                  $memory $clock [[lindex $taps $best 0] getName] $best $gate_delay [llength $early] $mean $need $cap $planned($best)]
        array unset planned
    }
    foreach move $moves {
        lassign $move gate net
        set pin [$gate findITerm CLK]
        if {[$pin getNet] eq $net} continue
        $pin disconnect
        $pin connect $net
    }
}

# the memory clock pins of the block, as memory and pin name pairs
proc memory_clock_pins {} {
    set pins {}
    foreach inst [get_cells -hierarchical *] {
        if {![get_property $inst is_memory] && ![get_property $inst is_macro]} continue
        foreach clock {rclk wclk clk} {
            if {[llength [get_pins -quiet [get_full_name $inst]/$clock]]} { lappend pins [get_full_name $inst] $clock }
        }
    }
    if {[llength $pins] != 32} { fail "[expr {[llength $pins] / 2}] memory clock pins found, not 16" }
    return $pins
}

# clock latency midway between the early and the late arrival, in a session of one corner
proc pin_latency {pin} {
    lassign [clock_arrivals [get_pins $pin]] early late
    expr {($early + $late) / 2}
}

# mean latency of the flip-flops that drive a memory pin's sampled inputs
proc driver_mean {memory clock} {
    set latencies {}
    foreach start [get_fanin -to [sampled_inputs $memory $clock] -flat -startpoints_only] {
        if {[get_property $start is_register_clock]} { lappend latencies [pin_latency $start] }
    }
    if {![llength $latencies]} { fail "$memory/$clock has no flip-flops behind its inputs" }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# the cells that the hold repairs added in front of a memory pin's sampled inputs
proc hold_buffers {memory clock} {
    set buffers {}
    foreach cell [get_fanin -to [sampled_inputs $memory $clock] -flat -only_cells] {
        if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} { lappend buffers [get_full_name $cell] }
    }
    return $buffers
}

# buffers between the clock port and a tree net
proc tree_depth {net} {
    set depth 0
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        incr depth
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $depth
}
