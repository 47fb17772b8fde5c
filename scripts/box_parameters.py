#!/usr/bin/env python3
# The layout tools read no parameters on an instance. A hardened block is built once with
# its own values, so each override that synthesis writes on one must equal them.
# Usage: box_parameters.py NETLIST NAME=VALUE...
import re
import sys

netlist = sys.argv[1]
expected = {}
for assignment in sys.argv[2:]:
    name, value = assignment.split("=", 1)
    expected[name] = int(value)

text = open(netlist).read()
instance = re.compile(r"^(\s*)(\\?\S+)\s+#\((.*?)\)\s+(\\?\S+\s*\()", re.M | re.S)
override = re.compile(r"\.(\w+)\s*\(\s*(?:\d*'s?([bdhoBDHO])([0-9a-fA-F_]+)|(\d+))\s*\)")
bases = {"b": 2, "o": 8, "d": 10, "h": 16}
errors = []
count = 0


def strip(match):
    global count
    count += 1
    for name, base, digits, plain in override.findall(match.group(3)):
        value = int(plain) if plain else int(digits.replace("_", ""), bases[base.lower()])
        if name not in expected:
            errors.append(f"{match.group(2)} {match.group(4).rstrip('( ')}: {name} has no expected value")
        elif value != expected[name]:
            errors.append(f"{match.group(2)} {match.group(4).rstrip('( ')}: {name} is {value}, built with {expected[name]}")
    return f"{match.group(1)}{match.group(2)} {match.group(4)}"


text = instance.sub(strip, text)
if errors:
    print("\n".join(errors))
    sys.exit(1)
open(netlist, "w").write(text)
print(f"{netlist}: parameters dropped from {count} instances")
