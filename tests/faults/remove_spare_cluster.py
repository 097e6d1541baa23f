#!/usr/bin/env python3
# Deliberate test bug: a spare cluster removed from the base layers

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/spare/fix/detail_route.def")
parser.add_argument("--table", default="flow/spares_compact.tsv")
parser.add_argument("--cluster", help="the cluster to remove, by default the table's first")
arguments = parser.parse_args()

# take the cluster from the table
cluster = arguments.cluster
if cluster is None:
    with open(arguments.table) as table:
        cluster = next((line.split("\t")[0] for line in table if line.strip() and not line.startswith("#")), None)
if not cluster:
    sys.exit(f"spare cluster fault: no cluster in {arguments.table}")
prefix = f"{cluster}_"

with open(arguments.def_file) as file:
    lines = file.read().split("\n")

# drop the cluster's components
kept = []
removed = []
section = None
for line in lines:
    if re.match(r"(COMPONENTS|NETS) \d+ ;", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    if section == "COMPONENTS" and (match := re.match(r"\s*- (\S+) ", line)) and match.group(1).startswith(prefix):
        if not line.rstrip().endswith(";"):
            sys.exit(f"spare cluster fault: component {match.group(1)} spans lines in {arguments.def_file}")
        removed.append(match.group(1))
        continue
    kept.append(line)
if not removed:
    sys.exit(f"spare cluster fault: no cell of {cluster} in {arguments.def_file}")

# Drop the cluster's tie nets with their wires, and its pins from every other net. A net ends at the
# first line that ends with a semicolon.
lines = []
dropped_nets = 0
index = 0
section = None
while index < len(kept):
    line = kept[index]
    if re.match(r"NETS \d+ ;", line):
        section = "NETS"
    elif line.startswith("END NETS"):
        section = None
    if section == "NETS" and (match := re.match(r"\s*- (\S+)", line)):
        end = index
        while not kept[end].rstrip().endswith(";"):
            end += 1
        if match.group(1).startswith(prefix):
            dropped_nets += 1
            index = end + 1
            continue
        for part in range(index, end + 1):
            kept[part] = re.sub(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s?", "", kept[part])
    lines.append(kept[index])
    index += 1

# counts of the sections
for number, line in enumerate(lines):
    if match := re.match(r"COMPONENTS (\d+) ;", line):
        lines[number] = f"COMPONENTS {int(match.group(1)) - len(removed)} ;"
    elif match := re.match(r"NETS (\d+) ;", line):
        lines[number] = f"NETS {int(match.group(1)) - dropped_nets} ;"

# The DEF is rewritten in place, so run this on a throw-away copy of the build alone.
temporary = f"{arguments.def_file}.damaged"
with open(temporary, "w") as file:
    file.write("\n".join(lines))
os.replace(temporary, arguments.def_file)
print(f"spare cluster fault: {len(removed)} cells and {dropped_nets} tie nets of {cluster} removed")
