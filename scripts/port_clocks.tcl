# Clock arrival at the port registers

source flow/common.tcl
source flow/corner_session.tcl

# take the inputs from the environment
lassign [report_inputs PORT_CLOCKS tt port_clocks] routed corner tag report_file

# list the port groups of the functional constraints: name, clock, direction, ports
set groups {
    west_inputs  core_clk   in  {sample_tdata[*] sample_tuser[*] sample_tvalid sample_tlast}
    west_ready   core_clk   out {sample_tready}
    north_inputs core_clk   in  {estimate_tdata[*] estimate_tuser estimate_tvalid estimate_tlast}
    north_ready  core_clk   out {estimate_tready}
    east_outputs core_clk   out {layer_tdata[*] layer_tuser[*] layer_tvalid layer_tlast}
    east_ready   core_clk   in  {layer_tready}
    ahb_inputs   fabric_clk in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                                 ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n}
    ahb_outputs  fabric_clk out {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}

# this corner alone, on its routed parasitics and the constraints of the built tree
open_routed_corner $routed $tag [file rootname $report_file].spef
puts "port_clocks: corner $tag, routed layout $routed"

# Take each latency midway between the early and the late arrival of the rising edge, as the mean
# arrival of the port budgets does.
proc latency {clock_pin} {
    lassign [clock_arrivals $clock_pin] early late
    list [expr {($early + $late) / 2}] $early $late
}

# A clock gate's clock input is no register clock, so it is found as the input on the clock network.
proc clock_pin {inst} {
    set pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    if {![llength $pins] && [get_property $inst is_clock_gate]} {
        set pins [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
    }
    if {[llength $pins] != 1} { fail "[get_full_name $inst] has [llength $pins] clock pins" }
    return [lindex $pins 0]
}

proc clock_names {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc spread {values} {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

set report [list "# port_clocks, corner $tag, routed layout $routed" \
                "# latency midway between early and late arrival of the rising edge, ps"]

# find the mean arrival over each clock's flip-flops
# Memories and clock gates are no sinks of the tree, as for the port budgets.
set means {}
foreach clock {core_clk fabric_clk} {
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} continue
        lappend values [lindex [latency $pin] 0]
    }
    if {![llength $values]} { fail "no flip-flop on $clock" }
    lassign [spread $values] low mean high skew
    dict set means $clock $mean
    lappend report [format "clock  %-12s %-10s %6d %8.1f %8.1f %8.1f %7.1f" all $clock [llength $values] $low $mean $high $skew]
    puts [format "port_clocks: %s, %d flip-flops, latency %.1f to %.1f ps, mean %.1f ps" $clock [llength $values] $low $high $mean]
}

# find the flip-flops that take each group's inputs or drive its outputs
set lines {}
foreach {group clock direction patterns} $groups {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} { fail "group $group: $pattern matches no port" }
        lappend ports {*}$matched
    }
    set flops {}
    set gates {}
    set idle {}
    foreach port $ports {
        if {$direction eq "in"} {
            set pins [get_fanout -from $port -flat -endpoints_only]
        } else {
            set pins [get_fanin -to $port -flat -startpoints_only]
        }
        set reached 0
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                if {[get_full_name $pin] ne [get_full_name $port]} {
                    fail "group $group: [get_full_name $port] meets port [get_full_name $pin] through logic alone"
                }
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst is_clock_gate]} {
                dict set gates [get_full_name $inst] $inst
            } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
                fail "group $group: [get_full_name $port] meets memory [get_full_name $inst] with no register between"
            } elseif {[get_property $inst is_sequential]} {
                dict set flops [get_full_name $inst] $inst
            } else {
                fail "group $group: [get_full_name $pin] is neither register nor port"
            }
            incr reached
        }
        if {!$reached} { lappend idle [get_full_name $port] }
    }
    if {![dict size $flops]} { fail "group $group: no flip-flop" }

    set values {}
    dict for {name inst} $flops {
        set pin [clock_pin $inst]
        if {[clock_names $pin] ne $clock} { fail "group $group: $name is clocked by [clock_names $pin], not $clock" }
        lassign [latency $pin] middle early late
        lappend values $middle
        lappend lines [format "flop   %-12s %8.1f %8.1f %8.1f  %s" $group $early $late $middle $name]
    }
    lassign [spread $values] low mean high skew
    set offset [expr {max(abs($low - [dict get $means $clock]), abs($high - [dict get $means $clock]))}]
    lappend report [format "group  %-12s %-10s %6d %8.1f %8.1f %8.1f %7.1f %7.1f" \
                   $group $clock [dict size $flops] $low $mean $high $skew $offset]
    puts [format "port_clocks: %s, %d ports, %d flip-flops, latency %.1f to %.1f ps, skew %.1f ps, %.1f ps off the mean" \
              $group [llength $ports] [dict size $flops] $low $high $skew $offset]

    # add the clock gates whose enables the group's inputs reach
    if {[dict size $gates]} {
        set values [lmap pin [lmap inst [dict values $gates] { clock_pin $inst }] { lindex [latency $pin] 0 }]
        lassign [spread $values] low mean high skew
        lappend report [format "gates  %-12s %-10s %6d %8.1f %8.1f %8.1f %7.1f" $group $clock [dict size $gates] $low $mean $high $skew]
    }
    if {[llength $idle]} {
        lappend report "idle   $group [llength $idle] ports reach no register: [join $idle { }]"
    }
}

