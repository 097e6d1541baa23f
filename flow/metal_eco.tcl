# Metal revision on the routed spare base: STATUS.core_ready and ID 0x4D4D0002

source flow/corners.tcl

# The start is the spare base's routed database, and the change writes its own folder.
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

# Move a register's D pin from its old data net to a new one.
proc redirect_data {register net} {
    global changed_nets
    set data [$register findITerm D]
    set old [$data getNet]
    $data disconnect
    $data connect $net
    lappend changed_nets $old $net
    puts "metal: [$register getName]/D moves from [$old getName] to [$net getName]"
}

# registers and nets of the change, each checked against the cell that drives it
set hrdata0 [metal_instance {u_registers.hrdata_q[0]$_SDFFE_PP0P_}]
set hrdata1 [metal_instance {u_registers.hrdata_q[1]$_SDFFE_PP0P_}]
set hrdata9 [metal_instance {u_registers.hrdata_q[9]$_SDFFE_PP0P_}]
set sync [metal_instance {u_registers.u_core_reset_sync.stage2_q$_DFF_P_}]
set core_ready [metal_pin_net $sync QN]
set data0 [metal_pin_net $hrdata0 D]
set data1 [metal_pin_net $hrdata1 D]
set data9 [metal_pin_net $hrdata9 D]
# the decodes of a mapped STATUS read and a mapped ID read with the fabric reset released
set status_read [metal_net _047670_ AND2x*]
set identity_read [metal_net _047694_ AND4x*]
lappend changed_nets $status_read $identity_read $core_ready

global_route -start_incremental

# STATUS bit 9: core_ready on a STATUS read
set status9 [use_spare andor0 $hrdata9 [list A1 $status_read A2 $core_ready B $data9]]
redirect_data $hrdata9 $status9

# ID bits 1 and 0: bit 1 reads 1 and bit 0 reads 0 on an ID read
set identity1 [use_spare andor0 $hrdata1 [list A1 $identity_read A2 $identity_read B $data1]]
set not_identity [use_spare inv0 $hrdata0 [list A $identity_read]]
set identity0 [use_spare orand0 $hrdata0 [list A1 $not_identity A2 $not_identity B $data0]]
redirect_data $hrdata1 $identity1
redirect_data $hrdata0 $identity0

# route the changed nets only: their old wires go, every other wire stays
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "metal: reroute [$net getName]"
}
puts "metal: [llength $used] spare cells used: [join $used {, }]"
puts "metal: [llength $cut_ties] tie connections cut"
foreach cut $cut_ties { puts "metal: cut $cut" }
set markers [route_changed_nets]

# database, DEF, netlist and parasitics of the revision, as the routed stage of its folder
save_stage detail_route
write_verilog $stage_folder/detail_route.v

# timing on the revision's own parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_folder/detail_route.spef
report_corners detail_route
foreach net [list $status9 $identity1 $identity0] {
    set data [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    foreach corner {slow fast} check {max min} {
        with_output_to_variable path { report_checks -path_delay $check -scenes $corner -to $data -format end }
        puts "metal: $corner $check [$net getName]\n$path"
    }
}
set out [open $stage_folder/detail_route.timing.txt a]
puts $out "router: $markers rule violations"
close $out
