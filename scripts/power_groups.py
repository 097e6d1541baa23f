#!/usr/bin/env python3
# Power of a sign-off run by group

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, e.g. build/signoff/mmse_detector_lp")
arguments = parser.parse_args()

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def load(folder):
    folder = pathlib.Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power groups: {folder}/report.json has no {', '.join(missing)}")
    instances = folder / "power" / "instances.tsv"
    if not instances.exists():
        sys.exit(f"power groups: no {instances}")

    # sum the instances by kind, in mW
    groups = collections.defaultdict(float)
    leakages = collections.defaultdict(float)
    counts = collections.Counter()
    memories = {}
    flavours = collections.Counter()
    with instances.open() as file:
        rows = csv.DictReader(file, delimiter="\t")
        for row in rows:
            name, cell = row["instance"], row["cell"]
            total = float(row["total_w"]) * 1e3
            if cell.startswith("fake"):
                memories[name] = (total, float(row["leakage_w"]) * 1e3)
                continue
            if cell.startswith(("FILLER", "TAPCELL")):
                continue
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if not match:
                sys.exit(f"power groups: cell {cell} of {name} has no flavour")
            flavours[match.group(1)] += 1
            if name.startswith("spare_"):
                kind = "spare cells"
            elif re.match(r"hold\d+$", name):
                kind = "hold buffers"
            elif cell.startswith("ICG"):
                kind = "clock gates"
            elif name.startswith("clkbuf_"):
                kind = "clock buffers"
            else:
                continue
            groups[kind] += total
            leakages[kind] += float(row["leakage_w"]) * 1e3
            counts[kind] += 1

    # read the drop of each rail
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        if match:
            drops[match.group(1)] = float(item["text"].split()[0])
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"power groups: {folder}/report.json has no drop for VDD and VSS")
    cells = sum(flavours.values())
    return {"name": report["name"], "figures": figures, "groups": groups, "leakages": leakages, "counts": counts, "memories": memories,
            "flavours": {flavour: 100.0 * flavours[flavour] / cells for flavour in ("SL", "L", "R")}, "drops": drops}


runs = [load(folder) for folder in arguments.runs]
width = 26
print(f"{'figure (mW)':{width}}" + "".join(f"{run['name']:>22}" for run in runs))
for name in FIGURES:
    print(f"{name:{width}}" + "".join(f"{run['figures'][name]:22.3f}" for run in runs))
for kind in ("clock buffers", "clock gates", "hold buffers"):
    print(f"{kind:{width}}" + "".join(f"{run['groups'][kind]:15.3f} ({run['counts'][kind]:>5})" for run in runs))
# spare cells: their leakage in uW, since their inputs are tied and they switch only once a metal change uses them
print(f"{'spare cells, leakage (uW)':{width}}" + "".join(f"{run['leakages']['spare cells'] * 1e3:15.3f} ({run['counts']['spare cells']:>5})" for run in runs))
for memory in sorted(runs[0]["memories"]):
    print(f"{memory:{width}}" + "".join(f"{run['memories'].get(memory, (float('nan'), 0))[0]:22.3f}" for run in runs))
for flavour in ("SL", "L", "R"):
    print(f"{'cells in ' + flavour + ' (%)':{width}}" + "".join(f"{run['flavours'][flavour]:22.1f}" for run in runs))
for rail in ("VDD", "VSS"):
    print(f"{'drop ' + rail + ' (%)':{width}}" + "".join(f"{run['drops'][rail]:22.3f}" for run in runs))
