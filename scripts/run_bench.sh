#!/usr/bin/env bash
# Testbench runs in the four-state simulator
set -euo pipefail

folder=${1:?build folder}
simulator=${BENCH_SIMULATOR:?simulator command}
design=${BENCH_DESIGN:-design.json}
mkdir -p "$folder"

# write the file list from the design description
python3 - "$folder/bench.f" "$design" <<'PY'
import json, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"]["files"]
files = bench[:1] + sorted(f"sim/{m}.sv" for m in design["macros"]) + ["sim/ICGx4_ASAP7_75t_L.sv", "sim/AND2x2_ASAP7_75t_L.sv"]
files += design["files"] + bench[1:]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PY

# run each plusargs entry
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
failed=0
passed=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$folder/run.$name.log"
  echo "bench: $plusargs"
  start=$(date +%s%N)
  if $simulator "$folder/bench.f" $plusargs +period_ns="$period" > "$log" 2>&1 \
     && [ "$(grep -v '^\s*$' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "bench: passed in $(( ($(date +%s%N) - start) / 1000000 )) ms"
  else
    echo "bench: FAIL $plusargs, see $log"
    failed=$((failed + 1))
  fi
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
