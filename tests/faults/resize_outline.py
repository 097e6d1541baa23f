#!/usr/bin/env python3
# Deliberate test bug: a die and core of another size

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_files", action="append", required=True,
                    help="a DEF to resize; give the floorplan and the routed layout alike")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
arguments = parser.parse_args()

row_pattern = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;\n", re.M)
area_pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)

# Set the die and refill the core with whole rows, keeping the core margin of the first row. The cut
# rows around the memories become full rows, which changes nothing the outline check reads. Each DEF
# is rewritten in place, so run this on a throw-away copy of the build alone.
for def_file in arguments.def_files:
    with open(def_file) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    areas = list(area_pattern.finditer(text))
    rows = list(row_pattern.finditer(text))
    if units is None or len(areas) != 1 or len(rows) < 2:
        sys.exit(f"outline fault: no units, no single rectangular DIEAREA or no rows in {def_file}")
    between = text[rows[0].start():rows[-1].end()]
    if row_pattern.sub("", between).strip():
        sys.exit(f"outline fault: the rows of {def_file} are not one block")
    scale = int(units.group(1))
    die_width = round(arguments.die[0] * scale)
    die_height = round(arguments.die[1] * scale)

    # row pitch, site and margin from the rows as they stand
    site_name = rows[0].group(2)
    site_width = int(rows[0].group(7))
    row_ys = sorted({int(row.group(4)) for row in rows})
    row_height = row_ys[1] - row_ys[0]
    margin_x = min(int(row.group(3)) for row in rows)
    margin_y = row_ys[0]
    first_orient = next(row.group(5) for row in rows if int(row.group(4)) == margin_y)
    other_orient = {"N": "FS", "FS": "N"}[first_orient]
    row_count = (die_height - 2 * margin_y) // row_height
    site_count = (die_width - 2 * margin_x) // site_width

    # rewrite the die and the rows
    new_rows = "".join(
        f"ROW ROW_{index} {site_name} {margin_x} {margin_y + index * row_height} "
        f"{first_orient if index % 2 == 0 else other_orient} DO {site_count} BY 1 STEP {site_width} 0 ;\n"
        for index in range(row_count))
    x0, y0 = int(areas[0].group(1)), int(areas[0].group(2))
    damaged = text[:rows[0].start()] + new_rows + text[rows[-1].end():]
    damaged = area_pattern.sub(f"DIEAREA ( {x0} {y0} ) ( {x0 + die_width} {y0 + die_height} ) ;", damaged, count=1)
    temporary = f"{def_file}.damaged"
    with open(temporary, "w") as file:
        file.write(damaged)
    os.replace(temporary, def_file)
    print(f"outline fault: {def_file} die {die_width / scale:.3f} x {die_height / scale:.3f} um, "
          f"core {site_count * site_width / scale:.3f} x {row_count * row_height / scale:.3f} um in {row_count} rows")
