# Routed layout by unit

import collections
import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so print it and exit 1.
    print(f"picture: {message}")
    sys.exit(1)


def_file = globals()["def_file"]
image_file = globals()["image_file"]
platform = globals()["platform"]

lef_files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
lef_files += [f"{platform}/lef/{memory}.lef"
              for memory in ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64")]

memories = ["estimate_ram0", "estimate_ram1", "power_ram0", "power_ram1", "power_ram2",
            "staging_ram0", "staging_ram1", "coefficient_ram", "gram_ram"]

# Units in legend order, each with its colour and the instance prefixes that
# name its registers. The first matching prefix wins, so u_fma comes before
# the rest of u_inverse.
units = [
    ("capture", "#1f77b4", ["u_capture."]),
    ("estimate writer", "#ff7f0e", ["u_writer."]),
    ("beam power and ranker", "#2ca02c", ["u_power.", "u_ranker."]),
    ("lanes", "#d62728", ["lane["]),
    ("lane sequencer", "#9467bd", ["u_sequencer."]),
    ("FMA", "#8c564b", ["u_inverse.u_fma."]),
    ("inverse sequencer, Gram conversion", "#e377c2", ["u_inverse.", "u_gram_convert."]),
    ("scalers", "#bcbd22", ["u_coefficient_scale.", "u_output_scaler."]),
    ("registers, reset control", "#17becf", ["u_registers.", "u_reset."]),
    ("memory wrappers", "#3b3b8f", [f"{memory}." for memory in memories]),
]
neutral = ("taps, clock, scan and fan-out buffers", "#b4b4b4")
memory_fill = "#f4f1e8"
memory_pin_edge = "#202020"

# Clock and scan pins tie units together without carrying data, and nets
# wider than this are reset, enable or operand broadcasts.
skipped_pins = {"CLK", "GCLK", "SE", "SI"}
widest_net = 40

# read the cells' sizes and pin directions
sizes = {}
outputs = collections.defaultdict(set)
for lef_file in lef_files:
    macro = None
    pin = None
    with open(lef_file) as lef:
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
print(f"picture: {len(sizes)} masters from {len(lef_files)} LEF files")

# read placement, ports and connections from the DEF
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
port = re.compile(r"^\s*- (\S+) \+ NET")
port_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
cells = {}
ports = {}
nets = []
declared = {}
die = None
section = None
with open(def_file) as design:
    for line in design:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [number / dbu for number in numbers]
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
                declared[section] = int(line.split()[1])
                current = None
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x) / dbu, int(y) / dbu, orient)
        elif section == "PINS":
            match = port.match(line)
            if match:
                current = match.group(1)
            match = port_place.search(line)
            if match and current:
                ports[current] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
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

if die is None or not cells or not nets:
    fail(f"{def_file} lacks its die, components or nets")
if len(cells) != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
    fail(f"read {len(cells)} of {declared['COMPONENTS']} components and "
         f"{len(nets)} of {declared['NETS']} nets from {def_file}")
missing = [master for master, _, _, _ in cells.values() if master not in sizes]
if missing:
    fail(f"no LEF size for {len(missing)} cells, such as {missing[0]}")
print(f"picture: {len(cells)} components, {len(ports)} ports and {len(nets)} nets in {def_file}")


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name):
    name = plain(name)
    for index, (_, _, prefixes) in enumerate(units):
        if name.startswith(tuple(prefixes)):
            return index
    return None


# sort the components
memory_cells = {}
logic = {}
fixed_neutral = set()
for name, (master, *_) in cells.items():
    if master.startswith("FILLER"):
        continue
    if master.startswith(("fakeram", "fakeregfile")):
        memory_cells[re.split(r"[./]", plain(name))[0]] = name
        continue
    logic[name] = master
    if master.startswith("TAPCELL") or name.startswith(("clkbuf", "clkload")):
        fixed_neutral.add(name)
absent = [memory for memory in memories if memory not in memory_cells]
if absent:
    fail(f"memories missing from the DEF: {' '.join(absent)}")

# connect drivers and loads
fanin = collections.defaultdict(list)
fanout = collections.defaultdict(list)
for net, pins in nets:
    pins = [(cell, pin) for cell, pin in pins if cell in logic and pin not in skipped_pins]
    if len(pins) > widest_net:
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
label = {}
for name in logic:
    if name in fixed_neutral:
        continue
    unit = unit_of_name(name)
    if unit is not None:
        label[name] = unit
seeded = len(label)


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

backward = forward = 0
while True:
    step_backward = spread(fanin)
    step_forward = spread(fanout)
    backward += step_backward
    forward += step_forward
    if step_backward == 0 and step_forward == 0:
        break
print(f"picture: {seeded} named registers, {backward} cells by their loads, {forward} by their drivers")

