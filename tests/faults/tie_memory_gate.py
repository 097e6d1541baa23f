#!/usr/bin/env python3
# Deliberate test bug: a memory clock gate's enable tied in the netlist

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/lp/handoff/mmse_detector.v")
parser.add_argument("--gate", default="staging_ram0.read_gate.icg")
parser.add_argument("--enable", choices=["0", "1"], required=True)
arguments = parser.parse_args()

path = pathlib.Path(arguments.netlist)
text = path.read_text()

# find the gate, named with or without the escape
name = re.escape(arguments.gate)
cells = list(re.finditer(r"^[ \t]*ICG\w+\s+\\?" + name + r"\s*\(([^;]*?)\);", text, re.M))
if len(cells) != 1:
    sys.exit(f"memory gate fault: {len(cells)} clock gates named {arguments.gate} in {arguments.netlist}")
cell = cells[0]
enables = re.findall(r"\.ENA\(([^()]*)\)", cell.group(0))
if len(enables) != 1:
    sys.exit(f"memory gate fault: {arguments.gate} has {len(enables)} ENA connections")

# Tie the enable, open with 1 and shut with 0. The netlist is rewritten in place, so run this on a
# throw-away copy of the build alone.
tied = cell.group(0).replace(f".ENA({enables[0]})", f".ENA(1'b{arguments.enable})")
path.write_text(text[:cell.start()] + tied + text[cell.end():])
state = "open" if arguments.enable == "1" else "shut"
print(f"memory gate fault: {arguments.gate} tied {state}, ENA {enables[0].strip()} replaced by 1'b{arguments.enable}")
