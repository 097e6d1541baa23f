# ECO of the estimate path on a part's routed layout: the context queue takes the estimate half that
# the writer stored when it accepted the header, and the north port's last row counts only in the
# cycle in which it moves at the pins. New cells stand in place of fillers, no placed cell moves,
# and only the nets whose pins changed are routed again.

source flow/corners.tcl
source flow/eco_edits.tcl

# The start is the part's routed database, and the ECO writes its own folder.
set start $env(FIX_START)
set stage_folder [file dirname $start]
open_corners [file rootname [file tail $start]]
set stage_folder $env(FIX_FOLDER)
read_built_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set block [ord::get_db_block]
set new_cells {}
set changed_nets {}

# A buffer that the layout put on a net keeps its value, an inverter turns it.
proc is_buffer {inst} { string match {BUFx*} [[$inst getMaster] getName] }
proc is_inverter {inst} { string match {INVx*} [[$inst getMaster] getName] }

# the cell that drives a net, or NULL for a port
proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getInst]
}

# The net that carries the same value as a net before the layout's buffers.
proc before_buffers {net} {
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer $driver]} {
        set net [eco_pin_net $driver A]
    }
    return $net
}

# Each net that carries a register output's value or its inverse through buffers and inverters, as
# a list of net and polarity, 1 for the register's value.
proc value_nets {net polarity} {
    set found [list [list $net $polarity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[value_nets [eco_pin_net $inst Y] $polarity]
        } elseif {[is_inverter $inst]} {
            lappend found {*}[value_nets [eco_pin_net $inst Y] [expr {!$polarity}]]
        }
    }
    return $found
}

# The registers whose outputs reach a net through at most a given number of logic cells.
proc source_registers {net depth} {
    set net [before_buffers $net]
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    if {[[$driver getMaster] isSequential]} { return [list [$driver getName]] }
    if {$depth == 0} { return {} }
    set found {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[source_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

# Move one input pin of a cell from its net to another.
proc move_pin {inst pin net} {
    global changed_nets
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets $old $net
    puts "fix: [$inst getName]/$pin moves from [$old getName] to [$net getName]"
}

# A new cell of a master with its inputs on nets and a new net on its output. Return the cell.
proc new_cell {master name inputs} {
    global block new_cells changed_nets
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
        lappend changed_nets $net
    }
    set output [odb::dbNet_create $block ${name}_y]
    [$cell findITerm Y] connect $output
    lappend changed_nets $output
    lappend new_cells $cell
    puts "fix: $name ($master) = [join [lmap {pin net} $inputs {string cat $pin "=" [$net getName]}] " "]"
    return $cell
}

# the middle of a list of cells
proc middle {cells} {
    set x 0
    set y 0
    foreach cell $cells {
        set box [$cell getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# 1. The estimate half. The writer's half register samples the queue's offer at the accept, so its
# D pin carries the offer, and the queue's four context halves sample that same offer at
# header_valid, a cycle later. They and the set terms of the two busy flags take the writer's
# register instead.
set writer_half [eco_instance {u_writer.half_q$_DFFE_PP_}]
set offer_register [eco_instance {u_sequencer.u_contexts.free_half_q$_SDFF_PP0_}]
set half_inverted [eco_pin_net $writer_half QN]
set offer_inverted [eco_pin_net $offer_register QN]
set offer [before_buffers [eco_pin_net $writer_half D]]
set offer_inverter [driver_of $offer]
if {$offer_inverter eq "NULL" || ![is_inverter $offer_inverter]
    || [before_buffers [eco_pin_net $offer_inverter A]] ne $offer_inverted} {
    fail "fix: the writer's half register does not sample the queue's offer"
}
set offer_nets {}
foreach entry [value_nets $offer_inverted 0] {
    lassign $entry net polarity
    dict set offer_nets [$net getName] $polarity
}

set context_halves {}
foreach slot {0 1 2 3} {
    set register [eco_instance "u_sequencer.u_contexts.estimate_half_q\[$slot\]\$_DFFE_PP_"]
    set data [eco_pin_net $register D]
    if {![dict exists $offer_nets [$data getName]] || [dict get $offer_nets [$data getName]] != 1} {
        fail "fix: [$register getName]/D is not on the offer"
    }
    lappend context_halves $register
}
set busy_terms {}
foreach flag {0 1} {
    set register [eco_instance "u_sequencer.u_contexts.half_busy_q\[$flag\]\$_SDFFE_PP0P_"]
    set gate [driver_of [eco_pin_net $register D]]
    if {$gate eq "NULL" || [is_buffer $gate]} { fail "fix: [$register getName]/D has no logic driver" }
    set pins {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $offer_nets [[$iterm getNet] getName]]} {
            lappend pins [[$iterm getMTerm] getName] [dict get $offer_nets [[$iterm getNet] getName]]
        }
    }
    if {[llength $pins] != 2} { fail "fix: [$gate getName] takes the offer on [expr {[llength $pins] / 2}] pins, not one" }
    lappend busy_terms $gate {*}$pins
}

set half_cell [new_cell INVx2_ASAP7_75t_R fix_header_half [list A $half_inverted]]
set half [eco_pin_net $half_cell Y]
foreach register $context_halves { move_pin $register D $half }
foreach {gate pin polarity} $busy_terms {
    move_pin $gate $pin [expr {$polarity ? $half : $half_inverted}]
}
set half_place [middle [concat $context_halves [lmap {gate pin polarity} $busy_terms {set gate}]]]

# 2. The last row. The term of a possible header in the last row takes estimate_tready, the skid
# buffer's ready register, beside the row count, and must take the ready and valid pins together.
# Where that term is an OR of inverted literals, its output with ~(ready & valid) in place of ~ready
# is its output OR ~valid, and so is the output of each single OR gate that it alone feeds; the
# valid pin joins at the end of that chain, so that the input's path stays short. An AND of true
# literals takes valid at the end of its chain of AND gates alike.
set ready_register [eco_instance {u_writer.u_skid.ready_q$_SDFF_PP0_}]
set ready_nets [value_nets [eco_pin_net $ready_register QN] 0]
set terms {}
foreach entry $ready_nets {
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_buffer $inst] || [is_inverter $inst]} continue
        if {[[$inst getMaster] isSequential]} continue
        set rows 0
        foreach other [$inst getITerms] {
            if {![$other isInputSignal] || $other eq $iterm || [$other getNet] eq "NULL"} continue
            foreach name [source_registers [$other getNet] 3] {
                if {[string match {u_writer.port_row_q*} $name]} { incr rows }
            }
        }
        if {$rows > 0} { lappend terms [list $inst [[$iterm getMTerm] getName] $polarity] }
    }
}
if {[llength $terms] != 1} { fail "fix: [llength $terms] cells take the ready beside the row count, not one" }
lassign [lindex $terms 0] term term_pin term_polarity
set chain_kind [expr {$term_polarity ? "AND" : "OR"}]
if {![regexp "^${chain_kind}\[2-5\]x" [[$term getMaster] getName]]} {
    fail "fix: the term [$term getName] is a [[$term getMaster] getName], not an $chain_kind of [expr {$term_polarity ? "true" : "inverted"}] literals"
}
set chain [list $term]
set joined [eco_pin_net $term Y]
while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$joined getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![regexp "^${chain_kind}\[2-5\]x" [[$next getMaster] getName]]} break
    lappend chain $next
    set joined [eco_pin_net $next Y]
}
puts "fix: the term [$term getName]/$term_pin leads through [join [lmap cell $chain {$cell getName}] {, }] to [$joined getName]"

