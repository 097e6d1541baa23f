# Clock trees and the repair behind them

source flow/corners.tcl
source flow/memory_gates.tcl
open_corners scan_stitch
read_constraints
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# memories off the clock while the trees are built
# The tree builder would put the memories on a tree of their own, clocked well before the
# flip-flops, so their clock pins are taken off and hung on the register tree afterwards. Where each
# memory clock pin has a gate of its own, the gate's clock pin is set aside instead.
set memory_clocks {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        if {[info exists memory_clock_gates]} {
            set gate [memory_gate $iterm]
            lappend memory_gates [list $gate $iterm]
            [$gate findITerm CLK] disconnect
            continue
        }
        if {[[$iterm getNet] getName] ne "core_clk"} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on core_clk" }
        lappend memory_clocks $iterm
        $iterm disconnect
    }
}
puts "Clock tree: [llength $memory_clocks] memory clock pins and [llength $memory_gates] memory clock gates set aside"

# clock gates in the flavour that the settings name, if any
if {[info exists clock_gate_vt]} {
    set swapped 0
    foreach inst [$block getInsts] {
        if {[regexp {^(ICG.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem vt] && $vt ne $clock_gate_vt} {
            $inst swapMaster [$db findMaster $stem$clock_gate_vt]
            incr swapped
        }
    }
    puts "Clock tree: $swapped clock gates swapped to $clock_gate_vt"
}

# trees on M5 estimates
estimate_parasitics -placement
set_wire_rc -clock -layer M5
# register clock gate places before the tree, for the channel rule below
set gate_places {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { dict set gate_places [$inst getName] [$inst getLocation] }
}
foreach pair $memory_gates {
    dict unset gate_places [[lindex $pair 0] getName]
}

set clock_tree_options {}
hook clock_tree
if {[info exists clock_tree_extra_options]} { lappend clock_tree_options {*}$clock_tree_extra_options }
clock_tree_synthesis {*}$clock_tree_options

# clock gates out of the power memories' channels
# The tree builder moves clock gates toward their registers, and from detailed placement on the
# channels are soft blockages that take buffers alone. A gate that the builder moved into a channel
# goes to the channel's edge on the side of its place before the tree, and is legalized below.
foreach blockage [$block getBlockages] {
    set channel [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {![dict exists $gate_places [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= [$channel xMin] || [$box xMin] >= [$channel xMax] ||
            [$box yMax] <= [$channel yMin] || [$box yMin] >= [$channel yMax]} continue
        lassign [dict get $gate_places [$inst getName]] old_x old_y
        if {$old_x < ([$channel xMin] + [$channel xMax]) / 2} {
            set x [expr {[$channel xMin] - [$box getDX]}]
        } else {
            set x [$channel xMax]
        }
        $inst setLocation $x [$box yMin]
        puts "Clock tree: [$inst getName] moved out of the channel at [ord::dbu_to_microns [$channel xMin]] um"
    }
}

# buffers between a clock port and its tree's root, where the settings name them
# A tree built for a new placement can come out a level shorter than the one that it replaces, and
# the SoC balances its port registers to the insertion delay of that one, so the delay is put back
# at the root, where every sink shares it.
if {[info exists clock_root_buffers]} {
    dict for {clock master} $clock_root_buffers {
        set port_net [$block findNet $clock]
        set loads [$port_net getITerms]
        set root [[lindex $loads 0] getInst]
        set buffer [odb::dbInst_create $block [$db findMaster $master] clkroot_$clock]
        set net [odb::dbNet_create $block clkroot_net_$clock]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$root getLocation]
        $buffer setPlacementStatus PLACED
        puts "Clock tree: $master between $clock and [llength $loads] root loads, at [$root getName]"
    }
}

# memory clock pins on a buffer of their own, beside the memory
# Nearly every flip-flop lies behind a clock gate, and a memory must never take a gated clock. The
# buffer therefore shares the input of the nearest leaf buffer that drives flip-flops with no gate
# between it and the port, and is a strong one, since the two clock pins of a memory load it with
# 50 fF.
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
    }
    if {!$flops || ![ungated $net]} continue
    lappend leaves [$driver getInst]
}
if {![llength $leaves]} { fail "the core_clk tree has no ungated leaf" }
set memory_buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
if {[llength $memory_gates]} { hang_memory_gates $memory_gates $leaves }

set memory_buffers {}
foreach iterm $memory_clocks {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
    set name "clkbuf_[string map {. _} [$inst getName]]"
    if {![dict exists $memory_buffers $name]} {
        set buffer [odb::dbInst_create $block $memory_buffer_master $name]
        set side [expr {[$box xMin] > [[$inst getBBox] xMin] ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin] - [$memory_buffer_master getWidth]}]
        $buffer setLocation $side $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        dict set memory_buffers $name $net
        puts [format "Clock tree: %s beside %s, %.1f um away" $name [$best getName] [ord::dbu_to_microns $distance]]
    }
    $iterm connect [dict get $memory_buffers $name]
}
detailed_placement

# port budgets from the mean arrival of the built tree
read_built_constraints
estimate_parasitics -placement

# repair: limits, setup at SS, hold at every corner
# A tenth of each slew limit is kept in hand for the routes, which took the scan enable's leaves
# past the limit by 1% when the estimate met it exactly.
repair_design -slew_margin 10
repair_timing -setup
set hold_repair_options {}
hook hold_repair
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }

estimate_parasitics -placement
report_corners clock_tree
save_stage clock_tree