# count each unit and find its centre
area = collections.Counter()
count = collections.Counter()
moment_x = collections.Counter()
moment_y = collections.Counter()
for name, master in logic.items():
    unit = label.get(name)
    width, height = sizes[master]
    _, x, y, _ = cells[name]
    area[unit] += width * height
    count[unit] += 1
    moment_x[unit] += (x + width / 2) * width * height
    moment_y[unit] += (y + height / 2) * width * height
for index, (unit_name, _, _) in enumerate(units):
    if count[index] == 0:
        fail(f"no cells found for {unit_name}")
    print(f"picture: {unit_name:36s} {count[index]:6d} cells {area[index]:8.1f} um2, centre at "
          f"({moment_x[index] / area[index]:5.1f}, {moment_y[index] / area[index]:5.1f}) um")
print(f"picture: {neutral[0]:36s} {count[None]:6d} cells {area[None]:8.1f} um2")
kinds = collections.Counter()
for name, master in logic.items():
    if name in label:
        continue
    if master.startswith("TAPCELL"):
        kinds["taps"] += 1
    elif name.startswith(("clkbuf", "clkload")):
        kinds["clock buffers"] += 1
    elif name in fixed_neutral:
        kinds["scan hold buffers"] += 1
    else:
        kinds["buffers on wide nets alone"] += 1
print("picture: neutral cells: " + ", ".join(f"{number} {kind}" for kind, number in kinds.most_common()))


def box_of(name):
    master, x, y, orient = cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# measure density in 10 um bins: cell area over the bin's free area
