#!/usr/bin/env python3
# Cell area and density by band and unit

import argparse
import collections
import os
import sys

# Keep bytecode of the shared module out of the work tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import units as cell_units  # noqa: E402

# The floorplan's memory halo, for a memory that the DEF gives none.
DEFAULT_HALO = (1.08, 0.54, 1.08, 0.54)
POWER_MEMORIES = ["power_ram0", "power_ram1", "power_ram2"]
SHARE_TOLERANCE = 1e-6


class PlanError(Exception):
    pass


def progress(message):
    print(f"band-table: {message}", file=sys.stderr, flush=True)


def overlap(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def read_bands(path, unit_names):
    """Bands as (name, box, {unit: share}), with the box from the die's lower-left corner."""
    with cell_units.open_source(path) as source:
        lines = source.read().splitlines()
    bands = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path} line {number}"
        fields = line.split("\t")
        if len(fields) != 6:
            raise PlanError(f"{where}: {len(fields)} fields, expected band, x0, y0, x1, y1 and units")
        name = fields[0].strip()
        try:
            box = tuple(float(field) for field in fields[1:5])
        except ValueError:
            raise PlanError(f"{where}: corners {' '.join(fields[1:5])} are not numbers")
        if box[0] >= box[2] or box[1] >= box[3]:
            raise PlanError(f"{where}: band {name} is empty")
        if any(name == other for other, _, _ in bands):
            raise PlanError(f"{where}: band {name} is given twice")
        shares = {}
        for item in fields[5].split(","):
            unit, _, share = item.strip().partition(":")
            if unit not in unit_names:
                raise PlanError(f"{where}: band {name} plans {unit or 'an empty unit'}, which is no unit "
                                f"(units: {', '.join(unit_names)})")
            if unit in shares:
                raise PlanError(f"{where}: band {name} plans {unit} twice")
            try:
                shares[unit] = float(share) if share else 1.0
            except ValueError:
                raise PlanError(f"{where}: share '{share}' of {unit} is not a number")
            if not 0 < shares[unit] <= 1:
                raise PlanError(f"{where}: share {share} of {unit} lies outside 0 to 1")
        bands.append((name, box, shares))
    if not bands:
        raise PlanError(f"{path} holds no bands")

    # check the plan as a whole
    for index, (name, box, _) in enumerate(bands):
        for other, other_box, _ in bands[index + 1:]:
            if overlap(box, other_box):
                raise PlanError(f"bands {name} and {other} overlap")
    for unit in unit_names:
        total = sum(shares.get(unit, 0.0) for _, _, shares in bands)
        if abs(total - 1) > SHARE_TOLERANCE:
            raise PlanError(f"shares of {unit} add up to {total:.3f} over all bands, not 1")
    return bands


def obstacles(design, labels, core):
    """Memories with their halos and the power memories' channels, and where the channels came from."""
    boxes = []
    for memory in cell_units.MEMORIES:
        instance = labels.memory_cells[memory]
        x0, y0, x1, y1 = design.box(instance)
        left, bottom, right, top = design.halos.get(instance, DEFAULT_HALO)
        boxes.append((x0 - left, y0 - bottom, x1 + right, y1 + top))

    if design.blockages:
        return boxes + design.blockages, f"{len(design.blockages)} placement blockages of the DEF"

    # Draw the channels as the macros stage does: between facing edges, from the core top down by
    # a memory's height. The memories' bottom edges can lie lower, since they are snapped to rows.
    channels = []
    for left_memory, right_memory in zip(POWER_MEMORIES, POWER_MEMORIES[1:]):
        left_box = design.box(labels.memory_cells[left_memory])
        right_box = design.box(labels.memory_cells[right_memory])
        height = left_box[3] - left_box[1]
        channels.append((left_box[2], core[3] - height, right_box[0], core[3]))
    return boxes + channels, "2 channels between the power memories, from their places"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--bands", required=True, help="band file: band, x0, y0, x1, y1 (um), units")
    parser.add_argument("--plan", action="store_true",
                        help="plan only, from a DEF whose standard cells need not be placed")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="the kit's platform folder (default $FLOW_HOME/platforms/asap7)")
    arguments = parser.parse_args()
    unit_names = [name for name, _ in cell_units.UNITS]

    # read the plan first, so that a broken plan fails at once
    bands = read_bands(arguments.bands, unit_names)
    progress(f"{len(bands)} bands from {arguments.bands}")

    lef_files = cell_units.lef_files(arguments.platform)
    sizes, outputs = cell_units.read_lefs(lef_files)
    progress(f"{len(sizes)} masters from {len(lef_files)} LEF files")
    design = cell_units.read_def(arguments.def_file, sizes, unplaced=arguments.plan)
    progress(f"{len(design.cells) + len(design.unplaced)} components ({len(design.unplaced)} unplaced) "
             f"and {len(design.nets)} nets in {arguments.def_file}")
    labels = cell_units.label_cells(design, outputs, cell_units.UNITS)
    progress(f"{labels.seeded} named registers, {labels.backward} cells by their loads, "
             f"{labels.forward} by their drivers")

    # sort the cells' areas by unit, with taps and neutral cells apart
    def kind_of(name, master):
        if master.startswith("TAPCELL"):
            return "taps"
        unit = labels.label.get(name)
        return unit_names[unit] if unit is not None else "neutral"

    netlist = collections.Counter()
    for name, master in labels.logic.items():
        width, height = sizes[master]
        netlist[kind_of(name, master)] += width * height
    empty = [unit for unit in unit_names if netlist[unit] == 0]
    if empty:
        raise PlanError(f"no cells found for {', '.join(empty)}")

    # free area of each band and of the core
    die = design.die
    core = design.core()
    taken_boxes, channel_source = obstacles(design, labels, core)
    progress(f"core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um, channels: {channel_source}")

    def areas_in(box):
        inside = overlap(box, core)
        if inside is None:
            return 0.0, 0.0
        clipped = [part for part in (overlap(inside, taken) for taken in taken_boxes) if part]
        return area_of(inside), union_area(clipped)

    rows = []
    for name, box, shares in bands:
        absolute = (box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1])
        if overlap(absolute, core) is None:
            raise PlanError(f"band {name} lies outside the core")
        area, taken = areas_in(absolute)
        planned = {unit: netlist[unit] * share for unit, share in shares.items()}
        rows.append({"name": name, "box": absolute, "shares": shares, "area": area, "taken": taken,
                     "planned": planned, "placed": collections.Counter()})
    core_area, core_taken = areas_in(core)
    outside = collections.Counter()

    # place each cell by its centre
    if not arguments.plan:
        for name, master in labels.logic.items():
            x0, y0, x1, y1 = design.box(name)
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            placed = outside
            for row in rows:
                box = row["box"]
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    placed = row["placed"]
                    break
            placed[kind_of(name, master)] += (x1 - x0) * (y1 - y0)

    report(arguments, design, rows, netlist, outside, core, core_area, core_taken, channel_source, unit_names)
    progress("done")


