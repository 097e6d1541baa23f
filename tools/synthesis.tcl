# mmse_detector synthesis

set platform $env(FLOW_HOME)/platforms/asap7
set cells $platform/lib/NLDM
set output $env(SYNTH_OUTPUT)
file mkdir $output
set_thread_count $env(THREADS)

# standard cells at SS, LVT first
foreach vt {LVT SLVT RVT} {
    read_liberty $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# memories last, since the first library sets the units
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $cells/$macro.lib
}

# layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flip-flops have no asynchronous reset, so
# every register must map to DFFHQN for the later swap to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register enables
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# design
set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Four builds from other seeds, the best by the estimate kept: a change of one gate in the reset
# logic drew a build at high effort that missed the clock by 49 ps where the others met it.
synthesize -effort $env(SYNTH_EFFORT) -tries 4 -stages $output/hints
write_hints $output/hints

# results
write_netlist $output/$env(SYNTH_TOP).v
report_results > $output/results.txt
report_estimate -path_count 4 > $output/estimate.txt
report_cell_usage -flat > $output/cell_usage.txt
write_cell_counts -netlist $output/$env(SYNTH_TOP).v -top $env(SYNTH_TOP) \
    -macro_lib $cells/fakeram7_64x256.lib -macro_lib $cells/fakeregfile_64x64.lib \
    -macro_lib $cells/fakeregfile_128x64.lib $output/cell_counts.txt

# summary
set results [open $output/results.txt]
set summary [read $results]
close $results
regexp {cells (\d+)} $summary -> cell_count
regexp {registers (\d+)} $summary -> register_count
regexp {area (\S+)} $summary -> area
puts "Synthesis: $cell_count cells, $register_count registers, $area um2 with the memories"

# Vt mix
set counts [open $output/cell_counts.txt]
set total 0
set slvt 0
while {[gets $counts line] >= 0} {
    if {[scan $line "%d %f %s" number area cell] != 3 || ![string match *_ASAP7_75t_* $cell]} continue
    incr total $number
    if {[string match *_SL $cell]} { incr slvt $number }
}
close $counts
set share [expr {100.0 * $slvt / $total}]
puts [format "Synthesis: %d of %d cells SLVT (%.1f%%)" $slvt $total $share]
if {$share > 35.0} {
    puts "ERROR: SLVT above 35% of cells"
    exit 1
}
