#!/usr/bin/env python3
import re
import sys
from pathlib import Path

INSTANCE = "u_slice2"
PORT = "bist_fail"

if len(sys.argv) != 3:
    sys.exit("usage: tie_fail.py TOP_NETLIST OUT")
netlist, out = sys.argv[1:3]
text = Path(netlist).read_text()

# FIRST NET OF THE SLICE'S FAIL FLAGS
# The concatenation starts with bit 3, record way 1 of slice 2, which is bit 13 of BIST_FAIL.
start = re.search(rf"^\s*\w+\s+{INSTANCE}\s*\(", text, flags=re.M)
if not start:
    sys.exit(f"no instance {INSTANCE} in {netlist}")
end = text.index(");", start.end())
connection = re.compile(rf"\.{PORT}\(\{{\s*(\\\S+ |[\w$]+)").search(text, start.end(), end)
if not connection:
    sys.exit(f"{INSTANCE} has no concatenation on {PORT}")
net = connection[1]

# The slice's output goes to a new wire, and the top sees the flag held at 1.
text = (text[:start.start()] + " wire tied_bist_fail;\n" + text[start.start():connection.start(1)]
        + "tied_bist_fail" + text[connection.end(1):end + 2] + f"\n assign {net} = 1'b1;" + text[end + 2:])
Path(out).write_text(text)
print(f"{INSTANCE}.{PORT}[3] ({net.strip()}) tied to 1")
