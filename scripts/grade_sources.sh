#!/usr/bin/env bash
# Sources of the 1.125 GHz grade
# The sources of release 1.1, the RTL and testbench with the ECO's patches, and then the grade's own
# patch, copied into a folder by the ECO's script. The design description is the ECO's with the
# grade's core_clk period; nothing else in it differs but the file list that a patch may change.
set -euo pipefail

folder=${1:?folder}
period=${2:?core_clk period in ps}
shift 2

scripts/eco_sources.sh "$folder" "$@"

python3 - "$folder/design.json" "$period" <<'PY'
import json, sys
path, period = sys.argv[1], int(sys.argv[2])
with open(path) as file:
    design = json.load(file)
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit(f"grade sources: {path} has {len(clocks)} core_clk entries, not 1")
clocks[0]["period_ns"] = clocks[0]["target_ns"] = period / 1000
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
PY
echo "grade sources: core_clk at $period ps in $folder/design.json"
