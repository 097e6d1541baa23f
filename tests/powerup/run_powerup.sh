#!/usr/bin/env bash
# Power-up run from unknown registers
set -uo pipefail

folder=${1:?build folder}
design=${2:?rtl or netlist}
simulator=${POWERUP_SIMULATOR:?simulator command}
mkdir -p "$folder"

fail() {
  echo "powerup $design: FAIL, $1"
  exit 1
}

# write the file list of the RTL or of the netlist on the kit cells
files=$folder/powerup_$design.f
case $design in
  rtl)
    [ -n "${POWERUP_RTL:-}" ] || fail "no RTL files"
    { ls sim/*.sv; printf '%s\n' $POWERUP_RTL; } > "$files"
    ;;
  netlist)
    netlist=${POWERUP_NETLIST:?netlist}
    models=${CELL_MODELS:?folder of the kit cell models}
    [ -s "$netlist" ] || fail "$netlist is missing or empty"
    scripts/netlist_files.sh "$models" "$netlist" "$folder" > "$files" || fail "no model for every cell"
    ;;
  *)
    fail "unknown design"
    ;;
esac
echo "tests/powerup/powerup_tb.sv" >> "$files"
echo "powerup $design: $(wc -l < "$files") files"

# run, showing progress and faults
log=$folder/powerup_$design.log
start=$(date +%s.%N)
$simulator "$files" ${POWERUP_PLUSARGS:-} 2>&1 | tee "$log" | grep --line-buffered -E '^(powerup:|ERROR|FATAL|POWERUP)|error:'
status=${PIPESTATUS[0]}
elapsed=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
echo "powerup $design: $elapsed s" | tee "$folder/powerup_$design.time"

# The run passes only with exit 0 and the testbench's own verdict.
verdict=$(grep -E '^POWERUP (PASS|FAIL)' "$log" | tail -1)
[ "$status" -eq 0 ] && [ "$verdict" = "POWERUP PASS" ] || fail "exit $status, ${verdict:-no verdict}, see $log"
echo "powerup $design: pass"
