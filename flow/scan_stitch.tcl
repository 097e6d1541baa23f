# Scan chains, stitched by location

source flow/common.tcl
open_stage detail_place
read_constraints
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set max_chain_length 300

# clock port behind a register's clock pin, through gates and buffers
set roots {}
proc clock_root {net} {
    global roots
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $roots $net]} { break }
        foreach bterm [$net getBTerms] {
            dict set roots $net [$bterm getName]
            break
        }
        if {[dict exists $roots $net]} { break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    if {![dict exists $roots $net]} { return "" }
    set root [dict get $roots $net]
    dict set roots $start $root
    return $root
}

# nets that carry scan_en through its buffer tree, inverted or not
proc shift_enable_polarity {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_en" ? ($inverted ? "-" : "+") : ""}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        if {[regexp {^(CK)?INV} [$master getName]]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# every clock gate shifts with scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[shift_enable_polarity [[$inst findITerm SE] getNet]] ne "+"} { fail "[$inst getName]/SE is not on scan_en" }
    incr gates
}
puts "Scan: $gates clock gates take scan_en"

# scan flip-flops by clock, synchronizers aside
set flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Leave spare flip-flops out, since their scan enable is tied off until a metal change uses them.
    if {[string match spare_* [$inst getName]]} continue
    foreach pattern $scan_exempt {
        if {[string match $pattern [$inst getName]]} { fail "synchronizer [$inst getName] is a scan flip-flop" }
    }
    if {[shift_enable_polarity [[$inst findITerm SE] getNet]] ne "+"} { fail "[$inst getName]/SE is not on scan_en" }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} { fail "[$inst getName] is clocked from '$clock'" }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {clock members} $flops {
    puts "Scan: [llength $members] flip-flops on $clock"
}

# ports, west to east
set ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set box [$bterm getBBox]
    lappend ports [list $index [$box xMin]]
}
set port_count [llength $ports]
set fabric_port [expr {$port_count - 1}]
set core_ports {}
foreach port [lsort -integer -index 1 $ports] {
    if {[lindex $port 0] != $fabric_port} { lappend core_ports [lindex $port 0] }
}

# Order each clock's flip-flops along upright strips that turn at the die's edges, and cut the
# line into chains of equal length. Strips of 2.16 um keep each hop near a micron.
set strip [ord::microns_to_dbu 2.16]
proc strip_order {members} {
    global strip
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set column [expr {$x / $strip}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc cut_chains {ordered count} {
    set chains {}
    set total [llength $ordered]
    set from 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set to [expr {(($chain + 1) * $total) / $count}]
        lappend chains [lrange $ordered $from [expr {$to - 1}]]
        set from $to
    }
    return $chains
}

# chains per clock
# While the top has fewer scan ports than the chains need, the ports take full chains and the
# remaining flip-flops keep their own output on the scan input.
set core_order [strip_order [dict get $flops core_clk]]
set core_needed [expr {([llength $core_order] + $max_chain_length - 1) / $max_chain_length}]
set core_chains [expr {max($core_needed, [llength $core_ports])}]
if {$core_chains > [llength $core_ports]} {
    puts "WARNING: $core_needed core_clk chains are needed and [llength $core_ports] ports are free"
    set stitched [lrange $core_order 0 [expr {[llength $core_ports] * $max_chain_length - 1}]]
    set unstitched [expr {[llength $core_order] - [llength $stitched]}]
    set core_parts [cut_chains $stitched [llength $core_ports]]
} else {
    set unstitched 0
    set core_parts [cut_chains $core_order [llength $core_ports]]
}
set fabric_order [strip_order [dict get $flops fabric_clk]]
if {[llength $fabric_order] > $max_chain_length} { fail "[llength $fabric_order] fabric_clk flip-flops exceed one chain" }

# The strips run west to east, so the chains are given to the ports in the same order.
set plan {}
foreach port $core_ports part $core_parts {
    dict set plan $port [list core_clk $part]
}
dict set plan $fabric_port [list fabric_clk $fabric_order]

# the port's buffer, or a new one
proc port_buffer {port} {
    global block db
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$port"]
    set box [[$block findBTerm "scan_in\[$port\]"] getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm Y] connect $out
    return $out
}

# stitch: SI from the previous flip-flop's QN, the first from the port
set listing [open $stage_folder/scan_chains.txt w]
puts $listing "# chain\tposition\tflip-flop\tpolarity"
set ties {}
dict for {port entry} [lsort -stride 2 -integer -index 0 $plan] {
    lassign $entry clock members
    set previous [port_buffer $port]
    set position 0
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set name [string map {\\ {}} [$inst getName]]
        puts $listing [format "%d\t%d\t%s\t%s" $port $position $name [expr {$position % 2 ? "-" : "+"}]]
        incr position
    }
    set last [lindex $members end]
    if {[string match *stage1_q* [$last getName]]} { fail "chain $port ends on [$last getName]" }

    # scan_out held at 0 unless scan_en is high
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set port_driver [$out_net getFirstOutput]
    if {$port_driver eq "NULL"} { fail "scan_out\[$port\] has no driver" }
    set buffer_input [[$port_driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    set tie [$tie_net getFirstOutput]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        fail "scan_out\[$port\] is not tied low"
    }
    lappend ties [$tie getInst]
    $buffer_input disconnect
    # The gate sits by the chain's last flip-flop and takes scan_en from its shift enable.
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$port"]
    set box [$last getBBox]
    $gate setLocation [$box xMax] [$box yMin]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$last findITerm SE] getNet]
    [$gate findITerm Y] connect $gated
    $buffer_input connect $gated

    set inversions [expr {[llength $members] % 2 ? "inverted" : "true"}]
    puts "Scan: chain $port on $clock, [llength $members] flip-flops, scan_out $inversions"
}
close $listing

# ties left without a load
foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
if {$unstitched} {
    puts "WARNING: $unstitched core_clk flip-flops are left out of the chains"
}

# legal places for the new cells
detailed_placement
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage scan_stitch
