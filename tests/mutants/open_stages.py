#!/usr/bin/env python3
# FMA with its inner stage registers open

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path, help="rtl/fma.sv")
parser.add_argument("output", type=pathlib.Path)
arguments = parser.parse_args()

# The F1, F2 and F3 registers load on advance alone, as do the operand and result registers, so the
# pipeline is the open unit with three more stages on the same enable. Opening them leaves the
# equivalence check a comparison of the operand registers' next result alone.
block = re.compile(r"always_ff @\(posedge core_clk\) begin\n    if \(advance\) begin\n(      f[123]_.*?\n    end\n  end\n)", re.S)


def open_block(match):
    return "always_comb begin\n    begin\n" + match.group(1).replace(" <= ", " = ")


text, count = block.subn(open_block, arguments.source.read_text())
if count != 3:
    print(f"open stages: FAIL, {count} stage blocks found in {arguments.source}, where 3 were expected")
    sys.exit(1)
if "always_ff @(posedge core_clk) begin\n    if (advance) begin\n      f" in text:
    print(f"open stages: FAIL, a stage register of {arguments.source} is left")
    sys.exit(1)

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text)
print(f"open stages: F1, F2 and F3 opened in {arguments.output}")
