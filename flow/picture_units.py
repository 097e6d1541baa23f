# Routed layout by unit

import collections
import os
import re
import sys

import pya

# Keep bytecode of the shared module out of the work tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units as cell_units  # noqa: E402


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so print it and exit 1.
    print(f"picture: {message}")
    sys.exit(1)


def_file = globals()["def_file"]
image_file = globals()["image_file"]
platform = globals()["platform"]

memories = cell_units.MEMORIES

# Units in legend order, each with its colour and the units of flow/units.py
# that it gathers.
legend = [
    ("capture", "#1f77b4", ["capture"]),
    ("estimate writer", "#ff7f0e", ["estimate_writer"]),
    ("beam power and ranker", "#2ca02c", ["beam_power", "ranker"]),
    ("lanes", "#d62728", ["lanes"]),
    ("lane sequencer", "#9467bd", ["lane_sequencer"]),
    ("FMA", "#8c564b", ["fma"]),
    ("inverse sequencer, Gram conversion", "#e377c2", ["inverse_sequencer", "gram_conversion"]),
    ("scalers", "#bcbd22", ["coefficient_scale", "output_scaler"]),
    ("registers, reset control", "#17becf", ["registers", "reset_control"]),
    ("memory wrappers", "#3b3b8f", memories),
]
units = cell_units.grouped([(name, members) for name, _, members in legend])
neutral = ("taps, clock, scan and fan-out buffers", "#b4b4b4")
memory_fill = "#f4f1e8"
memory_pin_edge = "#202020"

# read the cells' sizes and pin directions
lef_files = cell_units.lef_files(platform)
try:
    sizes, outputs = cell_units.read_lefs(lef_files)
except cell_units.LayoutError as error:
    fail(error)
print(f"picture: {len(sizes)} masters from {len(lef_files)} LEF files")

# read placement, ports and connections from the DEF
try:
    design = cell_units.read_def(def_file, sizes)
except cell_units.LayoutError as error:
    fail(error)
cells = design.cells
ports = design.ports
die = design.die
print(f"picture: {len(cells)} components, {len(ports)} ports and {len(design.nets)} nets in {def_file}")

# label the cells by unit
try:
    labels = cell_units.label_cells(design, outputs, units)
except cell_units.LayoutError as error:
    fail(error)
logic = labels.logic
label = labels.label
fixed_neutral = labels.fixed_neutral
memory_cells = labels.memory_cells
plain = cell_units.plain
box_of = design.box
print(f"picture: {labels.seeded} named registers, {labels.backward} cells by their loads, "
      f"{labels.forward} by their drivers")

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
for index, (unit_name, _) in enumerate(units):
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
# A picture to be set beside another part's may take that part's die width, so both share a scale.
scale_width = float(globals().get("scale_width") or (die[2] - die[0]))
scale = (width - margin_left - margin_right) / scale_width
die_height = (die[3] - die[1]) * scale
legend_top = margin_top + die_height + 46
# a fourth legend row for the spare clusters, where the layout has them
has_spares = any(re.match(r"spare_\d+_", plain(name)) for name in cells)
legend_rows = 4 if has_spares else 3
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
colours = [pya.QColor(colour) for _, colour, _ in legend]
grey = pya.QColor(neutral[1])
painter.setPen(pya.Qt.NoPen)
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for name in sorted(logic, key=lambda name: label.get(name, -1)):
    unit = label.get(name)
    painter.fillRect(rectangle(*box_of(name)), grey if unit is None else colours[unit])

# mark the spare clusters, where the layout has them
spare_colour = "#e0007a"
spare_boxes = {}
for name in cells:
    match = re.match(r"spare_(\d+)_", plain(name))
    if match:
        x0, y0, x1, y1 = box_of(name)
        box = spare_boxes.get(match.group(1), (x0, y0, x1, y1))
        spare_boxes[match.group(1)] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
painter.setRenderHint(pya.QPainter.Antialiasing, True)
for x0, y0, x1, y1 in spare_boxes.values():
    centre = point((x0 + x1) / 2, (y0 + y1) / 2)
    painter.setPen(pya.Qt.NoPen)
    painter.fillRect(rectangle(x0, y0, x1, y1), pya.QColor(spare_colour))
    painter.setPen(pen(spare_colour, 2.0))
    painter.setBrush(pya.Qt.NoBrush)
    painter.drawEllipse(centre, 4 * scale, 4 * scale)
if spare_boxes:
    print(f"picture: {len(spare_boxes)} spare clusters marked")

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
entries = [(unit_name, pya.QColor(colour), None) for unit_name, colour, _ in legend]
entries.append((neutral[0], grey, None))
entries.append(("memory, pins on the thick edge", pya.QColor(memory_fill), pya.QColor("#404040")))
if spare_boxes:
    entries.append(("spare cluster, ringed", pya.QColor(spare_colour), None))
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
