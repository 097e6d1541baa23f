#!/usr/bin/env python3
# Deliberate test bug: a routed die widened off 3:2

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/flow/detail_route.def")
parser.add_argument("--widen", type=float, default=20.0)
arguments = parser.parse_args()

# Widen the die east. The DEF is rewritten in place, so run this on a throw-away copy of the build
# alone.
with open(arguments.def_file) as file:
    text = file.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
areas = list(re.finditer(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M))
if units is None or len(areas) != 1:
    sys.exit(f"outline fault: no units or no single rectangular DIEAREA in {arguments.def_file}")
area = areas[0]
x0, y0, x1, y1 = (int(value) for value in area.groups())
x1 += round(arguments.widen * int(units.group(1)))
damaged = text[:area.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;" + text[area.end():]
temporary = f"{arguments.def_file}.damaged"
with open(temporary, "w") as file:
    file.write(damaged)
os.replace(temporary, arguments.def_file)
print(f"outline fault: die widened by {arguments.widen} um to {x1 - x0} x {y1 - y0} database units")
