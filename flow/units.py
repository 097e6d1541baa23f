# Cells by unit

import collections
import re

MEMORIES = ["estimate_ram0", "estimate_ram1", "power_ram0", "power_ram1", "power_ram2",
            "staging_ram0", "staging_ram1", "coefficient_ram", "gram_ram"]

# Units of the netlist, each with the instance prefixes that name its
# registers. The first matching prefix wins, so u_fma comes before the rest of
# u_inverse. Each memory's wrapper is a unit of its own, named after it.
UNITS = [
    ("capture", ["u_capture."]),
    ("estimate_writer", ["u_writer."]),
    ("beam_power", ["u_power."]),
    ("ranker", ["u_ranker."]),
    ("lanes", ["lane["]),
    ("lane_sequencer", ["u_sequencer."]),
    ("fma", ["u_inverse.u_fma."]),
    ("inverse_sequencer", ["u_inverse."]),
    ("gram_conversion", ["u_gram_convert."]),
    ("coefficient_scale", ["u_coefficient_scale."]),
    ("output_scaler", ["u_output_scaler."]),
    ("registers", ["u_registers."]),
    ("reset_control", ["u_reset."]),
] + [(memory, [f"{memory}."]) for memory in MEMORIES]

# Clock and scan pins tie units together without carrying data, and nets
# wider than this are reset, enable or operand broadcasts.
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}
WIDEST_NET = 40


class LayoutError(Exception):
    pass


def open_source(path):
    """The file at path for reading, or a LayoutError that names it."""
    try:
        return open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")


def grouped(groups):
    """Units made of whole units, as (name, prefixes) in the order given."""
    prefixes = dict(UNITS)
    return [(name, [prefix for member in members for prefix in prefixes[member]])
            for name, members in groups]


def lef_files(platform):
    files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    files += [f"{platform}/lef/{memory}.lef"
              for memory in ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64")]
    return files


def read_lefs(files):
    sizes = {}
    outputs = collections.defaultdict(set)
    for lef_file in files:
        macro = None
        pin = None
        with open_source(lef_file) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.cells = {}
        self.unplaced = {}
        self.halos = {}
        self.ports = {}
        self.nets = []
        self.blockages = []
        self.rows = []
        self.declared = {}
        self.sizes = {}

    def box(self, name):
        master, x, y, orient = self.cells[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def core(self):
        """The box of the rows, whose height is the pitch of their places."""
        if not self.rows:
            raise LayoutError(f"{self.path} has no rows")
        heights = sorted({y for _, y, _ in self.rows})
        pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=None)
        if pitch is None:
            raise LayoutError(f"{self.path} has a single row height, so its core is unknown")
        return (min(x for x, _, _ in self.rows), heights[0],
                max(x + width for x, _, width in self.rows), heights[-1] + pitch)


row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) ")
component = re.compile(r"^\s*- (\S+) (\S+)")
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
halo = re.compile(r"\+ HALO (\d+) (\d+) (\d+) (\d+)")
port = re.compile(r"^\s*- (\S+) \+ NET")
port_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
rectangle = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_def(path, sizes, unplaced=False):
    """Placement, ports, connections and placement blockages of a DEF.

    Unless unplaced is set, every component must be placed or fixed."""
    design = Design(path)
    design.sizes = sizes
    cells = design.cells
    nets = design.nets
    declared = design.declared
    section = None
    current = None
    with open_source(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.dbu = int(line.split()[3])
                elif line.startswith("ROW ") and design.dbu:
                    match = row.match(line)
                    if match:
                        x, y, count, step = (int(number) for number in match.groups())
                        design.rows.append((x / design.dbu, y / design.dbu, count * step / design.dbu))
                elif line.startswith("DIEAREA") and design.dbu:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design.die = [number / design.dbu for number in numbers]
                elif line.startswith(("COMPONENTS", "PINS", "NETS", "BLOCKAGES")):
                    section = line.split()[0]
                    declared[section] = int(line.split()[1])
                    current = None
                continue
            if line.startswith("END "):
                section = None
                continue
            dbu = design.dbu
            if section == "COMPONENTS":
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / dbu, int(y) / dbu, orient)
                    match = halo.search(line)
                    if match:
                        design.halos[name] = tuple(int(number) / dbu for number in match.groups())
                elif unplaced:
                    match = component.match(line)
                    if match:
                        design.unplaced[match.group(1)] = match.group(2)
            elif section == "PINS":
                match = port.match(line)
                if match:
                    current = match.group(1)
                match = port_place.search(line)
                if match and current:
                    design.ports[current] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
            elif section == "BLOCKAGES":
                match = rectangle.search(line)
                if line.lstrip().startswith("- PLACEMENT") and match:
                    design.blockages.append(tuple(int(number) / dbu for number in match.groups()))
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = []
                    nets.append((name, current))
                    stripped = stripped[len(name) + 2:]
                elif not stripped.startswith("("):
                    current = None
                    continue
                if current is None:
                    continue
                text = stripped.split(" + ")[0]
                current.extend(pin for pin in connection.findall(text) if pin[0] != "PIN")
                if "+" in stripped:
                    current = None

    if design.die is None or not cells or not nets:
        raise LayoutError(f"{path} lacks its die, components or nets")
    components = len(cells) + len(design.unplaced)
    if components != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
        raise LayoutError(f"read {components} of {declared['COMPONENTS']} components and "
                          f"{len(nets)} of {declared['NETS']} nets from {path}")
    masters = [master for master, _, _, _ in cells.values()] + list(design.unplaced.values())
    missing = [master for master in masters if master not in sizes]
    if missing:
        raise LayoutError(f"no LEF size for {len(missing)} cells, such as {missing[0]}")
    return design


