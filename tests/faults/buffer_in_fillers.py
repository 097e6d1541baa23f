#!/usr/bin/env python3
# Deliberate test bug: a buffer put where a run of fillers stands

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/metal/eco/final.def")
parser.add_argument("--master", default="BUFx2_ASAP7_75t_R")
arguments = parser.parse_args()

# widths in sites of 0.054 um, from the kit's cell sizes
widths = {"FILLERxp5": 1, "FILLER": 2, "BUFx2": 5}
buffer_sites = widths[arguments.master.split("_")[0]]

with open(arguments.def_file) as file:
    lines = file.read().split("\n")
units = next((int(match.group(1)) for line in lines
              if (match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line))), None)
if units is None:
    sys.exit(f"filler fault: no units in {arguments.def_file}")
site = round(0.054 * units)

# fillers by row, west to east
pattern = re.compile(r"\s*- (\S+) (FILLER(?:xp5)?)_ASAP7_75t_\w+ .*\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;")
rows = {}
for index, line in enumerate(lines):
    if match := pattern.match(line):
        x, y = int(match.group(3)), int(match.group(4))
        rows.setdefault(y, []).append((x, widths[match.group(2)] * site, index, match.group(1), match.group(5)))

# the first run of abutting fillers as wide as the buffer, in the lowest row that has one
run = None
for y in sorted(rows):
    cells = sorted(rows[y])
    start = 0
    for end in range(len(cells)):
        if end > start and cells[end][0] != cells[end - 1][0] + cells[end - 1][1]:
            start = end
        span = cells[end][0] + cells[end][1] - cells[start][0]
        if span >= buffer_sites * site:
            run = (y, cells[start:end + 1])
            break
    if run:
        break
if run is None:
    sys.exit(f"filler fault: no run of fillers for {arguments.master} in {arguments.def_file}")

# swap the run for the buffer, with its inputs left open
y, cells = run
x, orient = cells[0][0], cells[0][4]
removed = {cell[2] for cell in cells}
buffer = f"    - FAULT_BUFFER {arguments.master} + PLACED ( {x} {y} ) {orient} ;"
kept = []
for index, line in enumerate(lines):
    if index in removed:
        if index == min(removed):
            kept.append(buffer)
        continue
    kept.append(line)
for number, line in enumerate(kept):
    if match := re.match(r"COMPONENTS (\d+) ;", line):
        kept[number] = f"COMPONENTS {int(match.group(1)) - len(removed) + 1} ;"

# The DEF is rewritten in place, so run this on a throw-away copy of the build alone.
temporary = f"{arguments.def_file}.damaged"
with open(temporary, "w") as file:
    file.write("\n".join(kept))
os.replace(temporary, arguments.def_file)
print(f"filler fault: {arguments.master} at ({x / units:.3f}, {y / units:.3f}) um in place of "
      f"{', '.join(cell[3] for cell in cells)}")
