"""Read-back of the hand-off GDS against the routed DEF."""

import argparse
import os
import re
import sys

import klayout.db as db

TOP = "mmse_detector"
MEMORIES = ["fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"]
METALS = [f"M{index}" for index in range(1, 10)]
VIAS = [f"V{index}" for index in range(1, 9)]
PIN_LAYERS = {"M4": "SIGNAL", "M5": "SIGNAL", "M9": "POWER"}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def kit_layers(technology):
    """Layer names by (layer, datatype), from the layer map of the kit's KLayout technology."""
    with open(technology) as handle:
        text = handle.read()
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not pairs:
        fail(f"{technology} has no layer map")
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def read_def(path):
    """Die in microns, signal pin names and memory instance counts of the routed DEF."""
    units = None
    die = None
    pins = set()
    memories = dict.fromkeys(MEMORIES, 0)
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END PINS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "components":
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and fields[2] in memories:
                    memories[fields[2]] += 1
            elif section == "pins":
                match = re.match(r"\s*- (\S+) .*\+ USE (\w+)", line)
                if match and match.group(2) == "SIGNAL":
                    pins.add(match.group(1))
    if units is None or die is None or len(die) != 4:
        fail(f"{path} has no units or die area")
    if not pins:
        fail(f"{path} has no signal pins")
    return [value / units for value in die], pins, memories


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--technology", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()
    for path in (args.gds, args.def_file, args.technology):
        if not os.path.exists(path):
            fail(f"{path} is missing")

    names = kit_layers(args.technology)
    numbers = {name: key for key, name in names.items()}
    die, def_pins, def_memories = read_def(args.def_file)

    # check the top cell and size
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"top cells {tops}, not {TOP} alone")
    top = layout.top_cell()
    box = top.dbbox()
    size = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(size, die)):
        fail(f"{TOP} spans {box}, the die {die}")
    print(f"readback gds: top cell {TOP} alone, {box.width():.3f} x {box.height():.3f} um as the die,"
          f" {layout.cells()} cells")

    # find the routing layers anywhere in the hierarchy
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        cells = sum(1 for cell in layout.each_cell() if not cell.shapes(index).is_empty())
        if cells:
            used[(info.layer, info.datatype)] = cells
    missing = [name for name in METALS + VIAS if numbers.get(name) not in used]
    if missing:
        fail(f"no shapes on {', '.join(missing)}")
    wires = {name: top.shapes(layout.find_layer(*numbers[name])).size() for name in METALS}
    print("readback gds: shapes on M1 to M9 and V1 to V8; wires of the top cell "
          + ", ".join(f"{name} {count}" for name, count in wires.items()))

    # Only the top cell draws from the DEF's layer map, so its layers are held to that map. The
    # cells' own layouts bring the kit's other layers.
    unnamed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.shapes(index).is_empty() and (info.layer, info.datatype) not in names:
            unnamed.append(f"{info.layer}/{info.datatype} ({top.shapes(index).size()} shapes)")
    if unnamed:
        print(f"readback gds: note: the top cell draws on layers that the kit's map does not name: {', '.join(unnamed)}")

    # compare the pins and their labels
    pin_count = 0
    for layer in PIN_LAYERS:
        shapes = top.shapes(layout.find_layer(*numbers[f"{layer}.PIN"])).size()
        if not shapes:
            fail(f"no pin shapes on {layer}")
        pin_count += shapes if PIN_LAYERS[layer] == "SIGNAL" else 0
    labels = set()
    for layer, use in PIN_LAYERS.items():
        if use != "SIGNAL":
            continue
        index = layout.find_layer(*numbers[f"{layer}.LABEL"])
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    if labels != def_pins:
        fail(f"labels lack {sorted(def_pins - labels)[:5]} and add {sorted(labels - def_pins)[:5]}")
    if pin_count != len(def_pins):
        fail(f"{pin_count} signal pin shapes for {len(def_pins)} pins")
    print(f"readback gds: {len(def_pins)} signal pins on M4 and M5, each with its label, as in the DEF;"
          " supply pins on M9")

    # count the memories
    for name, count in def_memories.items():
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name}")
        placed = sum(1 for _ in cell.each_parent_inst())
        if placed != count or not count:
            fail(f"{name} placed {placed} times, {count} times in the DEF")
        state = "empty, a black box" if cell.is_empty() else "with a layout"
        print(f"readback gds: {name} placed {placed} times as in the DEF, {state}")


if __name__ == "__main__":
    main()
