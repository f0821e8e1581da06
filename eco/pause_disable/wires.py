"""Edits the regular wiring of the fix's nets in DEF text.

cut:    wires.py cut EDIT_DEF NETS_FILE OUT_DEF ENDS_FILE
        Removes each cut net's shapes on the pins that left it, and lists
        the open ends that this leaves.
splice: wires.py splice CUT_DEF SCRATCH_DEF NETS_FILE ENDS_FILE OUT_DEF
        Takes the wiring of the nets routed afresh from the scratch DEF,
        appends each tapped net's branch, and prunes the dead stubs from the
        open ends back to the branch or the next junction.
"""
import re
import sys

START = re.compile(r"^\s*- (\S+) ")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")
PIN_LAYERS = ("M1", "M2")
FIX_LAYERS = ("M1", "M2", "M3", "M4")


def net_entries(lines):
    """Maps each net of the NETS section to the span of its entry."""
    begin = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    i = begin + 1
    while i < end:
        match = START.match(lines[i])
        if not match:
            sys.exit("unparsed line %d in the NETS section: %s" % (i + 1, lines[i].rstrip()))
        j = i
        while not lines[j].rstrip().endswith(";"):
            j += 1
        entries[match.group(1)] = (i, j + 1)
        i = j + 1
    return entries


def split_entry(text):
    """Splits an entry into its head and its routing statements."""
    body = text.rstrip()
    if not body.endswith(";"):
        sys.exit("entry does not end with ';': %s" % body[:80])
    body = body[:-1]
    if "+ ROUTED" not in body:
        return body.rstrip(), []
    head, routing = body.split("+ ROUTED", 1)
    if re.search(r"\+ [A-Z]", routing):
        sys.exit("properties after the routing of %s" % head.split()[1])
    return head.rstrip(), [part.split() for part in re.split(r"\bNEW\b", routing)]


def parse(statements, name):
    """Turns routing statements into segments, vias and patches."""
    items = []
    for tokens in statements:
        layer = tokens[0]
        points = []
        i = 1
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y, values[2] if len(values) > 2 else None))
                i = close + 1
            elif token == "RECT":
                rect = tuple(int(value) for value in tokens[i + 2:i + 6])
                items.append({"kind": "patch", "layer": layer, "at": points[-1][:2], "rect": rect})
                i += 7
            elif token == "MASK":
                sys.exit("net %s uses MASK, which this script does not handle" % name)
            else:
                match = VIA_LAYERS.match(token)
                if not match:
                    sys.exit("net %s: unknown via %s" % (name, token))
                layers = ("M" + match.group(1), "M" + match.group(2))
                items.append({"kind": "via", "name": token, "at": points[-1][:2], "layers": layers})
                i += 1
        for first, second in zip(points, points[1:]):
            items.append({"kind": "segment", "layer": layer, "ends": [first, second]})
    return items


def emit(head, items):
    statements = []
    for item in items:
        if item["kind"] == "segment":
            text = item["layer"] + " " + " ".join(
                "( %d %d%s )" % (x, y, "" if extension is None else " " + extension)
                for x, y, extension in item["ends"])
        elif item["kind"] == "via":
            text = "%s ( %d %d ) %s" % (item["layers"][0], item["at"][0], item["at"][1], item["name"])
        else:
            text = "%s ( %d %d ) RECT ( %d %d %d %d )" % ((item["layer"],) + item["at"] + item["rect"])
        statements.append(text)
    if not statements:
        return head + " ;"
    lines = [head, "      + ROUTED " + statements[0]]
    lines.extend("      NEW " + text for text in statements[1:])
    return "\n".join(lines) + " ;"


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_segment(point, item):
    (x1, y1, _), (x2, y2, _) = item["ends"]
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2) \
        and (x1 == x2 == point[0] or y1 == y2 == point[1])


def touches(item, point, layer):
    if item["kind"] == "segment":
        return item["layer"] == layer and on_segment(point, item)
    if item["kind"] == "via":
        return item["at"] == point and layer in item["layers"]
    return False


def item_layers(item):
    return item["layers"] if item["kind"] == "via" else (item["layer"],)


