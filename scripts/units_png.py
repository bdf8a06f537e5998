import collections
import sys
import textwrap

import klayout.db as db
import klayout.lay as lay

# Usage: units_png.py BOXES PNG [WIDTH], with BOXES written by layout_boxes.tcl
boxes_path = sys.argv[1]
png_path = sys.argv[2]
image_width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# UNITS
UNITS = [  # legend text, instance prefixes, colour
    ("ingress (u_ingress)", ["u_ingress"], 0x17BECF),
    ("coalescing buffer (u_coalesce)", ["u_coalesce"], 0x1F4E9C),
    ("bank 0 (u_bank0)", ["u_bank0"], 0x2CA02C),
    ("bank 1 (u_bank1)", ["u_bank1"], 0xC7C21A),
    ("coherence engine (u_coherence)", ["u_coherence"], 0xD62728),
    ("CHI link (u_coherence.u_link)", ["u_coherence.u_link"], 0xFF9A8A),
    ("fetch table (u_coherence.u_fetch)", ["u_coherence.u_fetch"], 0xFF7F0E),
    ("snoop (u_coherence.u_snoop)", ["u_coherence.u_snoop"], 0x7A1010),
    ("write-back (u_coherence.u_write_back)", ["u_coherence.u_write_back"], 0xC0805A),
    ("stash engine (u_stash)", ["u_stash"], 0x8E5CC2),
    ("registers (u_regs)", ["u_regs"], 0xE377C2),
    ("sensor interface (u_sensor_if, u_sensor)", ["u_sensor_if", "u_sensor"], 0x3A3B7A),
]
TOP = "other top-level instances"
CLOCK = "clock tree and clock gates"
SCAN = "scan enable tree"
UNASSIGNED = "not assigned"
COLOURS = {text: colour for text, _, colour in UNITS}
COLOURS.update({TOP: 0x000000, CLOCK: 0x5A5A5A, SCAN: 0x9C9C9C, UNASSIGNED: 0xD4D4D4})
ORDER = {name: index for index, name in enumerate(COLOURS)}
SHARED = (CLOCK, SCAN)
PREFIXES = sorted(((prefix, text) for text, prefixes, _ in UNITS for prefix in prefixes), key=lambda item: -len(item[0]))


def unit_of(name):
    for prefix, text in PREFIXES:
        if name == prefix or name.startswith(prefix + "."):
            return text
    return TOP if name.startswith("u_") else None


# READ
die = core = None
cells = {}
macros = {}
blockages = []
pins = []
nets = []
for line in open(boxes_path):
    kind, *fields = line.split()
    if kind == "die":
        die = tuple(map(float, fields[:4]))
    elif kind == "core":
        core = tuple(map(float, fields[:4]))
    elif kind in ("cell", "macro"):
        name, master, master_type = fields[4:7]
        if master_type in ("CORE_SPACER", "CORE_WELLTAP") or master.startswith("DECAP"):
            continue
        (cells if kind == "cell" else macros)[name] = tuple(map(float, fields[:4]))
    elif kind == "blockage":
        blockages.append(tuple(map(float, fields[:4])))
    elif kind == "pin" and fields[5] not in ("POWER", "GROUND"):
        pins.append((fields[4], *map(float, fields[:4])))
    elif kind == "net":
        split = fields.index("to", 2)
        nets.append((fields[0], fields[2:split], fields[split + 1 :]))
if die is None or not nets:
    sys.exit(f"units_png: {boxes_path} has no die or no nets; write it again with scripts/layout_boxes.tcl")

# CONNECTIVITY
fanout = collections.defaultdict(set)
fanin = collections.defaultdict(set)
inputs = collections.Counter()
clock_inputs = collections.Counter()
clock_drivers = set()
for net_type, drivers, loads in nets:
    for load in loads:
        inputs[load] += 1
        clock_inputs[load] += net_type == "CLOCK"
        fanin[load].update(drivers)
    for driver in drivers:
        fanout[driver].update(loads)
        if net_type == "CLOCK":
            clock_drivers.add(driver)

# CLASSIFY BY NAME
label = {}
method = {}
for name in list(cells) + list(macros):
    unit = unit_of(name)
    if unit:
        label[name], method[name] = unit, "name"

for name in cells:
    if name not in label and (name in clock_drivers or 0 < inputs[name] == clock_inputs[name]):
        label[name], method[name] = CLOCK, "clock net"

# Only single-input cells count as the scan enable tree, so that the walk stops at the flops it feeds.
stack = list(fanout["@scan_en"])
while stack:
    name = stack.pop()
    if name in cells and name not in label and inputs[name] == 1:
        label[name], method[name] = SCAN, "scan enable"
        stack.extend(fanout[name])


# CLASSIFY BY CONNECTION
# A cell that has no unit in its name takes the unit of the nearest cells it drives, by majority, so that logic and
# repair buffers go with the registers and macros they feed. A tie is left open, because logic that feeds two units
# alike (both banks, say) more often belongs to the unit that drives it. Cells left open, and those whose fanout
# reaches no unit (output port logic, clock gate enables), then take the unit of the nearest cells that drive them.
# The clock and scan enable trees pass no unit on.
ties = {}


