#!/usr/bin/env python3
# Deliberate test bug: a slice register moved off its site in the routed layout

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/flow/detail_route.def")
parser.add_argument("--table", default="flow/slices.tsv")
parser.add_argument("--distance", type=float, default=2.0)
arguments = parser.parse_args()

# take the first register word of the slice table
word = None
with open(arguments.table) as table:
    for line in table:
        if line.strip() and not line.startswith("#"):
            word = line.split("\t")[3]
            break
if not word:
    sys.exit(f"slice fault: no register in {arguments.table}")

# Move its first bit east. The DEF is rewritten in place, so run this on a throw-away copy of the
# build alone.
with open(arguments.def_file) as file:
    lines = file.read().split("\n")
units = None
moved = None
for index, line in enumerate(lines):
    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
    if match:
        units = int(match.group(1))
    match = re.match(r"(\s*- (\S+) \w+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$", line)
    if not match or units is None:
        continue
    name = re.sub(r"\$.*$", "", match.group(2).replace("\\", ""))
    if re.fullmatch(re.escape(word) + r"\[\d+\]", name):
        x = int(match.group(3)) + round(arguments.distance * units)
        lines[index] = f"{match.group(1)}{x} {match.group(4)}{match.group(5)}"
        moved = match.group(2)
        break
if moved is None:
    sys.exit(f"slice fault: no placed bit of {word} in {arguments.def_file}")
temporary = f"{arguments.def_file}.damaged"
with open(temporary, "w") as file:
    file.write("\n".join(lines))
os.replace(temporary, arguments.def_file)
print(f"slice fault: {moved.replace(chr(92), '')} moved {arguments.distance} um east")
