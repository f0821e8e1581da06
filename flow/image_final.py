import collections
import os
import re
import sys

import pya

# KLayout passes routed_def and image with -rd.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]
macros = os.environ["MACROS"].split()
lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]

# UNITS
# Cells are coloured by the first unit whose path starts their name. Units
# under one heading share a hue.
units = [
    ("Classifier", "key queue", "u_classifier.u_key_queue.", 0x9ecae1),
    ("Classifier", "walk control", "u_classifier.u_walk_ctrl.", 0x4292c6),
    ("Classifier", "match units", "u_classifier.g_match[", 0x08306b),
    ("Classifier", "resolve", "u_classifier.u_resolve.", 0x17becf),
    ("Frame buffer", "buffer manager", "u_frame_buffer.u_buffer_mgr.", 0xf16913),
    ("Frame buffer", "rings", "u_frame_buffer.u_desc_rings.", 0xfec44f),
    ("Frame buffer", "egress", "u_frame_buffer.u_egress.", 0xa63603),
    (None, "10G ingress", "u_ingress_10g.", 0x238b45),
    (None, "1G ingress", "g_ingress_1g[", 0x98df8a),
    (None, "port FIFOs", "g_port_fifo[", 0xbcbd22),
    (None, "PTP timer", "u_ptp_timer.", 0xd62728),
    (None, "AHB slave", "u_ahb_slave.", 0xe377c2),
    (None, "registers", "u_regs.", 0x6a51a3),
]
other = len(units)
units.append((None, "clock tree and other", None, 0x969696))

macro_labels = [
    (r"g_match\[(\d+)\]", "match unit {}"),
    (r"g_bank\[(\d+)\]", "bank {}"),
    (r"u_ring_sram", "ring"),
    (r"u_chain", "chain table"),
]

# Pins take the name of their bus up to the first underscore, or the first
# two words where the first is a single letter (m_axis).
def pin_group(name):
    words = name.split("[")[0].split("_")
    return "_".join(words[:2]) if len(words[0]) == 1 and len(words) > 1 else words[0]


# LEF
Master = collections.namedtuple("Master", "width height kind outputs")
masters = {}
for path in lefs:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind, size, outputs, pin = words[1], None, (0.0, 0.0), set(), None
            elif name is None:
                continue
            elif words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.add(pin)
            elif words[0] == "END" and words[1:] == [name]:
                masters[name] = Master(size[0], size[1], kind, outputs)
                name = None

# DEF
# Only the connections of a net are kept, not its wires.
def unescape(name):
    return name.replace("\\", "")


def points(words):
    values = [int(word) for word in words if word.lstrip("-").isdigit()]
    return list(zip(values[0::2], values[1::2]))


units_per_micron = 1000
die = None
instances = {}
pins = []
placement_blockages = []
nets = []
section = None
statement = []
with open(routed_def) as stream:
    for line in stream:
        if section == "NETS":
            text = line.lstrip()
            if text.startswith("NEW") or text.startswith("+ ROUTED"):
                listing = False
                continue
            if text.startswith("END NETS"):
                section = None
                continue
            if text.startswith("- "):
                connections = []
                nets.append([connections, False])
                listing = True
                text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
            if "USE CLOCK" in text:
                nets[-1][1] = True
            if listing:
                head, plus, _ = text.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        connections.append((unescape(instance), pin))
                listing = not plus
            continue
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                corners = points(words)
                die = pya.Box(min(x for x, _ in corners), min(y for _, y in corners),
                              max(x for x, _ in corners), max(y for _, y in corners))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        words, statement = statement, []

        if section == "COMPONENTS":
            status = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if status is None or words[2] not in masters:
                continue
            x, y = int(words[status + 2]), int(words[status + 3])
            orient = words[status + 5]
            instances[unescape(words[1])] = (words[2], x, y, orient)
        elif section == "PINS":
            if "POWER" in words or "GROUND" in words or "PLACED" not in words and "FIXED" not in words:
                continue
            layer = words.index("LAYER")
            status = max(i for i, word in enumerate(words) if word in ("PLACED", "FIXED"))
            (x0, y0), (x1, y1) = points(words[layer:layer + 9])
            x, y = int(words[status + 2]), int(words[status + 3])
            pins.append((unescape(words[1]), pya.Box(x + x0, y + y0, x + x1, y + y1)))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            for start in [i for i, word in enumerate(words) if word == "RECT"]:
                (x0, y0), (x1, y1) = points(words[start:start + 9])
                placement_blockages.append(pya.Box(x0, y0, x1, y1))

