#!/usr/bin/env python3
# Workload access table of the memory clock pins

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", default="build/lp/gate-activity/gate_activity_rtl.log")
parser.add_argument("--pins", type=int, default=16)
parser.add_argument("--output", default="tests/gating/workload_accesses.txt")
arguments = parser.parse_args()

# take the counts of a passing run
text = pathlib.Path(arguments.log).read_text()
if not re.search(r"^BENCH PASS$", text, re.M):
    sys.exit(f"access table: {arguments.log} holds no passing bench run")
rows = re.findall(r"^gate_activity: (\S+)\s+\d+ cycles\s+\d+ edges\s+(\d+) accesses .*, (pass|FAIL)$", text, re.M)
if len(rows) != arguments.pins or any(verdict != "pass" for _, _, verdict in rows):
    sys.exit(f"access table: {arguments.log} has {len(rows)} pin counts, not {arguments.pins} passing ones")

# write one pin a line, in order
lines = [
    "# Accesses of each memory clock pin in the workload run (+test=workload, seed 1), written by",
    f"# tests/gating/access_table.py from {arguments.log}",
]
lines += [f"{pin} {accesses}" for pin, accesses, _ in sorted(rows)]
pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
print(f"access table: {len(rows)} pins written to {arguments.output}")
