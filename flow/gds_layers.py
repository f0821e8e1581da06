import os
import re
import sys
import time
from xml.etree import ElementTree

import pya

# KLayout passes old, new and report with -rd.
started = time.time()


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# LAYER NAMES
# The names that flow/gds.py gives the layers of the routed DEF, from the
# kit's technology.
tech = pya.Technology()
tech.load(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt"))
options = tech.load_layout_options
layer_map = options.lefdef_config.layer_map
names = {}
for line in layer_map.to_string().splitlines():
    name, target = line.split(" : ")
    info = pya.LayerInfo.from_string(target)
    names[(info.layer, info.datatype)] = name

# The map names only the routing layers. The cells' own layers take their
# names from the kit's layer properties, such as "well drawing" for 1/0.
properties = ElementTree.parse(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp"))
for entry in properties.getroot().iter("properties"):
    source = entry.findtext("source", "")
    label = " ".join(entry.findtext("name", "").split()[3:])
    match = re.match(r"^(\d+)/(\d+)@", source)
    if match and label:
        names.setdefault((int(match.group(1)), int(match.group(2))), label)


# FILES
def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


old_layout, old_top, old_layers = read(old)
new_layout, new_top, new_layers = read(new)
if old_top.name != new_top.name:
    fail(f"top cells differ: {old_top.name} in {old}, {new_top.name} in {new}")
if old_layout.dbu != new_layout.dbu:
    fail(f"database units differ: {old_layout.dbu} um in {old}, {new_layout.dbu} um in {new}")
read_time = time.time() - started

# XOR
store = pya.DeepShapeStore()
store.threads = 4


def region(layout, top, layers, key):
    if key not in layers:
        return pya.Region()
    return pya.Region(layout.begin_shapes(top, layers[key]), store)


# Labels are no polygons, so they are compared as layer, text and place, all
# layers in one pass.
def texts_of(layout, top, layers):
    keys = {index: key for key, index in layers.items()}
    shapes = pya.RecursiveShapeIterator(layout, top, list(keys))
    shapes.shape_flags = pya.Shapes.STexts
    texts = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((keys[shapes.layer()], text.string, text.x, text.y))
        shapes.next()
    return texts


unmatched = texts_of(old_layout, old_top, old_layers) ^ texts_of(new_layout, new_top, new_layers)
rows = []
for key in sorted(set(old_layers) | set(new_layers)):
    difference = region(old_layout, old_top, old_layers, key) ^ region(new_layout, new_top, new_layers, key)
    polygons = 0
    area = 0.0
    if difference.hier_count():
        difference = difference.merged()
        polygons = difference.count()
        area = difference.area() * old_layout.dbu ** 2
    labels = sum(1 for text in unmatched if text[0] == key)
    name = names.get(key, "%d/%d" % key)
    rows.append((key, name, polygons, area, labels, key not in names))

# REPORT
lines = [f"old {old}", f"new {new}", f"top {new_top.name}, {len(rows)} layers", ""]
lines.append(f"{'layer':<8} {'name':<10} {'result':<8} {'polygons':>9} {'area_um2':>14} {'labels':>7}")
differ = []
same = []
unnamed = []
for key, name, polygons, area, labels, no_name in rows:
    result = "differs" if polygons or labels else "same"
    (differ if polygons or labels else same).append(name)
    if no_name:
        unnamed.append(name)
    lines.append(f"{'%d/%d' % key:<8} {name:<10} {result:<8} {polygons:>9} {area:>14.4f} {labels:>7}")
lines.append("")
lines.append(f"differ ({len(differ)}): {', '.join(differ) or 'none'}")
lines.append(f"same ({len(same)}): {', '.join(same) or 'none'}")
if unnamed:
    lines.append(f"no name in the layer map ({len(unnamed)}): {', '.join(unnamed)}")
with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"read in {read_time:.1f} s, compared in {time.time() - started - read_time:.1f} s")

if unnamed:
    fail(f"{len(unnamed)} layers have no name in the layer map")
