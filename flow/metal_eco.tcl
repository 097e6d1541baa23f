# Metal revision on the routed spare base: STATUS.core_ready and ID 0x4D4D0002

source flow/metal_common.tcl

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
move_pin $hrdata9 D $status9

# ID bits 1 and 0: bit 1 reads 1 and bit 0 reads 0 on an ID read
set identity1 [use_spare andor0 $hrdata1 [list A1 $identity_read A2 $identity_read B $data1]]
set not_identity [use_spare inv0 $hrdata0 [list A $identity_read]]
set identity0 [use_spare orand0 $hrdata0 [list A1 $not_identity A2 $not_identity B $data0]]
move_pin $hrdata1 D $identity1
move_pin $hrdata0 D $identity0

route_and_save_change

# the changed paths on the revision's own parasitics
foreach net [list $status9 $identity1 $identity0] {
    set data [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    foreach corner {slow fast} check {max min} {
        with_output_to_variable path { report_checks -path_delay $check -scenes $corner -to $data -format end }
        puts "metal: $corner $check [$net getName]\n$path"
    }
}
