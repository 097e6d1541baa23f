#!/usr/bin/env python3
# Mutated RTL from a patch

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patch", type=pathlib.Path)
parser.add_argument("source", type=pathlib.Path, help="the original RTL file")
parser.add_argument("output", type=pathlib.Path, help="the mutated copy")
arguments = parser.parse_args()


def fail(message):
    print(f"mutant: FAIL, {message}")
    sys.exit(1)


# read the hunks of a patch to one file
target = None
hunks = []
for number, line in enumerate(arguments.patch.read_text().splitlines(keepends=True), 1):
    if line.startswith("--- "):
        continue
    if line.startswith("+++ "):
        if target is not None:
            fail(f"{arguments.patch} changes more than one file")
        target = line[4:].strip().removeprefix("b/")
    elif line.startswith("@@"):
        if not re.match(r"@@ -\d+(,\d+)? \+\d+(,\d+)? @@", line):
            fail(f"{arguments.patch}:{number} is not a hunk header")
        hunks.append(([], []))
    elif not hunks:
        fail(f"{arguments.patch}:{number} stands before the first hunk")
    elif line[0] in " -+":
        old, new = hunks[-1]
        if line[0] != "+":
            old.append(line[1:])
        if line[0] != "-":
            new.append(line[1:])
    else:
        fail(f"{arguments.patch}:{number} cannot be read")
if target is None or not hunks:
    fail(f"{arguments.patch} names no file or holds no hunk")
if pathlib.Path(target).name != arguments.source.name:
    fail(f"{arguments.patch} changes {target}, not {arguments.source}")

# apply each hunk where its old text stands, which must be exactly once
text = arguments.source.read_text()
for old, new in hunks:
    old_text = "".join(old)
    count = text.count(old_text)
    if count != 1:
        fail(f"the old text of a hunk of {arguments.patch.name} stands {count} times in {arguments.source}")
    line = text[: text.index(old_text)].count("\n") + 1
    text = text.replace(old_text, "".join(new))
    print(f"mutant: {arguments.patch.name} applied to {arguments.source} at line {line}")

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text)
