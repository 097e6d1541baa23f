# Metal fix on the routed metal revision: the estimate half and the north port's last row
#
# Not built: the spare base now carries the estimate-path ECO (flow/fix_eco.tcl), so the metal
# revision needs no fix of its own. The script runs as it was at commit 4240605, on the metal
# revision of that commit's spare base.

source flow/metal_common.tcl

# The input pin of a cell that sits on a net, or stop.
proc pin_on {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            lappend found [[$iterm getMTerm] getName]
        }
    }
    if {[llength $found] != 1} {
        fail "metal: [$inst getName] has [llength $found] inputs on [$net getName]"
    }
    return [lindex $found 0]
}

# The cell that drives a register's D pin.
proc data_driver {register} {
    set net [metal_pin_net $register D]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "metal: [$register getName]/D has no driver" }
    return [$driver getInst]
}

# the writer's half and the queue's offer, in both polarities
set writer_half [metal_instance {u_writer.half_q$_DFFE_PP_}]
set offer_register [metal_instance {u_sequencer.u_contexts.free_half_q$_SDFF_PP0_}]
set half_inverted [metal_pin_net $writer_half QN]
set offer_inverted [metal_pin_net $offer_register QN]
set offer [metal_pin_net $writer_half D]
set offer_inverter [[$offer getFirstOutput] getInst]
if {[pin_on $offer_inverter $offer_inverted] ne "A"} { fail "metal: [$offer getName] is not the offer" }

# the queue's registers that take the offer at a header
set context_halves {}
foreach slot {0 1 2 3} {
    set register [metal_instance "u_sequencer.u_contexts.estimate_half_q\[$slot\]\$_DFFE_PP_"]
    if {[metal_pin_net $register D] ne $offer} { fail "metal: [$register getName]/D is not on the offer" }
    lappend context_halves $register
}
set busy_set1 [data_driver [metal_instance {u_sequencer.u_contexts.half_busy_q[1]$_SDFFE_PP0P_}]]
set busy_set0 [data_driver [metal_instance {u_sequencer.u_contexts.half_busy_q[0]$_SDFFE_PP0P_}]]
set busy_pin1 [pin_on $busy_set1 $offer]
set busy_pin0 [pin_on $busy_set0 $offer_inverted]

# the north port's ready, the valid pin after its input buffer, and the term of a possible header
set ready_register [metal_instance {u_writer.u_skid.ready_q$_SDFF_PP0_}]
set ready_inverted [metal_pin_net $ready_register QN]
set port_valid [$block findNet estimate_tvalid]
if {$port_valid eq "NULL" || [llength [$port_valid getITerms]] != 1} {
    fail "metal: estimate_tvalid does not reach its input buffer alone"
}
set valid_buffer [[lindex [$port_valid getITerms] 0] getInst]
set valid [metal_pin_net $valid_buffer Y]
set ready [metal_net net294 INVx*]
if {[pin_on [[$ready getFirstOutput] getInst] $ready_inverted] ne "A"} { fail "metal: net294 is not the ready" }
set last_row_term [metal_instance _052707_]
if {![string match OR5x* [[$last_row_term getMaster] getName]]} { fail "metal: _052707_ is not the OR5 of the term" }
set last_row_pin [pin_on $last_row_term $ready_inverted]

global_route -start_incremental

# Take each context's half from the writer, which stored it when it accepted the header. The
# queue's offer may have changed in the cycle between.
set half [use_spare inv0 $busy_set1 [list A $half_inverted]]
foreach register $context_halves { move_pin $register D $half }
move_pin $busy_set1 $busy_pin1 $half
move_pin $busy_set0 $busy_pin0 $half_inverted

# Count the last row as moving only while the pins show a beat, so that an idle cycle before it
# leaves estimate_tready at 1.
set moving [use_spare nand0 $last_row_term [list A $ready B $valid]]
move_pin $last_row_term $last_row_pin $moving

route_and_save_change

# the changed paths on the fix's own parasitics
foreach net [list $half $half_inverted $moving $valid] {
    foreach corner {slow fast} check {max min} {
        with_output_to_variable path { report_checks -path_delay $check -scenes $corner -through [get_nets [$net getName]] }
        puts "metal: $corner $check through [$net getName]\n$path"
    }
}
