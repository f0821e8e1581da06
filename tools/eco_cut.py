"""Cuts registers out of two flat netlists: each becomes a top input in both.

The registers that only the new netlist has are always cut, so that the rest
pair one to one. Registers named in an optional list (found changed in an
earlier round) are cut in both, so that a later round sees past them."""
import re
import sys

new_path, old_path, new_out, old_out, list_out = sys.argv[1:6]
known = set()
if len(sys.argv) > 6:
    known = set(line.split()[0] for line in open(sys.argv[6]) if line.strip())
cell = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")


def blocks(text):
    """Yields (name, master, lines) for each cell, and (None, None, lines) otherwise."""
    lines = text.split("\n")
    i = 0
    while i < len(lines):
        match = cell.match(lines[i])
        if not match:
            yield None, None, [lines[i]]
            i += 1
            continue
        j = i
        while lines[j].strip() != ");":
            j += 1
        yield match.group(2).strip().lstrip("\\"), match.group(1), lines[i:j + 1]
        i = j + 1


def cut(text, names):
    """Removes the named flops; returns the text and their QN nets by name."""
    kept = []
    nets = {}
    for name, master, lines in blocks(text):
        if name in names:
            if not master.startswith("DFF"):
                sys.exit("%s is a %s, not a flop" % (name, master))
            pins = dict(re.findall(r"\.(\w+)\((.*?)\)", " ".join(lines)))
            nets[name] = pins["QN"].strip()
            continue
        kept.extend(lines)
    return "\n".join(kept), nets


def add_inputs(text, ports, drives):
    header_end = text.index(");")
    text = text[:header_end] + ", " + ", ".join(ports) + text[header_end:]
    body_start = text.index(";", header_end) + 1
    text = text[:body_start] + "".join("\n  input %s;" % port for port in ports) + text[body_start:]
    end = text.rindex("endmodule")
    return text[:end] + "".join("  assign %s = %s;\n" % (net, port) for port, net in drives) + text[end:]


new_text = open(new_path).read()
old_text = open(old_path).read()
new_names = set(name for name, master, _ in blocks(new_text) if name and master.startswith("DFF"))
old_names = set(name for name, master, _ in blocks(old_text) if name and master.startswith("DFF"))
added = sorted(new_names - old_names)
missing = sorted(known - (new_names & old_names))
if missing:
    sys.exit("not a flop of both netlists: %s" % ", ".join(missing))
names = added + sorted(known)
if not names:
    # A change that only alters next states cuts nothing in its first round.
    open(new_out, "w").write(new_text)
    open(old_out, "w").write(old_text)
    open(list_out, "w").close()
    sys.exit(0)

ports = {name: "eco_cut_%d" % index for index, name in enumerate(names)}
new_cut, new_nets = cut(new_text, set(names))
old_cut, old_nets = cut(old_text, known)
port_list = [ports[name] for name in names]
open(new_out, "w").write(add_inputs(new_cut, port_list, [(ports[name], new_nets[name]) for name in names]))
open(old_out, "w").write(add_inputs(old_cut, port_list, [(ports[name], old_nets[name]) for name in sorted(known)]))
with open(list_out, "w") as out:
    for name in added:
        out.write("%s added\n" % name)
