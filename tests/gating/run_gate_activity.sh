#!/usr/bin/env bash
# Memory clock gate activity on the workload
set -uo pipefail

folder=${1:?build folder}
design=${2:?rtl or netlist}
simulator=${GATE_ACTIVITY_SIMULATOR:?simulator command}
description=${GATE_ACTIVITY_DESIGN:?design description}
pins=${GATE_ACTIVITY_PINS:?number of memory clock pins}
plusargs=${GATE_ACTIVITY_PLUSARGS:-+test=workload}
budget=${GATE_ACTIVITY_BUDGET:-}
mkdir -p "$folder"

fail() {
  echo "gate-activity $design: FAIL, $1"
  exit 1
}

[ -s "$description" ] || fail "$description is missing or empty"
[ -z "$budget" ] || [ -s "$budget" ] || fail "$budget is missing or empty"

# write the file list of the RTL or of the netlist on the kit cells, then the bench and the monitor
files=$folder/gate_activity_$design.f
case $design in
  rtl)
    python3 - "$description" > "$files" <<'PY' || fail "can't read $description"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]["files"]
files = bench[:1] + sorted(f"sim/{m}.sv" for m in design["macros"]) + ["sim/ICGx4_ASAP7_75t_L.sv", "sim/AND2x2_ASAP7_75t_L.sv"]
print("\n".join(files + design["files"] + bench[1:]))
PY
    ;;
  netlist)
    netlist=${GATE_ACTIVITY_NETLIST:?netlist}
    models=${CELL_MODELS:?folder of the kit cell models}
    [ -s "$netlist" ] || fail "$netlist is missing or empty"
    scripts/netlist_files.sh "$models" "$netlist" "$folder" > "$files" || fail "no model for every cell"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$description" \
      >> "$files" || fail "can't read $description"
    ;;
  *)
    fail "unknown design"
    ;;
esac
printf "%s\n" tests/gating/layout_names.sv tests/gating/gate_activity.sv >> "$files"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$description") \
  || fail "no clock period in $description"
echo "gate-activity $design: $(wc -l < "$files") files, $plusargs"

# run, showing progress and faults
log=$folder/gate_activity_$design.log
start=$(date +%s.%N)
$simulator "$files" $plusargs ${budget:++gate_activity_budget=$budget} +period_ns="$period" +gate_activity_report 2>&1 \
  | tee "$log" \
  | grep --line-buffered -E '^(gate_activity:|FIGURE|BENCH|ERROR|FATAL)|error:'
status=${PIPESTATUS[0]}
elapsed=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
echo "gate-activity $design: $elapsed s" | tee "$folder/gate_activity_$design.time"

# The run passes with exit 0, the bench's own verdict and a passing count for every pin.
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
counted=$(grep -cE '^gate_activity: .* cycles .*, (pass|FAIL)$' "$log")
failing=$(grep -cE '^gate_activity: .* cycles .*, FAIL$' "$log")
[ "$counted" -eq "$pins" ] || fail "$counted memory clock pins counted, not $pins, see $log"
[ "$failing" -eq 0 ] || fail "$failing of $pins memory clock pins fail, see $log"
[ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] || fail "exit $status, ${verdict:-no verdict}, see $log"
echo "gate-activity $design: pass, $pins memory clock pins with an edge in exactly the cycles of their accesses${budget:+, within $budget}"
