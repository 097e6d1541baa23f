#!/usr/bin/env python3
# Deliberate test bug: a scan chain of 301 flip-flops in the placed layout

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from def_nets import Nets

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/flow/detail_place.def")
parser.add_argument("--unit", default="u_inverse.")
parser.add_argument("--length", type=int, default=301)
parser.add_argument("--port", default="scan_in[0]")
arguments = parser.parse_args()

# read the masters and the nets
masters = {}
with open(arguments.def_file) as file:
    for line in file:
        match = re.match(r"\s*- (\S+) (\w+) \+ (PLACED|FIXED)", line)
        if match:
            masters[match.group(1)] = match.group(2)
nets = Nets(arguments.def_file)

# Take scan flip-flops of one unit whose scan input still loops back to their own output, on a
# net with no buffer that the check would follow.
def unchained(flop):
    net = nets.net(flop, "QN")
    if nets.net_of.get((flop, "SI")) != net:
        return False
    for instance, pin in nets.connections[net]:
        master = masters.get(instance, "")
        if re.match(r"(BUF|INV|HB)", master) or (instance != flop and pin == "SI"):
            return False
    return True

flops = [name for name, master in masters.items()
         if master.startswith("SDFH") and name.startswith(arguments.unit) and unchained(name)]
if len(flops) < arguments.length:
    sys.exit(f"scan chain fault: {len(flops)} free scan flip-flops in {arguments.unit}, {arguments.length} needed")
flops = flops[:arguments.length]

# Stitch them from the scan input port. The DEF is rewritten in place, so run this on a throw-away
# copy of the build alone.
port = [name for name, pins in nets.connections.items() if ("PIN", arguments.port) in pins]
if len(port) != 1:
    sys.exit(f"scan chain fault: port {arguments.port} is on {len(port)} nets")
previous = port[0]
for flop in flops:
    nets.move((flop, "SI"), previous)
    previous = nets.net(flop, "QN")
nets.write()
print(f"scan chain fault: {len(flops)} flip-flops of {arguments.unit.rstrip('.')} stitched from {arguments.port}")