def plain(name):
    return name.replace("\\", "")


class Labels:
    """Standard cells of a design, each with the index of its unit or None."""

    def __init__(self):
        self.logic = {}
        self.memory_cells = {}
        self.fixed_neutral = set()
        self.label = {}
        self.fanout = collections.defaultdict(list)
        self.seeded = 0
        self.backward = 0
        self.forward = 0


def label_cells(design, outputs, units):
    """Labels every standard cell with one of units, a list of (name, prefixes).

    Registers take their unit from their names, and the rest of the logic
    takes it through the netlist from them. Taps, clock buffers and the hold
    buffers of scan hops stay neutral, and fillers are left out."""
    labels = Labels()
    logic = labels.logic
    fixed_neutral = labels.fixed_neutral
    label = labels.label
    masters = {name: master for name, (master, *_) in design.cells.items()}
    masters.update(design.unplaced)

    def unit_of_name(name):
        name = plain(name)
        for index, (_, prefixes) in enumerate(units):
            if name.startswith(tuple(prefixes)):
                return index
        return None

    # sort the components
    for name, master in masters.items():
        if master.startswith("FILLER"):
            continue
        if master.startswith(("fakeram", "fakeregfile")):
            labels.memory_cells[re.split(r"[./]", plain(name))[0]] = name
            continue
        logic[name] = master
        if master.startswith("TAPCELL") or name.startswith(("clkbuf", "clkload")):
            fixed_neutral.add(name)
    absent = [memory for memory in MEMORIES if memory not in labels.memory_cells]
    if absent:
        raise LayoutError(f"memories missing from the DEF: {' '.join(absent)}")

    # connect drivers and loads
    fanin = collections.defaultdict(list)
    fanout = labels.fanout
    for net, pins in design.nets:
        pins = [(cell, pin) for cell, pin in pins if cell in logic and pin not in SKIPPED_PINS]
        if len(pins) > WIDEST_NET:
            continue
        net_drivers = [cell for cell, pin in pins if pin in outputs[logic[cell]]]
        net_loads = [cell for cell, pin in pins if pin not in outputs[logic[cell]]]
        if len(net_drivers) != 1:
            continue
        driver = net_drivers[0]
        for load in net_loads:
            fanin[load].append(driver)
            fanout[driver].append(load)

    # seed with the named registers
    for name in logic:
        if name in fixed_neutral:
            continue
        unit = unit_of_name(name)
        if unit is not None:
            label[name] = unit
    labels.seeded = len(label)

    # Spread the units in rings: first back through the logic that feeds a
    # unit's cells, then forward into what they drive, until nothing changes.
    def spread(neighbours_of):
        frontier = set(label)
        added = 0
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for cell in frontier:
                for other in neighbours_of[cell]:
                    if other not in label and other not in fixed_neutral:
                        votes[other][label[cell]] += 1
            for cell, counter in votes.items():
                best = max(counter.values())
                label[cell] = min(unit for unit, count in counter.items() if count == best)
            frontier = set(votes)
            added += len(votes)
        return added

    # Hold buffers on a scan hop drive only scan inputs, which the graph leaves
    # out, so they stay neutral rather than take the unit of the flop before them.
    holds = [name for name in logic if plain(name).startswith("hold")]
    changed = True
    while changed:
        changed = False
        for name in holds:
            if name not in fixed_neutral and all(load in fixed_neutral for load in fanout[name]):
                fixed_neutral.add(name)
                changed = True

    while True:
        step_backward = spread(fanin)
        step_forward = spread(fanout)
        labels.backward += step_backward
        labels.forward += step_forward
        if step_backward == 0 and step_forward == 0:
            break
    return labels