if die is None or not instances:
    sys.exit(f"no die area or no placed instances in {routed_def}")


def outline(name):
    master_name, x, y, orient = instances[name]
    master = masters[master_name]
    width = round(master.width * units_per_micron)
    height = round(master.height * units_per_micron)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


# UNIT OF EACH CELL
# Synthesis writes the module path in front of every cell name. Buffers added
# by repair and the clock tree have no path, and neither has the glue that
# synthesis left at the top of the classifier and the frame buffer. Each such
# cell takes the unit that most of its neighbours on signal nets belong to,
# within the parent's units where it has a parent, over a few rounds so that
# chains of buffers resolve. Cells that drive a clock net stay in "other".
clock_drivers = {instance for connections, clock in nets if clock for instance, pin in connections
                 if instance in instances and pin in masters[instances[instance][0]].outputs}
parents = {path.split(".")[0] for _, _, path, _ in units if path and path.partition(".")[2]}
unit_of = {}
candidates = {}
for name, (master_name, *_) in instances.items():
    if masters[master_name].kind != "CORE":
        continue
    unit = next((index for index, (_, _, path, _) in enumerate(units) if path and name.startswith(path)), None)
    if unit is not None:
        unit_of[name] = unit
    elif name in clock_drivers:
        unit_of[name] = other
    elif "." not in name or name.split(".")[0] in parents:
        parent = name.split(".")[0] + "." if "." in name else ""
        candidates[name] = {index for index, (_, _, path, _) in enumerate(units) if path and path.startswith(parent)}
    else:
        unit_of[name] = other

# Nets of more than 64 cells, such as resets, carry no vote.
neighbours = collections.defaultdict(list)
for connections, _ in nets:
    members = sorted({instance for instance, _ in connections if instance in instances})
    if 2 <= len(members) <= 64:
        for member in members:
            if member in candidates:
                neighbours[member].append(members)

for _ in range(8):
    decided = {}
    for name, allowed in candidates.items():
        votes = collections.Counter()
        for members in neighbours[name]:
            for member in members:
                unit = unit_of.get(member)
                if unit in allowed:
                    votes[unit] += 1.0 / len(members)
        if votes:
            decided[name] = max(votes, key=lambda unit: (votes[unit], -unit))
    if not decided:
        break
    unit_of.update(decided)
    for name in decided:
        del candidates[name]
for name in candidates:
    unit_of[name] = other

# MARKED CELLS
# With -rd marked=FILE, the cells that the file names, one to a line, are
# drawn over the others in red, each grown by a micron so that a single
# cell shows. An ECO marks its new cells so, and -rd marked_label names
# them in the key.
marked_names = []
if "marked" in globals():
    with open(marked) as listing:
        marked_names = [line.strip() for line in listing if line.strip() in instances]

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("picture")
cell_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
blockage_layer = layout.layer(101, 0)
pin_layer = layout.layer(102, 0)
die_layer = layout.layer(103, 0)
text_layer = layout.layer(104, 0)
macro_text_layer = layout.layer(105, 0)

counts = collections.Counter(unit_of.values())
for name, unit in unit_of.items():
    top.shapes(cell_layers[unit]).insert(outline(name))
marked_layer = layout.layer(106, 0)
for name in marked_names:
    top.shapes(marked_layer).insert(outline(name).enlarged(units_per_micron, units_per_micron))