bin_size = 10.0
columns = int((die[2] - die[0]) // bin_size)
rows = int((die[3] - die[1]) // bin_size)
cell_area = collections.defaultdict(float)
unit_area = collections.defaultdict(collections.Counter)
for name, master in logic.items():
    if master.startswith("TAPCELL"):
        continue
    x0, y0, x1, y1 = box_of(name)
    key = (int((x0 + x1) / 2 // bin_size), int((y0 + y1) / 2 // bin_size))
    cell_area[key] += (x1 - x0) * (y1 - y0)
    unit_area[key][label.get(name)] += (x1 - x0) * (y1 - y0)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


core = (die[0] + 2.16, die[1] + 2.16, die[2] - 2.16, die[3] - 2.16)
density = {}
for column in range(columns):
    for row in range(rows):
        window = (column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
        free = overlap(window, core)
        for memory in memories:
            x0, y0, x1, y1 = box_of(memory_cells[memory])
            free -= overlap(window, (x0 - 1.08, y0 - 0.54, x1 + 1.08, y1 + 0.54))
        if free >= 0.5 * bin_size * bin_size:
            density[(column, row)] = cell_area[(column, row)] / free
values = sorted(density.values())
print(f"picture: density in {len(values)} bins of {bin_size:g} um with at least half their area free: "
      f"median {values[len(values) // 2]:.0%}, highest {values[-1]:.0%}")
for (column, row), value in sorted(density.items(), key=lambda item: -item[1])[:12]:
    shares = unit_area[(column, row)]
    total = sum(shares.values())
    top = ", ".join(f"{units[unit][0] if unit is not None else 'neutral'} {value_area / total:.0%}"
                    for unit, value_area in shares.most_common(2))
    print(f"picture: bin x {column * bin_size:5.0f}-{(column + 1) * bin_size:3.0f} "
          f"y {row * bin_size:5.0f}-{(row + 1) * bin_size:3.0f} um: {value:.0%} ({top})")

# lay out the image
width = 1150
margin_left = margin_right = 80
margin_top = 44
scale = (width - margin_left - margin_right) / (die[2] - die[0])
die_height = (die[3] - die[1]) * scale
legend_top = margin_top + die_height + 46
legend_rows = 3
height = int(legend_top + legend_rows * 24 + 16)


def pen(colour, width):
    return pya.QPen(pya.QBrush(pya.QColor(colour)), width)


def font(pixels, bold=False):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(pixels)
    chosen.setBold(bold)
    return chosen


def point(x, y):
    return pya.QPointF(margin_left + (x - die[0]) * scale, margin_top + (die[3] - y) * scale)


def rectangle(x0, y0, x1, y1):
    return pya.QRectF(point(x0, y1), point(x1, y0))


image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

# draw the die and core outlines
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setPen(pen("#606060", 1.0))
painter.drawRect(rectangle(*die))
painter.setPen(pen("#c8c8c8", 1.0))
painter.drawRect(rectangle(*core))

# draw the cells, neutral ones first
colours = [pya.QColor(colour) for _, colour, _ in units]
grey = pya.QColor(neutral[1])
painter.setPen(pya.Qt.NoPen)
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for name in sorted(logic, key=lambda name: label.get(name, -1)):
    unit = label.get(name)
    painter.fillRect(rectangle(*box_of(name)), grey if unit is None else colours[unit])

# draw the memories with their names and pin edges
painter.setRenderHint(pya.QPainter.Antialiasing, True)
name_font = font(13, True)
painter.setFont(name_font)
metrics = pya.QFontMetricsF(name_font)
for memory in memories:
    instance = memory_cells[memory]
    x0, y0, x1, y1 = box_of(instance)
    area_box = rectangle(x0, y0, x1, y1)
    painter.setPen(pen("#404040", 1.0))
    painter.setBrush(pya.QBrush(pya.QColor(memory_fill)))
    painter.drawRect(area_box)

    # Pins lie on the west edge in R0 and on the east edge when mirrored.
    orient = cells[instance][3]
    edge_x = x1 if orient in ("FN", "MY", "S") else x0
    painter.setPen(pen(memory_pin_edge, 3.0))
    painter.drawLine(point(edge_x, y0), point(edge_x, y1))

    text_width = metrics.horizontalAdvance(memory)
    upright = area_box.width < text_width + 8
    if upright and area_box.height < text_width + 8:
        fail(f"the name of {memory} does not fit its box")
    painter.setPen(pya.QColor("#000000"))
    painter.save()
    painter.translate(area_box.center())
    if upright:
        painter.rotate(-90)
    painter.drawText(pya.QPointF(-text_width / 2, metrics.ascent() / 2 - 1), memory)
    painter.restore()

# label the port groups on their edges
port_groups = [
    ("sample_* in", ("sample_",), "west"),
    ("estimate_* in", ("estimate_",), "north"),
    ("layer_* out", ("layer_",), "east"),
    ("ahb_*, clocks, resets, scan", ("ahb_", "core_", "fabric_", "scan_"), "south"),
]
port_font = font(13)
painter.setFont(port_font)
metrics = pya.QFontMetricsF(port_font)
for text, prefixes, edge in port_groups:
    places = [place for name, place in ports.items() if plain(name).startswith(prefixes)]
    if not places:
        fail(f"no ports for {text}")
    along = [place[1] if edge in ("west", "east") else place[0] for place in places]
    low, high = min(along), max(along)
    painter.setPen(pen("#000000", 3.0))
    if edge == "west":
        painter.drawLine(point(die[0], low), point(die[0], high))
        anchor = point(die[0], (low + high) / 2)
        painter.save()
        painter.translate(anchor.x - 8, anchor.y)
        painter.rotate(-90)
    elif edge == "east":
        painter.drawLine(point(die[2], low), point(die[2], high))
        anchor = point(die[2], (low + high) / 2)
        painter.save()
        painter.translate(anchor.x + 8, anchor.y)
        painter.rotate(90)
    elif edge == "north":
        painter.drawLine(point(low, die[3]), point(high, die[3]))
        anchor = point((low + high) / 2, die[3])
        painter.save()
        painter.translate(anchor.x, anchor.y - 8)
    else:
        painter.drawLine(point(low, die[1]), point(high, die[1]))
        anchor = point((low + high) / 2, die[1])
        painter.save()
        painter.translate(anchor.x, anchor.y + 8 + metrics.ascent())
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QPointF(-metrics.horizontalAdvance(text) / 2, 0), text)
    painter.restore()

# draw a 20 um scale bar under the south-west corner
bar_y = margin_top + die_height + 24
bar_start = point(die[0], die[1]).x
painter.setPen(pen("#000000", 2.0))
painter.drawLine(pya.QPointF(bar_start, bar_y), pya.QPointF(bar_start + 20 * scale, bar_y))
painter.drawText(pya.QPointF(bar_start + 20 * scale + 6, bar_y + metrics.ascent() / 2 - 1), "20 µm")

# draw the legend
entries = [(unit_name, pya.QColor(colour), None) for unit_name, colour, _ in units]
entries.append((neutral[0], grey, None))
entries.append(("memory, pins on the thick edge", pya.QColor(memory_fill), pya.QColor("#404040")))
legend_font = font(13)
painter.setFont(legend_font)
metrics = pya.QFontMetricsF(legend_font)
per_row = (len(entries) + legend_rows - 1) // legend_rows
column_width = (width - 2 * 20) / per_row
for index, (text, fill, frame) in enumerate(entries):
    if metrics.horizontalAdvance(text) + 22 > column_width:
        fail(f"the legend entry '{text}' is wider than its column")
    row, column = divmod(index, per_row)
    x = 20 + column * column_width
    y = legend_top + row * 24
    painter.setPen(pya.QPen(pya.QBrush(frame), 1.0) if frame else pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(fill))
    painter.drawRect(pya.QRectF(x, y, 16, 16))
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QPointF(x + 22, y + 8 + metrics.ascent() / 2 - 1), text)

painter.end()
image.setText("Description", f"generated by flow/picture_units.py from {def_file.split('/')[-1]}")
if not image.save(image_file, "PNG"):
    fail(f"could not write {image_file}")
print(f"picture: wrote {image_file}, {width} x {height} pixels")