def walk(towards, back, how, settle_ties):
    voters = {name for name, unit in label.items() if unit not in SHARED}
    frontier = set(voters)
    while frontier:
        reached = {other for name in frontier for other in back[name] if other in cells and other not in label}
        found = {}
        for name in reached:
            votes = collections.Counter(label[other] for other in towards[name] if other in voters)
            leaders = sorted((unit for unit in votes if votes[unit] == max(votes.values())), key=ORDER.get)
            if len(leaders) == 1 or settle_ties:
                found[name] = leaders[0]
            else:
                ties[name] = leaders
        for name, unit in found.items():
            label[name], method[name] = unit, how
            ties.pop(name, None)
        voters |= found.keys()
        frontier = found.keys()


walk(fanout, fanin, "fanout", False)
fanout_ties = len(ties)
walk(fanin, fanout, "fanin", True)
for name in cells:
    label.setdefault(name, UNASSIGNED)
    method.setdefault(name, "none")

# COUNTS
counts = collections.Counter(label[name] for name in cells)
methods = collections.defaultdict(collections.Counter)
for name in cells:
    methods[label[name]][method[name]] += 1
print(f"{'class':42} {'cells':>7} {'by name':>8} {'fanout':>7} {'fanin':>7} {'other':>7}")
for unit in COLOURS:
    by = methods[unit]
    other = counts[unit] - by["name"] - by["fanout"] - by["fanin"]
    print(f"{unit:42} {counts[unit]:7} {by['name']:8} {by['fanout']:7} {by['fanin']:7} {other:7}")
print(f"{'total':42} {len(cells):7}")
print(f"{fanout_ties} cells tied between units on their fanout went by their fanin, {len(ties)} of them not reached")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
text_boxes = []


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def rectangle(key, x0, y0, x1, y1):
    top.shapes(layer(key)).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


# The view's scalable font advances about 0.85 text heights a character. The estimate keeps labels apart and inside
# the picture; the view aligns the text itself.
def text_width(text, size):
    return 0.9 * size * len(text)


def write(text, x, y, size, align="left"):
    width = text_width(text, size)
    left = {"left": x, "centre": x - width / 2, "right": x - width}[align]
    halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.size = size
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(layer("text")).insert(shape)
    text_boxes.append(db.DBox(left, y - size, left + width, y + size))
    return left, left + width


