#!/usr/bin/env python3
# Deliberate test bug: a spare gate's output connected to a logic net in the base layers

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from def_nets import Nets

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/spare/fix/detail_route.def")
parser.add_argument("--cell", default="spare_00_nand0")
parser.add_argument("--pin", default="Y")
parser.add_argument("--net", help="the net that the output joins, by default the first logic net on an A pin")
arguments = parser.parse_args()

nets = Nets(arguments.def_file)
if not any(instance == arguments.cell for instance, _ in nets.net_of):
    sys.exit(f"spare output fault: {arguments.cell} is on no net in {arguments.def_file}")
if (arguments.cell, arguments.pin) in nets.net_of:
    current = nets.net_of[(arguments.cell, arguments.pin)]
    sys.exit(f"spare output fault: {arguments.cell} {arguments.pin} is already on {current}")

# pick a logic net that a gate input reads, away from the spares and the ports
target = arguments.net
if target is None:
    target = next((name for name, pins in nets.connections.items()
                   if not name.startswith("spare_") and len(pins) >= 2
                   and all(instance != "PIN" and not instance.startswith("spare_") for instance, _ in pins)
                   and any(pin == "A" for _, pin in pins)), None)
if target not in nets.connections:
    sys.exit(f"spare output fault: no net {target} in {arguments.def_file}")

# Join the output to it. The DEF is rewritten in place, so run this on a throw-away copy of the
# build alone.
nets.set_connections(target, nets.connections[target] + [(arguments.cell, arguments.pin)])
nets.write()
print(f"spare output fault: {arguments.cell} {arguments.pin} connected to {target}")
