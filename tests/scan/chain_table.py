#!/usr/bin/env python3
# Scan chain table for the testbench

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain listing of the layout")
parser.add_argument("--netlist", required=True)
parser.add_argument("--scope", required=True, help="hierarchical name of the netlist in the testbench")
parser.add_argument("--folder", required=True)
arguments = parser.parse_args()

# read the listing
chains = collections.defaultdict(dict)
for number, line in enumerate(pathlib.Path(arguments.chains).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 4 or fields[3] not in ("+", "-") or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"chain table: line {number} is malformed: {line!r}")
    chain, position, flop, polarity = int(fields[0]), int(fields[1]), fields[2], fields[3]
    if position in chains[chain]:
        sys.exit(f"chain table: chain {chain} has position {position} twice")
    chains[chain][position] = (flop, polarity)

# every chain from 0, every position from 0
count = max(chains) + 1 if chains else 0
if count == 0:
    sys.exit("chain table: the listing has no chains")
for chain in range(count):
    positions = chains.get(chain, {})
    if not positions or sorted(positions) != list(range(len(positions))):
        sys.exit(f"chain table: chain {chain} is empty or has gaps")

# every scan flip-flop of the netlist in exactly one place
listed = collections.Counter(flop for chain in chains.values() for flop, _ in chain.values())
twice = sorted(flop for flop, times in listed.items() if times > 1)
netlist = pathlib.Path(arguments.netlist).read_text()
# Spare flip-flops stay off the chains until a metal change uses them.
scan_flops = {flop for flop in re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", netlist, re.M)
              if not re.match(r"spare_\d+_flop", flop)}
unlisted = sorted(scan_flops - set(listed))
absent = sorted(set(listed) - scan_flops)
for problem, flops in (("listed twice", twice), ("in no chain", unlisted), ("not scan flip-flops of the netlist", absent)):
    if flops:
        sys.exit(f"chain table: {len(flops)} flip-flops {problem}, first {flops[0]}")
print(f"chain table: {len(scan_flops)} scan flip-flops in the netlist, each in one chain")

lengths = [len(chains[chain]) for chain in range(count)]
longest = max(lengths)


def vector(bits):
    return f"{longest}'b" + "".join(str(bit) for bit in reversed(bits + [0] * (longest - len(bits))))


# lengths and polarities
held_inverted = [[int(chains[chain][position][1] == "-") for position in range(lengths[chain])]
                 for chain in range(count)]
package = [
    "// Scan chain table",
    "",
    "package scan_chain_pkg;",
    "",
    f"  localparam int CHAINS = {count};",
    f"  localparam int LONGEST = {longest};",
    "  localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
    "",
    "  // bit p: the flip-flop at position p holds the complement of the bit that entered",
    "  localparam bit [LONGEST-1:0] HELD_INVERTED [CHAINS] = '{",
    ",\n".join(f"    {vector(bits)}" for bits in held_inverted),
    "  };",
    "",
    "endpackage",
    "",
]
pathlib.Path(arguments.folder, "scan_chain_pkg.sv").write_text("\n".join(package))

# QN of every flip-flop, by chain and position
probe = [
    "// Scan flip-flop outputs",
    "",
    "module scan_flops",
    "  import scan_chain_pkg::*;",
    "(",
    "  output logic [LONGEST-1:0] qn [CHAINS]",
    ");",
    "",
]
for chain in range(count):
    for position in range(lengths[chain]):
        flop = chains[chain][position][0]
        probe.append(f"  assign qn[{chain}][{position}] = {arguments.scope}.\\{flop} .QN;")
    for position in range(lengths[chain], longest):
        probe.append(f"  assign qn[{chain}][{position}] = 1'b0;")
probe += ["", "endmodule", ""]
pathlib.Path(arguments.folder, "scan_flops.sv").write_text("\n".join(probe))

print(f"chain table: {count} chains, {sum(lengths)} flip-flops, longest {longest}")