set port_valid [$block findNet estimate_tvalid]
set valid $port_valid
if {[llength [$port_valid getITerms]] == 1 && [is_buffer [[lindex [$port_valid getITerms] 0] getInst]]} {
    set valid [eco_pin_net [[lindex [$port_valid getITerms] 0] getInst] Y]
}
set joined_loads [lmap iterm [$joined getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}]
set joined_loads [lsearch -all -inline -not $joined_loads {}]
if {$term_polarity} {
    set join_cell [new_cell AND2x2_ASAP7_75t_R fix_last_row_moving [list A $joined B $valid]]
    set last_row_cells [list $join_cell]
} else {
    set valid_cell [new_cell INVx1_ASAP7_75t_R fix_tvalid_inverted [list A $valid]]
    set join_cell [new_cell OR2x2_ASAP7_75t_R fix_last_row_moving [list A $joined B [eco_pin_net $valid_cell Y]]]
    set last_row_cells [list $valid_cell $join_cell]
}
foreach iterm $joined_loads {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] [eco_pin_net $join_cell Y]
}
set moving_place [middle [lmap iterm $joined_loads {$iterm getInst}]]

# each new cell in the fillers nearest to the cells that it feeds
place_in_filler $half_cell {*}$half_place
foreach cell $last_row_cells { place_in_filler $cell {*}$moving_place }
filler_placement -prefix FIX_FILLER_ $fillers
global_connect
with_output_to_variable faults { check_placement -verbose }
puts -nonewline $faults
if {[regexp {ERROR|Violation|violation} $faults]} { fail "the placement is not legal" }

# route the changed nets and save the ECO as the routed stage of its folder, then time the changed
# paths on its own parasitics
puts "fix: [llength $new_cells] cells added, [llength [lsort -unique $changed_nets]] nets routed again"
route_and_save_eco fix $changed_nets
foreach net [list $half $half_inverted [eco_pin_net $join_cell Y] $valid] {
    foreach corner {slow fast} check {max min} {
        with_output_to_variable path { report_checks -path_delay $check -scenes $corner -through [get_nets [$net getName]] }
        puts "fix: $corner $check through [$net getName]\n$path"
    }
}
