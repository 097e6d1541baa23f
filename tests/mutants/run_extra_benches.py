#!/usr/bin/env python3
"""Extra benches of a sign-off configuration in the four-state simulator"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("config", help="sign-off configuration with [[extra_bench]] entries")
parser.add_argument("folder", help="folder for the file lists and logs")
parser.add_argument("--design", required=True, help="design description of the sources")
parser.add_argument("--select", default="",
                    help="run only the runs whose top, files or plusargs contain this text")
arguments = parser.parse_args()

# the simulator command, with {top} where the bench's top goes
simulator = os.environ.get("EXTRA_BENCH_SIMULATOR", "")
if "{top}" not in simulator:
    sys.exit("extra-bench: FAIL, EXTRA_BENCH_SIMULATOR is not set or has no {top}")

# read the entries and the design
try:
    with open(arguments.config, "rb") as file:
        entries = tomllib.load(file).get("extra_bench", [])
    with open(arguments.design) as file:
        design = json.load(file)
    period = design["clocks"][0]["period_ns"]
except (OSError, ValueError, KeyError, IndexError) as error:
    sys.exit(f"extra-bench: FAIL, {error}")

# pick the runs
def picked(entry, plusargs):
    texts = [entry["top"], plusargs] + entry["files"]
    return any(arguments.select in text for text in texts)


selected = []
for entry in entries:
    runs = [plusargs for plusargs in entry["plusargs"] if picked(entry, plusargs)]
    if runs:
        selected.append(dict(entry, plusargs=runs))
if not selected:
    sys.exit(f"extra-bench: FAIL, no [[extra_bench]] entry in {arguments.config} matches '{arguments.select}'")
os.makedirs(arguments.folder, exist_ok=True)

# Packages go first, then the cell and memory models, the design and the rest of the bench.
models = sorted(f"sim/{name}.sv" for name in design["macros"])
models += ["sim/ICGx4_ASAP7_75t_L.sv", "sim/AND2x2_ASAP7_75t_L.sv"]

passed = 0
failed = []
for number, entry in enumerate(selected):
    packages = [path for path in entry["files"] if path.endswith("_pkg.sv")]
    rest = [path for path in entry["files"] if path not in packages]
    listing = os.path.join(arguments.folder, f"{entry['top']}_{number}.f")
    with open(listing, "w") as file:
        file.write("\n".join(packages + models + design["files"] + rest) + "\n")

    for plusargs in entry["plusargs"]:
        name = f"{entry['top']} {plusargs}".strip()
        label = "".join(c if c.isalnum() or c in "_-" else "," for c in name.replace("+", "")).strip(",")
        log = os.path.join(arguments.folder, f"{label}.log")
        command = shlex.split(simulator.replace("{top}", entry["top"])) + [listing]
        command += shlex.split(plusargs) + [f"+period_ns={period}"]
        print(f"extra-bench: {name}", flush=True)
        start = time.time()
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        with open(log, errors="replace") as output:
            lines = [line.rstrip() for line in output if line.strip()]
        verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]

        # a run passes with exit 0 and BENCH PASS as its last verdict, with no failure before it
        if status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not any(
                line.startswith("BENCH FAIL") for line in verdicts):
            passed += 1
            print(f"extra-bench: passed in {time.time() - start:.1f} s", flush=True)
        else:
            failed.append(name)
            for line in [line for line in lines if "ERROR" in line or "rror:" in line][:5]:
                print(f"extra-bench:   {line}")
            print(f"extra-bench: FAIL {name}, exit {status}, "
                  f"{verdicts[-1] if verdicts else 'no verdict'}, see {log}", flush=True)

print(f"extra-bench: {passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
