#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CHAIN = 5
POSITION = 200

if len(sys.argv) != 4:
    sys.exit("usage: swap_flops.py NETLIST CHAIN_LIST OUT")
netlist, chain_list, out = sys.argv[1:4]
text = Path(netlist).read_text()

# FLOPS AT POSITION, POSITION + 1 AND THE ONE AFTER
flops = []
chain = None
for line in Path(chain_list).read_text().splitlines():
    if line.startswith("chain "):
        chain = int(line.split()[1])
    elif chain == CHAIN:
        flops.append(line.strip().replace("\\", ""))
first, second, third = flops[POSITION:POSITION + 3]

# SCAN INPUT NETS
# Rotating the three scan inputs puts the second flop before the first, so the chain
# runs ... -> second -> first -> third -> ... while its list still names them in order.
spans = {}
for name in (first, second, third):
    start = text.index(f"\\{name} ")
    end = text.index(");", start)
    match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    spans[name] = (start + match.start(1), start + match.end(1), match[1])
new_nets = {second: spans[first][2], first: spans[third][2], third: spans[second][2]}
for name in sorted(spans, key=lambda n: spans[n][0], reverse=True):
    begin, finish, _ = spans[name]
    text = text[:begin] + new_nets[name] + text[finish:]
Path(out).write_text(text)
print(f"chain {CHAIN}: {second} now shifts before {first}")