def tint(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    return sum(int(value + (255 - value) * share) << shift for value, shift in zip(channels, (16, 8, 0)))


# CELLS AND MACROS
for name, box in cells.items():
    rectangle(("cell", label[name]), *box)

for name, box in macros.items():
    rectangle(("macro", label[name]), *box)
    rectangle("outline", *box)
    x0, y0, x1, y1 = box
    lines = name.split(".")
    size = min(2.6, min(0.9 * (x1 - x0) / text_width(line, 1) for line in lines))
    if size >= 1.8:
        pitch = 1.5 * size
        for index, line in enumerate(lines):
            write(line, (x0 + x1) / 2, (y0 + y1) / 2 + pitch * ((len(lines) - 1) / 2 - index), size, "centre")
    else:
        # Too small to name inside (the sensor), so the name goes on a white patch north of its halo.
        y = y1 + 6.0
        left, right = write(name, (x0 + x1) / 2, y, 2.4, "centre")
        rectangle("patch", left - 0.6, y - 2.0, right + 0.6, y + 2.0)

for box in blockages:
    rectangle("blockage", *box)
rectangle("core", *core)
rectangle("die", *die)

# PORT PINS
# A pin is coloured by the unit that most of the cells on its net belong to. Pins are named by group: the pins of a
# bus form one span, and spans of one interface (the name up to its first underscore) on one side merge where they
# overlap or lie within 10 um. Each group gets a bar and a label outside the die, stacked outward to avoid overlaps.
tick = 1.6
spans = {}
for name, x0, y0, x1, y1 in pins:
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    side = min(distances, key=distances.get)
    along = x if side in ("south", "north") else y
    bus = (name.split("[")[0], side)
    low, high = spans.get(bus, (along, along))
    spans[bus] = (min(low, along), max(high, along))

    connected = collections.Counter(label.get(other, UNASSIGNED) for other in fanout["@" + name] | fanin["@" + name])
    unit = max(connected, key=lambda unit: (connected[unit], -ORDER[unit])) if connected else UNASSIGNED
    outward = -1 if side in ("south", "west") else 1
    if side in ("south", "north"):
        edge = die[1] if side == "south" else die[3]
        rectangle(("pin", unit), x - 0.12, edge, x + 0.12, edge + outward * tick)
    else:
        edge = die[0] if side == "west" else die[2]
        rectangle(("pin", unit), edge, y - 0.12, edge + outward * tick, y + 0.12)

groups = []
for (bus, side), (low, high) in sorted(spans.items(), key=lambda item: (item[0][1], item[1][0])):
    interface = bus.split("_")[0]
    for group in groups:
        if group[0] == side and group[1] == interface and low <= group[3] + 10 and group[2] <= high + 10:
            group[2], group[3] = min(group[2], low), max(group[3], high)
            group[4].add(bus)
            break
    else:
        groups.append([side, interface, low, high, {bus}])

label_size = 2.8
row_pitch = label_size + 3.0
rows = collections.defaultdict(list)
for side, interface, low, high, buses in sorted(groups, key=lambda group: (group[0], group[2])):
    text = buses.pop() if len(buses) == 1 else interface + "_"
    middle = (low + high) / 2
    outward = -1 if side in ("south", "west") else 1
    if side in ("south", "north"):
        half = text_width(text, label_size) / 2
        occupied = (min(low, middle - half) - 1.0, max(high, middle + half) + 1.0)
    else:
        occupied = (low - label_size, high + label_size)
    row = 0
    while any(other == row and occupied[0] < end and start < occupied[1] for other, start, end in rows[side]):
        row += 1
    rows[side].append((row, *occupied))
    if side in ("south", "north"):
        bar = (die[1] if side == "south" else die[3]) + outward * (tick + 1.0 + row * row_pitch)
        rectangle("bar", low - 0.2, bar, high + 0.2, bar + outward * 0.4)
        write(text, middle, bar + outward * (0.4 + 1.4 + label_size / 2), label_size, "centre")
    else:
        bar = (die[0] if side == "west" else die[2]) + outward * (tick + 1.0)
        rectangle("bar", bar, low - 0.2, bar + outward * 0.4, high + 0.2)
        write(text, bar + outward * 1.4, middle, label_size, "left" if side == "east" else "right")

# LEGEND
legend_size = 2.8
legend_pitch = legend_size + 2.4
south_rows = max((row for row, _, _ in rows["south"]), default=0) + 1
legend_top = die[1] - tick - 1.0 - south_rows * row_pitch - 8
entries = [(unit, f"{unit}   {counts[unit]:,}") for unit in COLOURS]
columns = 3
per_column = -(-len(entries) // columns)
x = die[0]
for column in range(columns):
    chunk = entries[column * per_column : (column + 1) * per_column]
    for index, (unit, text) in enumerate(chunk):
        y = legend_top - index * legend_pitch
        rectangle(("cell", unit), x, y - legend_size / 2 - 0.5, x + 5, y + legend_size / 2 + 0.5)
        write(text, x + 7, y, legend_size)
    x += 7 + max(text_width(text, legend_size) for _, text in chunk) + 6

notes = [
    f"{len(cells):,} standard cells; fillers and taps are not drawn. Macros are tinted by unit, placement blockages "
    "are outlined in orange, and each port pin is coloured by the unit of the cells on its net.",
    "A cell whose name does not show its unit takes the unit of the nearest cells it drives (majority), or else "
    "of the nearest cells that drive it.",
    "Clock buffers, clock gates and the scan enable tree are drawn grey. Cells that neither rule reaches, and pins "
    "without a cell, are light grey.",
]
y = legend_top - per_column * legend_pitch - 1.0
for note in notes:
    for line in textwrap.wrap(note, int((die[2] - die[0]) / text_width("x", 2.3))):
        write(line, die[0], y, 2.3)
        y -= 4.0

# DRAW
# Font 2 is the view's scalable sans-serif. The default bitmap font ignores the text size.
view = lay.LayoutView()
for key, value in {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "text-visible": "true",
    "text-font": "2",
    "apply-text-trans": "true",
    "text-lazy-rendering": "false",
}.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()


def style(key, fill, frame, width=1, hollow=False):
    if key not in layers:
        return
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)


# Later layers of the list are painted over earlier ones.
style("core", 0xFFFFFF, 0xB8B8B8, hollow=True)
for unit, colour in COLOURS.items():
    style(("cell", unit), colour, colour)
for unit, colour in COLOURS.items():
    style(("macro", unit), tint(colour, 0.7), tint(colour, 0.7))
style("blockage", 0xFFFFFF, 0xE08A00, hollow=True)
style("outline", 0x000000, 0x000000, width=2, hollow=True)
style("die", 0x000000, 0x000000, width=2, hollow=True)
for unit, colour in COLOURS.items():
    style(("pin", unit), colour, colour)
style("bar", 0x000000, 0x000000)
style("patch", 0xFFFFFF, 0xFFFFFF)
style("text", 0x000000, 0x000000)
view.max_hier()

extent = top.dbbox()
for box in text_boxes:
    extent += box
extent = extent.enlarged(3, 3)
image_height = round(image_width * extent.height() / extent.width())
view.save_image_with_options(png_path, image_width, image_height, 0, 2, 0, extent, False)
print(f"units_png: wrote {png_path} ({image_width} x {image_height}, {len(cells)} cells, {len(macros)} macros, {len(pins)} pins)")