top.shapes(die_layer).insert(die)
for box in placement_blockages:
    top.shapes(blockage_layer).insert(box)

# SCALE
# The die takes the left of the picture, with a margin for pin names, and
# the legend the right.
image_width = 1200
micron = units_per_micron
margin = 16 * micron
legend_width = 78 * micron
view = pya.Box(die.left - margin, die.bottom - margin, die.right + margin + legend_width, die.top + margin)
pixel = view.width() / image_width
image_height = round(view.height() / pixel)


# Width of a text in the font used, which is about 0.8 of its height per
# character.
def text_width(text, size):
    return max(len(line) for line in text.split("\n")) * 0.8 * size * pixel


def label(text, x, y, size, layer=text_layer, vertical=False, align=pya.HAlign.HAlignCenter):
    shape = pya.Text(text, pya.Trans(pya.Trans.R90 if vertical else pya.Trans.R0, round(x), round(y)))
    shape.size = round(size * pixel)
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(layer).insert(shape)


# MACROS
for name, (master_name, *_) in sorted(instances.items()):
    if masters[master_name].kind != "BLOCK":
        continue
    box = outline(name)
    top.shapes(macro_layer).insert(box)
    text = next((pattern_text.format(*match.groups()) for pattern, pattern_text in macro_labels
                 for match in [re.search(pattern, name)] if match), master_name)
    # A name too wide for its macro is turned upright on a tall narrow macro
    # and broken in two lines on others.
    room = box.width() - 6 * pixel
    vertical = text_width(text, 12) > room and box.height() > 1.5 * box.width()
    if text_width(text, 12) > room and not vertical and " " in text:
        middle = min((index for index, char in enumerate(text) if char == " "), key=lambda index: abs(2 * index - len(text)))
        text = text[:middle] + "\n" + text[middle + 1:]
    label(text, box.center().x, box.center().y, 12, layer=macro_text_layer, vertical=vertical)

# PINS
# A pin is a few nanometres across, so each is drawn as a tick from its edge
# outwards. Pins closer than 5 um along an edge form a run, and every run of
# four or more is named once by its bus, or by the bus family where it holds
# several.
tick = 5 * pixel
sides = collections.defaultdict(list)
for name, box in pins:
    centre = box.center()
    distances = {
        "left": centre.x - die.left, "right": die.right - centre.x,
        "bottom": centre.y - die.bottom, "top": die.top - centre.y,
    }
    side = min(distances, key=distances.get)
    half = max(box.width(), box.height(), 2 * pixel) / 2
    if side == "left":
        mark = pya.Box(die.left - tick, centre.y - half, die.left, centre.y + half)
    elif side == "right":
        mark = pya.Box(die.right, centre.y - half, die.right + tick, centre.y + half)
    elif side == "bottom":
        mark = pya.Box(centre.x - half, die.bottom - tick, centre.x + half, die.bottom)
    else:
        mark = pya.Box(centre.x - half, die.top, centre.x + half, die.top + tick)
    top.shapes(pin_layer).insert(mark)
    sides[side].append((centre.y if side in ("left", "right") else centre.x, name.split("[")[0]))

# Neighbouring labels of one name within 25 um are joined. Of two other
# labels that would touch, the one of fewer pins is left out.
gap = tick + 9 * pixel
for side, places in sorted(sides.items()):
    places.sort()
    runs = [[places[0]]]
    for place in places[1:]:
        if place[0] - runs[-1][-1][0] > 5 * micron:
            runs.append([])
        runs[-1].append(place)
    names = []
    for run in runs:
        if len(run) < 4:
            continue
        buses = collections.Counter(bus for _, bus in run)
        families = collections.Counter(pin_group(bus) for _, bus in run)
        text = next(iter(buses)) if len(buses) == 1 else families.most_common(1)[0][0]
        names.append((text, run[0][0], run[-1][0], len(run)))
    kept = []
    for text, first, last, count in names:
        if kept:
            previous, previous_first, previous_last, previous_count = kept[-1]
            room = (text_width(text, 11) + text_width(previous, 11)) / 2 + 6 * pixel
            if text == previous and first - previous_last < 25 * micron:
                kept[-1] = (text, previous_first, last, count + previous_count)
                continue
            if (first + last) / 2 - (previous_first + previous_last) / 2 < room:
                if count <= previous_count:
                    continue
                kept.pop()
        kept.append((text, first, last, count))
    for text, first, last, _ in kept:
        middle = (first + last) / 2
        if side == "left":
            label(text, die.left - gap, middle, 11, vertical=True)
        elif side == "right":
            label(text, die.right + gap, middle, 11, vertical=True)
        elif side == "bottom":
            label(text, middle, die.bottom - gap, 11)
        else:
            label(text, middle, die.top + gap, 11)

