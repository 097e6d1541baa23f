# mmse_detector, functional mode

# core_clk period in ps, the one figure that the bounds below follow. A build or a sign-off mode may
# give it as CORE_PERIOD: the 1.125 GHz grade runs at 888. Releases 1.0 and 1.1 run at 941.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 941}]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
# The shift enable is low in functional use, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional use, so the core reset passes its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so their own delays carry twice the derate.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# west: samples
set west_inputs [get_ports {sample_tdata[*] sample_tuser[*] sample_tvalid sample_tlast}]
set_input_delay {*}$core -max 612 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 612 [get_ports sample_tready]
set_output_delay {*}$core -min 0 [get_ports sample_tready]

# north: estimates
set north_inputs [get_ports {estimate_tdata[*] estimate_tuser estimate_tvalid estimate_tlast}]
set_input_delay {*}$core -max 375 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 375 [get_ports estimate_tready]
set_output_delay {*}$core -min 0 [get_ports estimate_tready]

# east: layers
set east_outputs [get_ports {layer_tdata[*] layer_tuser[*] layer_tvalid layer_tlast}]
set_output_delay {*}$core -max 425 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set_input_delay {*}$core -max 425 [get_ports layer_tready]
set_input_delay {*}$core -min 0 [get_ports layer_tready]

# south: AHB-Lite, with the fabric reset timed as one of its inputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                           ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports
# The chains stand still in this mode, but their ports are timed so that no path stays open. The
# last chain holds the fabric_clk registers and the others core_clk's, each port at half its period
# in whole picoseconds.
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain == $chains - 1 ? $fabric : $core}]
    set budget [expr {$chain == $chains - 1 ? 1250 : $core_period / 2}]
    set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# core reset
# core_rst_n is asynchronous and meets only the two-flop synchronizer. The input delay makes it a
# start point.
set_input_delay {*}$core 0 [get_ports core_rst_n]
# The reset's delay is bounded to one core_clk period in place of its input budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer resolves a late arrival of the reset.
set_false_path -hold -from [get_ports core_rst_n]

# crossings between core_clk and fabric_clk
# The two clocks are asynchronous. Only the synchronizers of the handshakes and of the core reset,
# and the handshake data that they qualify, cross. The status and the core reset go to fabric_clk
# within one core_clk period, so that the bits of a transfer arrive together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Those bits meet synchronizers or are held still, so hold does not apply.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The configuration goes to core_clk within one core_clk period in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Its bits too meet synchronizers or are held still.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