# list the pins by edge
set block [ord::get_db_block]
set die [$block getDieArea]
set places {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] != 1} { fail "port $name has [llength $boxes] pin shapes" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        lassign [list west $y] edge along
    } elseif {[$box xMax] == [$die xMax]} {
        lassign [list east $y] edge along
    } elseif {[$box yMax] == [$die yMax]} {
        lassign [list north $x] edge along
    } elseif {[$box yMin] == [$die yMin]} {
        lassign [list south $x] edge along
    } else {
        fail "port $name lies on no edge"
    }
    set pattern ""
    foreach {candidate side} $port_edges {
        if {[string match $candidate $name]} {
            set pattern $candidate
            break
        }
    }
    if {$pattern eq ""} { fail "port $name matches no pin pattern" }
    if {$edge ne $side} { fail "port $name lies on the $edge edge, not the $side edge" }
    dict lappend places $pattern [list $edge [[$box getTechLayer] getName] [ord::dbu_to_microns $along]]
}
foreach {pattern side} $port_edges {
    if {![dict exists $places $pattern]} { fail "pin pattern $pattern matches no port" }
    set entries [dict get $places $pattern]
    set edges [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    set layers [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
    set spots [lsort -real [lmap entry $entries { lindex $entry 2 }]]
    set pitch {}
    for {set index 1} {$index < [llength $spots]} {incr index} {
        lappend pitch [expr {[lindex $spots $index] - [lindex $spots $index-1]}]
    }
    set least [expr {[llength $pitch] ? [tcl::mathfunc::min {*}$pitch] : 0.0}]
    lappend report [format "pins   %-14s %-6s %-4s %4d %9.3f %9.3f %7.3f" \
                   $pattern [join $edges ,] [join $layers ,] [llength $spots] [lindex $spots 0] [lindex $spots end] $least]
}

# list the supply straps, which are the block's supply pins
foreach net_name {VDD VSS} {
    set centres {}
    set bottoms {}
    set tops {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "M9"} { fail "$net_name has a pin on $layer" }
                lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend bottoms [ord::dbu_to_microns [$box yMin]]
                lappend tops [ord::dbu_to_microns [$box yMax]]
            }
        }
    }
    if {[llength $centres] < 2} { fail "$net_name has [llength $centres] straps" }
    set centres [lsort -real $centres]
    lappend report [format "straps %-14s M9   %4d %9.3f %9.3f %7.3f  y %.3f to %.3f" $net_name [llength $centres] \
                   [lindex $centres 0] [lindex $centres end] [expr {[lindex $centres 1] - [lindex $centres 0]}] \
                   [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops]]
}

# Write the report only when every part was found.
set out [open $report_file w]
puts $out [join [concat $report $lines] \n]
close $out
puts "port_clocks: written $report_file"
