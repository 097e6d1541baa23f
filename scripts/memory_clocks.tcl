# Memory clock arrival against the driving flip-flops

source flow/common.tcl
source flow/corner_session.tcl

# take the inputs from the environment
lassign [report_inputs MEMORY_CLOCKS ff memory_clocks] routed corner tag report_file

# this corner alone, on its routed parasitics and the constraints of the built tree
open_routed_corner $routed $tag [file rootname $report_file].spef
puts "memory_clocks: corner $tag, routed layout $routed"

proc latency {pin} {
    lassign [clock_arrivals $pin] early late
    expr {($early + $late) / 2}
}

# the memory inputs that each clock pin samples
set sampled {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in*} clk {ce_in we_in addr_in* wd_in*}}

set report [list "# memory_clocks, corner $tag, routed layout $routed" \
                "# latency midway between early and late arrival of the rising edge, ps; lead: driver mean less pin" \
                [format "# %-22s %-28s %8s %7s %8s %8s %8s %7s" pin gate latency drivers low mean high lead]]
set pins 0
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_memory] && ![get_property $inst is_macro]} continue
    set memory [get_full_name $inst]
    foreach clock [dict keys $sampled] {
        set pin [get_pins -quiet $memory/$clock]
        if {![llength $pin]} continue
        incr pins

        # find the gate and the flip-flops behind the sampled inputs
        set gate "-"
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set gate [get_full_name [get_cells -of_objects $driver]]
        }
        set inputs {}
        foreach pattern [dict get $sampled $clock] { lappend inputs {*}[get_pins -quiet $memory/$pattern] }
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
        lappend report $line
        puts "memory_clocks: $line"
    }
}
if {$pins != 16} { fail "$pins memory clock pins found, not 16" }

set out [open $report_file w]
puts $out [join $report \n]
close $out
puts "memory_clocks: written $report_file"