def cells_of(counter):
    return sum(area for kind, area in counter.items() if kind != "taps")


def report(arguments, design, rows, netlist, outside, core, core_area, core_taken, channel_source, unit_names):
    measured = not arguments.plan
    print("# Standard-cell area and density by band, written by scripts/band_table.py")
    print(f"# layout {arguments.def_file}, bands {arguments.bands}")
    print(f"# core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um; "
          f"taken out: memories with their halos and {channel_source}")
    print("# areas in um2; planned: the units' netlist area times their shares" +
          ("; placed: cells whose centre lies in the band" if measured else ""))
    print("# densities over the free area; tap and end cap cells count only under taps, fillers never")
    print()

    header = f"{'band':16s} {'area':>8s} {'taken':>8s} {'free':>8s} {'planned':>8s} {'density':>7s}"
    if measured:
        header += f" {'placed':>8s} {'density':>7s} {'taps':>6s}"
    print(header)

    def density(area, free):
        return f"{area / free:7.1%}" if free > 0.01 else f"{'-':>7s}"

    def line(name, area, taken, planned, placed=None):
        free = area - taken
        text = f"{name:16s} {area:8.1f} {taken:8.1f} {free:8.1f}"
        text += f" {planned:8.1f} {density(planned, free)}" if planned is not None else f" {'-':>8s} {'-':>7s}"
        if measured and placed is not None:
            text += f" {cells_of(placed):8.1f} {density(cells_of(placed), free)} {placed['taps']:6.1f}"
        print(text)

    total_placed = collections.Counter()
    for row in rows:
        line(row["name"], row["area"], row["taken"], sum(row["planned"].values()), row["placed"])
        total_placed.update(row["placed"])
    band_area = sum(row["area"] for row in rows)
    band_taken = sum(row["taken"] for row in rows)
    line("total", band_area, band_taken, sum(sum(row["planned"].values()) for row in rows), total_placed)
    line("outside bands", core_area - band_area, core_taken - band_taken, None, outside)
    print()
    units_area = sum(netlist[unit] for unit in unit_names)
    core_free = core_area - core_taken
    print(f"core: {core_area:.1f} um2, {core_free:.1f} um2 outside memories, halos and channels; "
          f"netlist {units_area + netlist['neutral']:.1f} um2 of cells ({units_area:.1f} in units, "
          f"{netlist['neutral']:.1f} neutral) and {netlist['taps']:.1f} um2 of taps; "
          f"average density {(units_area + netlist['neutral']) / core_free:.1%}")
    print("neutral cells (clock, scan hold and fan-out buffers) are placed but never planned")

    # each band by unit
    for row in rows:
        print()
        print(f"{row['name']}: {row['area'] - row['taken']:.1f} um2 free")
        print(f"  {'unit':20s} {'share':>5s} {'planned':>8s}" + (f" {'placed':>8s}" if measured else ""))
        kinds = list(row["shares"])
        kinds += [unit for unit in unit_names if unit not in row["shares"] and row["placed"][unit] >= 0.05]
        kinds += ["neutral", "taps"] if measured else []
        for kind in kinds:
            share = row["shares"].get(kind)
            text = f"  {kind:20s}"
            text += f" {share:5.2f} {row['planned'][kind]:8.1f}" if share else f" {'-':>5s} {'-':>8s}"
            if measured:
                text += f" {row['placed'][kind]:8.1f}"
            print(text)

    # where the cells of each unit lie
    if not measured:
        return
    print()
    print("placed share of each unit's netlist area by band")
    columns = [row["name"] for row in rows] + ["outside"]
    width = max(9, max(len(column) for column in columns) + 1)
    print(f"{'unit':20s} {'netlist':>8s}" + "".join(f"{column:>{width}s}" for column in columns))
    for kind in unit_names + ["neutral", "taps"]:
        placed = [row["placed"][kind] for row in rows] + [outside[kind]]
        total = netlist[kind]
        shares = "".join(f"{area / total:>{width}.1%}" if total else f"{'-':>{width}s}" for area in placed)
        print(f"{kind:20s} {total:8.1f}{shares}")


if __name__ == "__main__":
    try:
        main()
    except (cell_units.LayoutError, PlanError) as error:
        progress(f"failed: {error}")
        sys.exit(1)
