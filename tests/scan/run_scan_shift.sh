#!/usr/bin/env bash
# Scan shift of the routed netlist
set -uo pipefail

folder=${1:?build folder}
netlist=${2:?routed netlist}
listing=${3:?scan chain listing}
simulator=${SCAN_SIMULATOR:?simulator command}
models=${CELL_MODELS:?folder of the kit cell models}

fail() {
  echo "scan-shift: FAIL, $1"
  exit 1
}

# inputs
for input in "$netlist" "$listing"; do
  [ -s "$input" ] || fail "$input is missing or empty"
done
mkdir -p "$folder"
echo "scan-shift: netlist $netlist, chains $listing"

# the chain table
python3 tests/scan/chain_table.py --chains "$listing" --netlist "$netlist" --scope scan_shift_tb.dut --folder "$folder" \
  || fail "the chain listing is unusable"

# write the file list: netlist on the kit cells, chain table, testbench
scripts/netlist_files.sh "$models" "$netlist" "$folder" > "$folder/netlist.f" || fail "no model for every cell"
{
  cat "$folder/netlist.f"
  echo "$folder/scan_chain_pkg.sv"
  echo "$folder/scan_flops.sv"
  echo "tests/scan/scan_shift_tb.sv"
} > "$folder/scan_shift.f"

# run, showing progress and faults
log=$folder/scan_shift.log
start=$(date +%s.%N)
$simulator "$folder/scan_shift.f" 2>&1 | tee "$log" | grep --line-buffered -E '^(scan:|ERROR|FATAL|SCAN)|error:'
status=${PIPESTATUS[0]}
elapsed=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
echo "scan-shift: $elapsed s" | tee "$folder/scan_shift.time"

# The run passes only with exit 0 and the testbench's own verdict.
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
[ "$status" -eq 0 ] && [ "$verdict" = "SCAN PASS" ] || fail "exit $status, ${verdict:-no verdict}, see $log"
echo "scan-shift: pass"
