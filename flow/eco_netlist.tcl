# ECO reference netlist: the synthesized netlist of release 1.0 with the ECO's change
#
# Not built: release 1.1's reference is now the synthesis of its sources (flow/fix.mk). The script
# runs as it was at commit 4240605, where make eco-synth built it.

source flow/common.tcl
source flow/eco_edits.tcl

read_views
read_verilog $env(ECO_SYNTH_START)
link_design $top
eco_clear_after_core_reset
write_verilog $env(ECO_SYNTH_NETLIST)
