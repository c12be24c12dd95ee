import collections
import os
import re

import pya

definition = os.environ["LAYOUT_DEF"]
image = os.environ["LAYOUT_IMAGE"]
library_files = os.environ["LAYOUT_LEFS"].split()

# unit of an instance by its hierarchical name, first match wins
units = [
    ("u_back.u_level_pi.u_range.", "release 2.1 range change", 0x00ff00),
    ("u_csr.u_range.", "release 2.1 range change", 0x00ff00),
    ("u_front.u_smp_in.", "sample port and window", 0x1f77b4),
    ("u_front.u_pfb_window.", "sample port and window", 0x1f77b4),
    ("u_front.u_fft_", "transform", 0x17becf),
    ("u_front.u_bin_power.", "power pass", 0x2ca02c),
    ("u_back.u_window_sum.", "window sums", 0xbcbd22),
    ("u_back.u_log2_level.", "log2", 0xff7f0e),
    ("u_back.u_tilt_fit.", "fit and divider", 0xd62728),
    ("u_back.u_sdiv.", "fit and divider", 0xd62728),
    ("u_back.u_level_pi.", "loop", 0x8c564b),
    ("u_back.u_alarm_hist.", "alarms", 0xe377c2),
    ("u_csr.", "register bank", 0x9467bd),
    ("u_reg_port.", "register port", 0xffe119),
]
clock_tree = ("clock tree", 0x4d4d4d)
unassigned = ("not assigned", 0xc0c0c0)
gate_masters = ("sg13g2_lgcp", "sg13g2_slgcp")
skipped_masters = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tiehi", "sg13g2_tielo")

# cell sizes
sizes = {}
for path in library_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# design
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
instances = {}
net_pins = {}
clock_nets = set()
stripes = []
wires = []
die = None
section = None
header = False
with open(definition) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            corners = [(float(x) / scale, float(y) / scale) for x, y in point.findall(line)]
            die = pya.DBox(*corners[0], *corners[1])
        elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and line[0] != " ":
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = point.search(line)
            orientation = line[place.end():].split()[0]
            instances[words[1]] = (words[2], float(place.group(1)) / scale, float(place.group(2)) / scale, orientation)
        elif section == "SPECIALNETS" and "STRIPE" in words and len(point.findall(line)) == 2:
            stripe_width = float(words[words.index("SHAPE") - 2]) / scale
            stripes.append((stripe_width, point.findall(line)))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                net_pins[net] = []
                header = True
            if header:
                net_pins[net] += connection.findall(line.split(" + ")[0])
                if "+" in words:
                    header = False
            if "CLOCK" in words:
                clock_nets.add(net)
            if "ROUTED" in words or words[0] == "NEW":
                ends = point.findall(line)
                if len(ends) == 2 and "RECT" not in words:
                    wires.append(ends)
if die is None or not instances or not wires:
    raise RuntimeError(f"{definition} holds no placed and routed design")

# unit seeds and clock tree
label = {}
for name, (master, *_) in instances.items():
    for prefix, unit, _ in units:
        if name.startswith(prefix):
            label[name] = unit
            break
for net in clock_nets:
    for instance, pin in net_pins[net]:
        master = instances.get(instance, ("",))[0]
        if pin in ("X", "Y") and not master.startswith(gate_masters):
            label[instance] = clock_tree[0]

# remaining cells take the unit most of their neighbours have, with clock, scan and high-fanout nets left out
neighbours = collections.defaultdict(list)
for net, pins in net_pins.items():
    if net in clock_nets or len(pins) > 32:
        continue
    members = [instance for instance, pin in pins if instance != "PIN" and pin not in ("SCD", "SCE")]
    for instance in members:
        neighbours[instance] += [other for other in members if other != instance]
open_cells = {name for name, (master, *_) in instances.items()
              if name not in label and not master.startswith(skipped_masters + gate_masters) and master in sizes
              and not master.startswith("RM_")}
while open_cells:
    found = {}
    for name in open_cells:
        votes = collections.Counter(label[other] for other in neighbours[name]
                                    if other in label and label[other] != clock_tree[0])
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
    open_cells -= found.keys()
label.update((name, unassigned[0]) for name in open_cells)
print(f"layout image: {len(label)} cells, {len(open_cells)} of them not assigned to a unit")


# picture area with the legend below the die
width = 1000
legend_rows = 4
legend_pitch = 48
area = pya.DBox(die.left - 15, die.bottom - 40 - legend_rows * legend_pitch, die.right + 15, die.top + 15)
pixel = area.width() / width

