#!/usr/bin/env python3
# Deliberate test bug: RVT cells swapped to SLVT in the routed layout

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/flow/detail_route.def")
arguments = parser.parse_args()

# Swap every RVT logic cell for its SLVT twin, which has the same pins and size. The DEF is
# rewritten in place, so run this on a throw-away copy of the build alone.
pattern = re.compile(r"^(\s*- \S+ )((?!FILLER|TAPCELL|DECAP)\w+)_ASAP7_75t_R( \+ )")
with open(arguments.def_file) as file:
    lines = file.read().split("\n")
swapped = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}{line[match.end():]}"
        swapped += 1
temporary = f"{arguments.def_file}.damaged"
with open(temporary, "w") as file:
    file.write("\n".join(lines))
os.replace(temporary, arguments.def_file)
print(f"vt fault: {swapped} RVT cells swapped to SLVT")
