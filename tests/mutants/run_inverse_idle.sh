#!/usr/bin/env bash
# Inverse unit clock gate in an idle part
set -uo pipefail

folder=${1:?build folder}
simulator=${INVERSE_IDLE_SIMULATOR:?simulator command}
description=${INVERSE_IDLE_DESIGN:?design description}
plusargs=${INVERSE_IDLE_PLUSARGS:-+test=single}
mkdir -p "$folder"

fail() {
  echo "inverse-idle: FAIL, $1"
  exit 1
}

[ -s "$description" ] || fail "$description is missing or empty"

# list the RTL, the cell models, the bench and the monitor
files=$folder/inverse_idle.f
python3 - "$description" > "$files" <<'PY' || fail "can't read $description"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]["files"]
files = bench[:1] + sorted(f"sim/{m}.sv" for m in design["macros"]) + ["sim/ICGx4_ASAP7_75t_L.sv", "sim/AND2x2_ASAP7_75t_L.sv"]
print("\n".join(files + design["files"] + bench[1:] + ["tests/mutants/inverse_gate_idle.sv"]))
PY
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$description") \
  || fail "no clock period in $description"
echo "inverse-idle: $(wc -l < "$files") files, $plusargs"

# run, showing the monitor's lines and the verdict
log=$folder/inverse_idle.log
start=$(date +%s.%N)
$simulator "$files" $plusargs +period_ns="$period" 2>&1 \
  | tee "$log" \
  | grep --line-buffered -E 'inverse_gate_idle:|^(BENCH|ERROR|FATAL)|error:'
status=${PIPESTATUS[0]}
elapsed=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
echo "inverse-idle: $elapsed s"

# The run passes with exit 0 and the bench's verdict, the monitor having judged at least one quiet
# stretch and raised no error.
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
errors=$(grep -E 'inverse_gate_idle: ' "$log" | grep -cvE 'closed [0-9]+ cycles after the part went quiet$')
closures=$(grep -cE 'inverse_gate_idle: .* closed [0-9]+ cycles after the part went quiet$' "$log")
[ "$errors" -eq 0 ] || fail "$errors monitor errors, see $log"
[ "$closures" -ge 2 ] || fail "the gate closed in $closures quiet stretches, not in the one before and the one after the PRB, see $log"
[ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] || fail "exit $status, ${verdict:-no verdict}, see $log"
echo "inverse-idle: pass, the inverse unit's gate closed in each of $closures quiet stretches"
