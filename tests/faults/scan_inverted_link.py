#!/usr/bin/env python3
# Deliberate test bug: an inverter in one scan path

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/handoff/mmse_detector.v")
parser.add_argument("--chains", default="build/flow/scan_chains.txt")
parser.add_argument("--chain", type=int, default=7)
parser.add_argument("--position", type=int, default=100)
arguments = parser.parse_args()

# find the flip-flop in the listing
flop = None
for line in pathlib.Path(arguments.chains).read_text().splitlines():
    fields = line.split("\t")
    if len(fields) == 4 and fields[0] == str(arguments.chain) and fields[1] == str(arguments.position):
        flop = fields[2]
if flop is None:
    sys.exit(f"scan fault: chain {arguments.chain} has no position {arguments.position}")

# find its instance and scan input
path = pathlib.Path(arguments.netlist)
text = path.read_text()
instances = list(re.finditer(r"^[ \t]*SDFH\w+\s+\\?" + re.escape(flop) + r"\s*\(.*?\);", text, re.S | re.M))
if len(instances) != 1:
    sys.exit(f"scan fault: {len(instances)} instances of {flop} in {path}")
instance = instances[0]
scan_inputs = list(re.finditer(r"\.SI\(([^()]+)\)", instance.group(0)))
if len(scan_inputs) != 1:
    sys.exit(f"scan fault: {flop} has {len(scan_inputs)} SI connections")
net = scan_inputs[0].group(1).strip()

# Put the inverter ahead of the flip-flop. The netlist is rewritten in place, so run this on a
# throw-away copy of the build alone.
inverter = f" wire scan_fault_inverted;\n INVx1_ASAP7_75t_R scan_fault_inverter (.A({net}),\n    .Y(scan_fault_inverted));\n"
damaged = instance.group(0).replace(scan_inputs[0].group(0), ".SI(scan_fault_inverted)")
path.write_text(text[:instance.start()] + inverter + damaged + text[instance.end():])
print(f"scan fault: SI of {flop} (chain {arguments.chain}, position {arguments.position}) inverted from net {net}")
