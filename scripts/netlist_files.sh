#!/usr/bin/env bash
# File list of a netlist on the kit's cell models
set -euo pipefail

models=${1:?folder of the kit cell models}
netlist=${2:?netlist}
folder=${3:?build folder}

# write the L and SL cells from their R twins, then list kit cells, memories and the netlist
python3 tests/scan/cell_models.py --platform "$models" --netlist "$netlist" --output "$folder/cells.v" >&2
ls "$models"/asap7sc7p5t_*_RVT_*.v
echo "$folder/cells.v"
python3 -c 'import json; print("\n".join(sorted(f"sim/{m}.sv" for m in json.load(open("design.json"))["macros"])))'
echo "$netlist"
