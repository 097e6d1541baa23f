# Memory clock arrival against the driving flip-flops

source flow/common.tcl
source flow/corner_session.tcl
source flow/memory_gates.tcl

# take the inputs from the environment
lassign [report_inputs MEMORY_CLOCKS ff memory_clocks] routed corner tag report_file

# this corner alone, on its routed parasitics and the constraints of the built tree
open_routed_corner $routed $tag [file rootname $report_file].spef
puts "memory_clocks: corner $tag, routed layout $routed"

proc latency {pin} {
    lassign [clock_arrivals $pin] early late
    expr {($early + $late) / 2}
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

# Hold need and setup cap of a memory clock pin's lead over its driving flip-flops, from the worst
# hold slack into its sampled inputs at FF and the worst setup slack into them at SS. A lead that
# grows by one picosecond at FF costs about ratio picoseconds of setup at SS.
proc lead_bounds {lead hold setup ratio} {
    global memory_lead_floor memory_hold_margin memory_setup_margin
    set need [expr {max($memory_lead_floor, $lead - $hold + $memory_hold_margin)}]
    set cap [expr {$lead + ($setup - $memory_setup_margin) / $ratio}]
    list $need $cap
}

# the cells that the hold repairs added in front of some memory inputs
proc hold_buffers {inputs} {
    set buffers {}
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
        if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} { lappend buffers [get_full_name $cell] }
    }
    return $buffers
}

set report [list "# memory_clocks, corner $tag, routed layout $routed" \
                "# latency midway between early and late arrival of the rising edge, ps; lead: driver mean less pin" \
                [format "# %-22s %-28s %8s %7s %8s %8s %8s %7s" pin gate latency drivers low mean high lead]]

# For a part that states the hold need (memory_lead_floor in its settings), the lines add the worst
# hold and setup slack into the sampled inputs and the hold buffers in front of them.
set needs [info exists memory_lead_floor]
if {$needs} {
    lset report end "[lindex $report end] [format "%7s %7s %7s" hold setup buffers]"
    set memory_buffers {}
    set figures {}
}
set pins 0
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_memory] && ![get_property $inst is_macro]} continue
    set memory [get_full_name $inst]
    foreach clock {rclk wclk clk} {
        set pin [get_pins -quiet $memory/$clock]
        if {![llength $pin]} continue
        incr pins

        # find the gate and the flip-flops behind the sampled inputs
        set gate "-"
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set gate [get_full_name [get_cells -of_objects $driver]]
        }
        set inputs [sampled_inputs $memory $clock]
        set drivers {}
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            if {[get_property $start is_register_clock]} { lappend drivers [latency $start] }
        }
        if {![llength $drivers]} { fail "$memory/$clock has no flip-flops behind its inputs" }

        set sorted [lsort -real $drivers]
        set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
        set arrival [latency $pin]
        set line [format "%-24s %-28s %8.1f %7d %8.1f %8.1f %8.1f %7.1f" $memory/$clock $gate $arrival [llength $drivers] \
                      [lindex $sorted 0] $mean [lindex $sorted end] [expr {$mean - $arrival}]]
        if {$needs} {
            set buffers [hold_buffers $inputs]
            set hold [worst_slack $inputs slack_min]
            set setup [worst_slack $inputs slack_max]
            append line [format " %7.1f %7.1f %7d" $hold $setup [llength $buffers]]
            if {![dict exists $memory_buffers $memory]} { dict set memory_buffers $memory {} }
            foreach buffer $buffers { dict set memory_buffers $memory $buffer 1 }
            dict set figures $memory/$clock [list [expr {$mean - $arrival}] $mean $hold]
        }
        lappend report $line
        puts "memory_clocks: $line"
    }
}
if {$pins != 16} { fail "$pins memory clock pins found, not 16" }

# hold buffers by memory, and the pins outside their hold need and setup cap
if {$needs} {
    set summary {}
    set all {}
    lappend summary "# hold buffers: cells named hold<n> by the hold repairs in the fanin of a memory's sampled inputs"
    foreach memory [lsort [dict keys $memory_buffers]] {
        lappend summary [format "buffers %-24s %5d" $memory [dict size [dict get $memory_buffers $memory]]]
        set all [dict merge $all [dict get $memory_buffers $memory]]
    }
    set block_buffers [llength [lsearch -all -regexp [lmap cell [get_cells *] {get_full_name $cell}] {^hold[0-9]+$}]]
    lappend summary [format "buffers %-24s %5d of %d in the block" "all memories" [dict size $all] $block_buffers]
    if {$tag eq "FF"} {
        # setup and the drivers' mean at SS from that corner's report
        if {![info exists env(MEMORY_CLOCKS_SETUP)] || ![file readable $env(MEMORY_CLOCKS_SETUP)]} {
            fail "the SS report that the FF report takes its setup from is missing"
        }
        set slow {}
        set in [open $env(MEMORY_CLOCKS_SETUP)]
        foreach line [split [read $in] \n] {
            if {[llength $line] == 11 && ![string match #* $line]} { dict set slow [lindex $line 0] [list [lindex $line 5] [lindex $line 9]] }
        }
        close $in
        lappend summary "# need: lead at which the worst hold path keeps the margin, at least the floor; cap: lead at which the worst setup path at SS keeps its margin"
        set outside 0
        dict for {pin values} $figures {
            lassign $values lead mean hold
            if {![dict exists $slow $pin]} { fail "$pin is missing from $env(MEMORY_CLOCKS_SETUP)" }
            lassign [dict get $slow $pin] slow_mean setup
            lassign [lead_bounds $lead $hold $setup [expr {$slow_mean / $mean}]] need cap
            set reason ""
            if {$lead < $need} { set reason [format "short of its hold need by %.1f ps" [expr {$need - $lead}]] }
            if {$lead > $cap} { set reason [format "over its setup cap by %.1f ps" [expr {$lead - $cap}]] }
            lappend summary [format "bounds %-26s lead %6.1f need %6.1f cap %6.1f %s" $pin $lead $need $cap \
                                [expr {$reason eq "" ? "within" : "outside: $reason"}]]
            if {$reason ne ""} { incr outside }
        }
        lappend summary "bounds: $outside of $pins pins outside their need and cap"
    }
    foreach line $summary {
        lappend report $line
        if {![string match #* $line]} { puts "memory_clocks: $line" }
    }
}

set out [open $report_file w]
puts $out [join $report \n]
close $out
puts "memory_clocks: written $report_file"
