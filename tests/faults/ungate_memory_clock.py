#!/usr/bin/env python3
# Deliberate test bug: a memory clock pin taken off its own clock gate in the routed layout

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from def_nets import Nets

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/lp/flow/detail_route.def")
parser.add_argument("--gate", default="staging_ram0.read_gate.icg")
parser.add_argument("--pin", default="staging_ram0.macro/rclk")
arguments = parser.parse_args()

# Move the memory pin from the gate's output onto the gate's own input clock. The DEF is rewritten
# in place, so run this on a throw-away copy of the build alone.
nets = Nets(arguments.def_file)
instance, _, name = arguments.pin.rpartition("/")
pin = (instance, name)
gated = nets.net(arguments.gate, "GCLK")
free = nets.net(arguments.gate, "CLK")
if nets.net(*pin) != gated:
    sys.exit(f"memory clock fault: {arguments.pin} is on {nets.net(*pin)}, not on the output of {arguments.gate}")
nets.move(pin, free)
nets.write()
print(f"memory clock fault: {arguments.pin} moved from {gated} onto {free}, around {arguments.gate}")
