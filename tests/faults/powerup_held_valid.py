#!/usr/bin/env python3
# Deliberate test bug: layer_tvalid held at its power-up value

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/handoff/mmse_detector.v")
parser.add_argument("--port", default="layer_tvalid")
arguments = parser.parse_args()

path = pathlib.Path(arguments.netlist)
text = path.read_text()


def driver(net):
    cells = re.findall(r"^[ \t]*(\w+)\s+(\S+)\s*\(([^;]*?)\.Y\(" + re.escape(net) + r"\)\);", text, re.M)
    if len(cells) != 1:
        sys.exit(f"powerup fault: {len(cells)} cells drive {net}")
    master, name, pins = cells[0]
    inputs = re.findall(r"\.A\(([^()]+)\)", pins)
    if len(inputs) != 1:
        sys.exit(f"powerup fault: {master} {name} has no single input A")
    return master, inputs[0].strip()


# trace the port back through its output buffer and the inverter after the flip-flop
buffer, true_net = driver(arguments.port)
inverter, inverted_net = driver(true_net)
if not buffer.startswith("BUF") or not inverter.startswith("INV"):
    sys.exit(f"powerup fault: {arguments.port} is driven by {buffer} and {inverter}, not a buffer and an inverter")
flops = list(re.finditer(r"^[ \t]*SDFH\w+\s+(\S+)\s*\([^;]*?\.QN\(" + re.escape(inverted_net) + r"\)[^;]*?\);", text, re.M))
if len(flops) != 1:
    sys.exit(f"powerup fault: {len(flops)} flip-flops drive {inverted_net}")
flop = flops[0]
data = re.findall(r"\.D\(([^()]+)\)", flop.group(0))
if len(data) != 1:
    sys.exit(f"powerup fault: {flop.group(1)} has {len(data)} D connections")

# Feed the flip-flop its own output, so it holds whatever it powered up with. The netlist is
# rewritten in place, so run this on a throw-away copy of the build alone.
held = flop.group(0).replace(f".D({data[0]})", f".D({true_net})")
path.write_text(text[:flop.start()] + held + text[flop.end():])
print(f"powerup fault: {flop.group(1)} drives {arguments.port} and now holds its value, D {data[0]} replaced by {true_net}")
