#!/usr/bin/env python3
# Deliberate test bug: a logic cell moved into a channel between the power memories

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/compact/fix/detail_route.def")
parser.add_argument("--master", default="NAND2", help="the first placed cell whose master starts with this moves")
arguments = parser.parse_args()

with open(arguments.def_file) as file:
    lines = file.read().split("\n")
units = next((int(match.group(1)) for line in lines
              if (match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line))), None)
memory = next((match for line in lines
               if (match := re.match(r"\s*- \\?power_ram1\.macro \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line))), None)
rows = [(int(match.group(1)), match.group(2)) for line in lines
        if (match := re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) (\w+) ", line))]
if units is None or memory is None or not rows:
    sys.exit(f"channel fault: no units, no power_ram1.macro or no rows in {arguments.def_file}")

# Put the cell 2.16 um west of power_ram1, which is inside the channel on its west side, in the row
# 10 um above the memory's bottom edge. Its old site is left empty and the new one overlaps a filler,
# which the channel check does not look at.
memory_x, memory_y = int(memory.group(1)), int(memory.group(2))
x = memory_x - round(2.16 * units)
y, orient = min((row for row in rows if row[0] >= memory_y + 10 * units), key=lambda row: row[0])
pattern = re.compile(r"^(\s*- (\S+) (" + re.escape(arguments.master) + r"\w*) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)")
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[index] = f"{match.group(1)}{x} {y}{match.group(6)}{orient}{line[match.end():]}"
        break
else:
    sys.exit(f"channel fault: no placed {arguments.master} cell in {arguments.def_file}")

# The DEF is rewritten in place, so run this on a throw-away copy of the build alone.
temporary = f"{arguments.def_file}.damaged"
with open(temporary, "w") as file:
    file.write("\n".join(lines))
os.replace(temporary, arguments.def_file)
print(f"channel fault: {match.group(2)} ({match.group(3)}) moved from ({int(match.group(4)) / units:.3f}, "
      f"{int(match.group(5)) / units:.3f}) to ({x / units:.3f}, {y / units:.3f}) um, west of power_ram1")
