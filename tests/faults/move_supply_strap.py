#!/usr/bin/env python3
# Deliberate test bug: a supply strap moved in the block abstract

import argparse
import decimal
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", default="build/handoff/mmse_detector.lef")
parser.add_argument("--out", help="where to write the damaged copy (default: over --lef)")
parser.add_argument("--pin", default="VDD", choices=["VDD", "VSS"])
parser.add_argument("--layer", default="M9")
parser.add_argument("--index", type=int, default=0, help="which RECT of the pin on that layer, from 0")
parser.add_argument("--distance", default="0.36", help="um east")
arguments = parser.parse_args()
output = arguments.out or arguments.lef

# find the chosen RECT of the pin on the layer
with open(arguments.lef) as file:
    lines = file.read().split("\n")
pin = None
layer = None
found = []
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"] and len(words) > 1:
        pin, layer = words[1], None
    elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[:1] == ["LAYER"] and len(words) > 1:
        layer = words[1]
    elif pin == arguments.pin and layer == arguments.layer and words[:1] == ["RECT"]:
        found.append(index)
if arguments.index >= len(found):
    sys.exit(f"supply fault: {arguments.lef} has {len(found)} {arguments.layer} RECTs on pin {arguments.pin}")
target = found[arguments.index]

# Move it east and keep the file's number style. When --out is left out the LEF is rewritten in
# place, so run this on a throw-away copy of the build alone.
match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", lines[target])
if match is None:
    sys.exit(f"supply fault: can't read line {target + 1} of {arguments.lef}")
distance = decimal.Decimal(arguments.distance)
x0, y0, x1, y1 = (decimal.Decimal(value) for value in match.group(2, 3, 4, 5))
moved = [format(value.normalize(), "f") for value in (x0 + distance, y0, x1 + distance, y1)]
lines[target] = f"{match.group(1)}{' '.join(moved)}{match.group(6)}"
temporary = f"{output}.damaged"
with open(temporary, "w") as file:
    file.write("\n".join(lines))
os.replace(temporary, output)
print(f"supply fault: {arguments.pin} {arguments.layer} RECT {' '.join(match.group(2, 3, 4, 5))} moved "
      f"{arguments.distance} um east to {' '.join(moved)} in {output}")
