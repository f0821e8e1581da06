"""Turns an output port of a flat netlist into an internal wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*\b%s\b" % re.escape(port), "", header, count=1)
header = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", header, count=1)
body = text[header_end:]
body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port),
                      lambda m: "wire %s%s;" % (m.group(1) or "", port), body, count=1)
if count != 1:
    sys.exit("no output declaration of %s" % port)
sys.stdout.write(header + body)
