#!/usr/bin/env python3
# Deliberate test bug: a unit clock gate bypassed in the routed layout

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from def_nets import Nets

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/flow/detail_route.def")
parser.add_argument("--gate", default="cg_capture.icg")
arguments = parser.parse_args()

# Move every load of the gated clock onto the gate's own input clock. The DEF is rewritten in
# place, so run this on a throw-away copy of the build alone.
nets = Nets(arguments.def_file)
gated = nets.net(arguments.gate, "GCLK")
free = nets.net(arguments.gate, "CLK")
loads = [pin for pin in nets.connections[gated] if pin != (arguments.gate, "GCLK")]
if not loads:
    sys.exit(f"clock gate fault: {arguments.gate} drives nothing in {arguments.def_file}")
for pin in loads:
    nets.move(pin, free)
nets.write()
print(f"clock gate fault: {len(loads)} loads of {gated} moved onto {free}, bypassing {arguments.gate}")
