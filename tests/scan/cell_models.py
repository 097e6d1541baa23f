#!/usr/bin/env python3
# Cell models for the other thresholds

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, help="the kit's stdcell Verilog folder")
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# The kit has Verilog for its R cells alone. The L and SL cells of a netlist are written as renamed
# copies of their R twins, which have the same function.
bodies = {}
module_pattern = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.S | re.M)
for path in sorted(pathlib.Path(arguments.platform).glob("asap7sc7p5t_*_RVT_*.v")):
    for match in module_pattern.finditer(path.read_text()):
        bodies[match.group(1)] = match.group(0)
print(f"cell models: {len(bodies)} R cells in the kit")

# cells of the netlist
text = pathlib.Path(arguments.netlist).read_text()
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", text, re.M))
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

lines = ["`timescale 1ns/10ps", ""]
missing = []
written = 0
for cell in sorted(used):
    if cell.endswith("_R") or physical.match(cell):
        continue
    twin = re.sub(r"_(L|SL)$", "_R", cell)
    if twin not in bodies:
        missing.append(cell)
        continue
    lines += ["`celldefine", re.sub(rf"\b{twin}\b", cell, bodies[twin]), "`endcelldefine", ""]
    written += 1
unknown_r = sorted(c for c in used if c.endswith("_R") and c not in bodies and not physical.match(c))

if missing or unknown_r:
    print("cell models: no kit model for " + " ".join(missing + unknown_r), file=sys.stderr)
    sys.exit(1)
pathlib.Path(arguments.output).write_text("\n".join(lines))
print(f"cell models: {written} L and SL cells written to {arguments.output}")