# LEGEND
row = 20 * pixel
swatch = pya.Box(0, 0, round(14 * pixel), round(10 * pixel))
x = die.right + margin + 6 * micron
y = die.top - row / 2
heading = None
for index, (group, text, _, _) in enumerate(units):
    if group != heading and group:
        label(group, x, y, 12, align=pya.HAlign.HAlignLeft)
        y -= row
    indent = 6 * micron if group else 0
    heading = group
    top.shapes(cell_layers[index]).insert(swatch.moved(round(x + indent), round(y - swatch.height() / 2)))
    label(text, x + indent + 20 * pixel, y, 11, align=pya.HAlign.HAlignLeft)
    y -= row

y -= row / 2
marked_title = globals().get("marked_label", "ECO cell")
marks = [(marked_layer, f"{marked_title} ({len(marked_names)})")] if marked_names else []
for layer, text in marks + [(macro_layer, "SRAM macro"), (blockage_layer, "placement blockage")]:
    top.shapes(layer).insert(swatch.moved(round(x), round(y - swatch.height() / 2)))
    label(text, x + 20 * pixel, y, 11, align=pya.HAlign.HAlignLeft)
    y -= row
top.shapes(pin_layer).insert(pya.Box(round(x), round(y - pixel), round(x + swatch.width()), round(y + pixel)))
label("pin", x + 20 * pixel, y, 11, align=pya.HAlign.HAlignLeft)
y -= 1.5 * row

# Scale bar
top.shapes(pin_layer).insert(pya.Box(round(x), round(y - pixel), round(x + 50 * micron), round(y + pixel)))
label("50 um", x + 25 * micron, y - 10 * pixel, 11)

# DRAWING
picture = pya.LayoutView()
picture.show_layout(layout, False)
picture.set_config("background-color", "#ffffff")
picture.set_config("grid-visible", "false")
picture.set_config("text-font", "2")
picture.set_config("text-color", "#000000")
picture.set_config("apply-text-trans", "true")
picture.clear_layers()


def show(layer, fill, frame, pattern=0, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    picture.insert_layer(picture.end_layers(), properties)


# Layers listed later are drawn on top. A text also marks its origin with a
# dot in the frame colour, so text layers take the colour of what lies
# beneath them.
for layer, (_, _, _, colour) in zip(cell_layers, units):
    show(layer, colour, colour, width=0)
show(blockage_layer, 0x707070, 0x707070, pattern=4)
show(marked_layer, 0xe31a1c, 0xe31a1c, width=0)
show(macro_layer, 0xe4e4e4, 0x404040, width=2)
show(pin_layer, 0x202020, 0x202020)
show(die_layer, 0xffffff, 0x404040, pattern=1)
show(text_layer, 0xffffff, 0xffffff)
show(macro_text_layer, 0xe4e4e4, 0xe4e4e4)

picture.max_hier()
picture.save_image_with_options(image, image_width, image_height, 0, 2, 0, view.to_dtype(layout.dbu), False)
print(f"wrote {image}: {image_width} x {image_height} px, {len(unit_of)} cells, {len(pins)} pins")
for index, (_, text, _, _) in enumerate(units):
    print(f"{text:22} {counts[index]:7}")
