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
}
