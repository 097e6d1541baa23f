# Routed parasitics for hand-off

source flow/common.tcl
source flow/handoff_common.tcl
open_stage detail_route

# extract
# Without -for_timing the extraction stops on a short or an open, so that no parasitics of a faulty
# route are handed off. The rules file holds a single process model, which serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# one file a corner
foreach corner {ss tt ff} {
    write_spef $folder/${top}_$corner.spef
    puts "Handoff: $folder/${top}_$corner.spef"
}