# drawing layers, listed from the bottom up
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
shapes = top.shapes
styles = []


def layer(fill, frame=None, width=1, solid=True):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, width, solid))
    return index


shades = [layer(color) for color in (0xf2f2f2, 0xe6e6e6, 0xd8d8d8, 0xc8c8c8)]
grid = layer(0xe4e7ee)
cell_layers = {}
for _, unit, color in units + [(None, *clock_tree), (None, *unassigned)]:
    if unit not in cell_layers:
        cell_layers[unit] = layer(color)
outline = layer(0x000000, width=2, solid=False)
unit_gates = layer(0xffffff, 0x000000)
band_gates = layer(0x000000)
text = layer(0x000000, 0xffffff)


def write(words, x, y, size, centred=False):
    # the stroke font draws one pixel wide, so each label is drawn twice a pixel apart to read as bold
    for dx in (0, 1):
        label_text = pya.DText(words, x + dx * pixel, y)
        label_text.size = size
        if centred:
            label_text.halign = pya.HAlign.HAlignCenter
        shapes(text).insert(label_text)


def footprint(master, x, y, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# routing density in 20 um bins
step = 20.0
columns, rows = int(die.width() / step) + 1, int(die.height() / step) + 1
density = [[0.0] * columns for _ in range(rows)]
for (x1, y1), (x2, y2) in wires:
    x1, y1 = float(x1) / scale, float(y1) / scale
    x2 = x1 if x2 == "*" else float(x2) / scale
    y2 = y1 if y2 == "*" else float(y2) / scale
    length = abs(x2 - x1) + abs(y2 - y1)
    pieces = int(length / step) + 1
    for piece in range(pieces):
        fraction = (piece + 0.5) / pieces
        column = int((x1 + (x2 - x1) * fraction) / step)
        row = int((y1 + (y2 - y1) * fraction) / step)
        density[row][column] += length / pieces
levels = sorted(value for row in density for value in row if value > 0)
limits = [levels[int(len(levels) * share)] for share in (0.25, 0.5, 0.75)]
for row in range(rows):
    for column in range(columns):
        value = density[row][column]
        if value > 0:
            shade = sum(value > limit for limit in limits)
            box = pya.DBox(column * step, row * step, (column + 1) * step, (row + 1) * step) & die
            shapes(shades[shade]).insert(box)

# power grid
for stripe_width, ((x1, y1), (x2, y2)) in stripes:
    x1, y1, x2, y2 = (float(value) / scale for value in (x1, y1, x2, y2))
    shapes(grid).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], stripe_width))

# standard cells
for name, (master, x, y, orientation) in instances.items():
    if name in label:
        shapes(cell_layers[label[name]]).insert(footprint(master, x, y, orientation))

# macros, named by their instance and organisation
for name, (master, x, y, orientation) in instances.items():
    if master.startswith("RM_"):
        box = footprint(master, x, y, orientation)
        shapes(outline).insert(box)
        ports, words = master.split("_")[2:4]
        write(name.split(".")[0], box.center().x, box.bottom + 70, 40, centred=True)
        write(f"{words} {ports}", box.center().x, box.bottom + 14, 26, centred=True)
shapes(outline).insert(die)

# clock gates, band gates larger and filled
for name, (master, x, y, orientation) in instances.items():
    if master.startswith(gate_masters):
        centre = footprint(master, x, y, orientation).center()
        band = not name.startswith(("u_front.", "u_back.", "u_csr.", "u_reg_port."))
        size = 26 if band else 14
        shapes(band_gates if band else unit_gates).insert(
            pya.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2))

# legend, columns as wide as their longest caption
entries = [(unit, [cell_layers[unit]]) for unit in cell_layers]
entries += [("unit clock gate", [unit_gates]), ("band clock gate", [band_gates]), ("routing density", shades)]
x = die.left
for first in range(0, len(entries), legend_rows):
    column = entries[first:first + legend_rows]
    for row, (caption, swatches) in enumerate(column):
        y = die.bottom - 30 - (row + 1) * legend_pitch
        swatch_width = 30 / len(swatches)
        for number, index in enumerate(swatches):
            shapes(index).insert(pya.DBox(x + number * swatch_width, y, x + (number + 1) * swatch_width, y + 30))
        write(caption, x + 45, y + 3, 28)
    x += 45 + max(len(caption) for caption, _ in column) * 0.9 * 28 + 60

# render
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, line_width, solid in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = line_width
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.max_hier()
view.save_image_with_options(image, width, round(area.height() / pixel), 0, 1, 0, area, False)
