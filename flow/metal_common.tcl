# Spare-cell edits of the metal changes

source flow/corners.tcl
source flow/eco_edits.tcl

# The start is the routed database before the change, which writes its own folder.
set start $env(METAL_START)
set stage_folder [file dirname $start]
open_corners [file rootname [file tail $start]]
set stage_folder $env(METAL_FOLDER)
read_built_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set used {}
set cut_ties {}
set changed_nets {}

# An instance by name, or stop.
proc metal_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "metal: no instance $name" }
    return $inst
}

# The net on an instance's pin, or stop.
proc metal_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "metal: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# A net by name whose driver is of the expected cell, or stop.
proc metal_net {name master_pattern} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "metal: no net $name" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $master_pattern [[[$driver getInst] getMaster] getName]]} {
        fail "metal: net $name is not driven by a $master_pattern"
    }
    return $net
}

# The spare cell of a kind that is unused and nearest to an instance.
proc nearest_spare {kind near} {
    global block used
    set box [$near getBBox]
    set best {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_$kind\$" $name] || $name in $used} continue
        set spare [$inst getBBox]
        set distance [expr {abs([$spare xMin] - [$box xMin]) + abs([$spare yMin] - [$box yMin])}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq {}} { fail "metal: no spare $kind left" }
    return [lindex $best 1]
}

# Take a spare cell: cut each named input from its tie and connect it, and drive a new net from the
# output. Return the new net.
proc use_spare {kind near inputs} {
    global block used cut_ties changed_nets
    set inst [nearest_spare $kind $near]
    set name [$inst getName]
    lappend used $name
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_tie* [$tie getName]]} {
            fail "metal: $name/$pin is not on a tie net"
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        lappend cut_ties "$name/$pin from [$tie getName]"
        lappend changed_nets $tie $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { fail "metal: $name has an open input" }
    }
    set output [odb::dbNet_create $block metal_${name}_y]
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    lappend changed_nets $output
    set box [$inst getBBox]
    puts [format "metal: %s (%s) at (%.3f, %.3f) takes %s" $name [[$inst getMaster] getName] \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
              [join [lmap {pin net} $inputs {string cat $pin "=" [$net getName]}] " "]]
    return $output
}

# Move one input pin of a cell from its net to another.
proc move_pin {inst pin net} {
    global changed_nets
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} { fail "metal: [$inst getName]/$pin is not connected" }
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets $old $net
    puts "metal: [$inst getName]/$pin moves from [$old getName] to [$net getName]"
}

# Route the changed nets only, so that their old wires go and every other wire stays, and save the
# change as the routed stage of its folder with its netlist, parasitics and timing.
proc route_and_save_change {} {
    global changed_nets used cut_ties
    puts "metal: [llength $used] spare cells used: [join $used {, }]"
    puts "metal: [llength $cut_ties] tie connections cut"
    foreach cut $cut_ties { puts "metal: cut $cut" }
    route_and_save_eco metal $changed_nets
}
