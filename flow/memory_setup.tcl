# Setup into the memories at SS, for the routed trim of their clock leads

source flow/common.tcl
source flow/corner_session.tcl
source flow/memory_gates.tcl

# this corner alone, on the routed parasitics
set table $env(MEMORY_TRIM_SETUP)
open_routed_corner $env(MEMORY_TRIM_START) SS [file rootname $table].spef

set lines [list "# written by flow/memory_setup.tcl at SS: pin, mean latency of its driving flip-flops and worst setup slack into its sampled inputs, ps"]
foreach {memory clock} [memory_clock_pins] {
    set line [format "%s/%s %.2f %.2f" $memory $clock [driver_mean $memory $clock] \
                  [worst_slack [sampled_inputs $memory $clock] slack_max]]
    lappend lines $line
    puts "Memory setup: $line"
}
set out [open $table w]
puts $out [join $lines \n]
close $out