def read_nets(path):
    kinds, cuts, pins = {}, {}, {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "cut":
            cuts.setdefault(fields[1], []).append(tuple(int(value) for value in fields[2:6]))
        elif fields[0] == "pin":
            pins.setdefault(fields[1], []).append(tuple(int(value) for value in fields[2:6]))
        else:
            kinds[fields[1]] = fields[0]
    return kinds, cuts, pins


def cut(edit_path, nets_path, out_path, ends_path):
    lines = open(edit_path).read().split("\n")
    entries = net_entries(lines)
    kinds, cuts, pins = read_nets(nets_path)
    ends = []
    replaced = {}
    for name, boxes in cuts.items():
        first, last = entries[name]
        head, statements = split_entry("\n".join(lines[first:last]))
        items = parse(statements, name)
        kept = []
        for item in items:
            if item["kind"] == "segment":
                (x1, y1, _), (x2, y2, _) = item["ends"]
                hit = item["layer"] in PIN_LAYERS and any(
                    min(x1, x2) <= box[2] and max(x1, x2) >= box[0] and
                    min(y1, y2) <= box[3] and max(y1, y2) >= box[1] for box in boxes)
                points = [(end[:2], item["layer"]) for end in item["ends"]]
            elif item["kind"] == "via":
                hit = any(inside(item["at"], box) for box in boxes)
                points = [(item["at"], layer) for layer in item["layers"]]
            else:
                hit = item["layer"] in PIN_LAYERS and any(inside(item["at"], box) for box in boxes)
                points = []
            if hit:
                if any(layer not in FIX_LAYERS for layer in item_layers(item)):
                    sys.exit("net %s: a shape on %s lies on a cut pin" % (name, item_layers(item)))
                ends.extend((name, point, layer) for point, layer in points)
            else:
                kept.append(item)
        if len(kept) == len(items):
            sys.exit("net %s: no shape lies on its cut pin" % name)
        replaced[name] = emit(head, kept).split("\n")
        print("cut: %s loses %d shapes" % (name, len(items) - len(kept)))
    write(lines, entries, replaced, out_path)
    with open(ends_path, "w") as out:
        for name, point, layer in ends:
            out.write("%s %d %d %s\n" % (name, point[0], point[1], layer))


def prune(name, items, starts, anchors):
    """Removes dead wiring from the open ends, up to a pin, a junction or M5."""
    work = list(starts)
    removed = 0
    while work:
        point, layer = work.pop()
        if layer in PIN_LAYERS and any(inside(point, box) for box in anchors):
            continue
        attached = [item for item in items if item["kind"] != "patch" and touches(item, point, layer)]
        if len(attached) != 1:
            continue
        item = attached[0]
        if any(layer_name not in FIX_LAYERS for layer_name in item_layers(item)):
            sys.exit("net %s: pruning reached %s at %s" % (name, item_layers(item), point))
        if item["kind"] == "via":
            items.remove(item)
            removed += 1
            work.extend((point, other) for other in item["layers"] if other != layer)
            continue
        near, far = item["ends"] if item["ends"][0][:2] == point else item["ends"][::-1]
        if near[:2] != point:
            continue
        # The nearest point where other wiring joins the segment ends the cut.
        joins = []
        for other in items:
            if other is item or other["kind"] == "patch":
                continue
            if other["kind"] == "via" and layer in other["layers"]:
                candidates = [other["at"]]
            elif other["kind"] == "segment" and other["layer"] == layer:
                candidates = [end[:2] for end in other["ends"]]
            else:
                continue
            for candidate in candidates:
                if candidate not in (point, far[:2]) and on_segment(candidate, item):
                    joins.append(candidate)
        if joins:
            stop = min(joins, key=lambda p: abs(p[0] - point[0]) + abs(p[1] - point[1]))
            item["ends"] = [(stop[0], stop[1], None), far]
            removed += 1
            continue
        items.remove(item)
        removed += 1
        work.append((far[:2], layer))
    # Patches are kept only where wiring still reaches them.
    for item in [item for item in items if item["kind"] == "patch"]:
        if not any(touches(other, item["at"], item["layer"]) for other in items if other["kind"] != "patch"):
            items.remove(item)
            removed += 1
    return removed


def write(lines, entries, replaced, out_path):
    out = []
    position = 0
    for (first, last), name in sorted((entries[name], name) for name in replaced):
        out.extend(lines[position:first])
        out.extend(replaced[name])
        position = last
    out.extend(lines[position:])
    open(out_path, "w").write("\n".join(out))


def splice(cut_path, scratch_path, nets_path, ends_path, out_path):
    lines = open(cut_path).read().split("\n")
    scratch = open(scratch_path).read().split("\n")
    entries = net_entries(lines)
    scratch_entries = net_entries(scratch)
    kinds, cuts, pins = read_nets(nets_path)
    starts = {}
    for line in open(ends_path):
        name, x, y, layer = line.split()
        starts.setdefault(name, []).append(((int(x), int(y)), layer))

    replaced = {}
    for name, kind in kinds.items():
        if name not in entries or name not in scratch_entries:
            sys.exit("net %s is missing from a DEF" % name)
        old_text = "\n".join(lines[slice(*entries[name])])
        new_text = "\n".join(scratch[slice(*scratch_entries[name])])
        if kind != "tapped":
            old_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", old_text.split("+", 1)[0]))
            new_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", new_text.split("+", 1)[0]))
            if old_pins != new_pins:
                sys.exit("net %s has other pins in the scratch DEF" % name)
            replaced[name] = new_text.split("\n")
            continue

        # A tapped net keeps its wiring and gains the branch to its tap pin,
        # which exists only in the scratch session.
        head, statements = split_entry(old_text)
        items = parse(statements, name)
        if not items:
            sys.exit("tapped net %s has no wiring to branch from" % name)
        branch = parse(split_entry(new_text)[1], name)
        if not branch:
            sys.exit("tapped net %s got no branch" % name)
        items.extend(branch)
        if name in starts:
            removed = prune(name, items, starts[name], pins[name])
            print("splice: %s pruned by %d shapes" % (name, removed))
        replaced[name] = emit(head, items).split("\n")

    write(lines, entries, replaced, out_path)
    counts = {}
    for kind in kinds.values():
        counts[kind] = counts.get(kind, 0) + 1
    print("splice: " + ", ".join("%d %s" % (counts[kind], kind) for kind in sorted(counts)))


if __name__ == "__main__":
    if sys.argv[1] == "cut":
        cut(*sys.argv[2:6])
    elif sys.argv[1] == "splice":
        splice(*sys.argv[2:7])
    else:
        sys.exit("unknown command %s" % sys.argv[1])
