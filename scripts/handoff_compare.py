#!/usr/bin/env python3
"""Compares a release's hand-off views with an earlier release's.

usage: handoff_compare.py lef NEW OLD
       handoff_compare.py lef-sha1 NEW RECORD
       handoff_compare.py liberty NEW OLD [--tolerance PS]

lef fails unless both files hold the same lines, and lef-sha1 unless the file's SHA-1 is
the one in RECORD (a line "SHA-1  name" under comment lines). liberty lists every timing arc whose
table moved by more than the tolerance (0.5 ps by default), and every arc that only one
file has; it fails only on a file that it cannot read.
"""
import hashlib
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def fail(message):
    print(f"FAIL handoff release: {message}")
    sys.exit(1)


def compare_lef(new, old):
    new_lines = Path(new).read_text().splitlines()
    old_lines = Path(old).read_text().splitlines()
    for number, (new_line, old_line) in enumerate(zip(new_lines, old_lines), 1):
        if new_line != old_line:
            fail(f"LEF differs from the earlier release's at line {number}: "
                 f"'{new_line.strip()}' against '{old_line.strip()}'")
    if len(new_lines) != len(old_lines):
        fail(f"LEF has {len(new_lines)} lines, the earlier release's {len(old_lines)}")
    print(f"PASS handoff release: {new} equals {old} ({len(new_lines)} lines)")


def compare_lef_sha1(new, record):
    entries = [line.split() for line in Path(record).read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    if len(entries) != 1 or len(entries[0]) != 2 or not re.fullmatch(r"[0-9a-f]{40}", entries[0][0]):
        fail(f"{record}: expected one line 'SHA-1  name'")
    expected, name = entries[0]
    actual = hashlib.sha1(Path(new).read_bytes()).hexdigest()
    if actual != expected:
        fail(f"LEF differs from the recorded SHA-1 of {name}: {new} has {actual}, {record} {expected}")
    print(f"PASS handoff release: {new} has the SHA-1 of {name} in {record} ({actual})")


# Arcs by pin, related pin, timing type and sense, with a number for repeats
def read_arcs(path):
    text = Path(path).read_text().replace("\\\n", " ")
    arcs = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        elif re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing, timing_depth = {"related_pin": "", "timing_type": "combinational",
                                    "timing_sense": "", "tables": {}}, depth
        elif timing is not None:
            match = re.match(r'(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;', stripped)
            if match:
                timing[match.group(1)] = match.group(2)
            match = re.match(r"(\w+)\s*\(\s*[\w.]*\s*\)\s*\{", stripped)
            if match and match.group(1) in TABLES:
                table, table_depth = match.group(1), depth
            match = re.match(r"values\s*\((.*)\)\s*;", stripped)
            if match and table is not None:
                numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(1))
                timing["tables"][table] = [float(number) for number in numbers]
        depth += line.count("{") - line.count("}")
        if table is not None and depth <= table_depth:
            table = None
        if timing is not None and depth <= timing_depth:
            key = (pin, timing["related_pin"], timing["timing_type"], timing["timing_sense"])
            count = sum(1 for known in arcs if known[:4] == key)
            arcs[key + (count,)] = timing["tables"]
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        fail(f"{path}: braces do not balance")
    if not arcs:
        fail(f"{path}: no timing arc read")
    return arcs


def compare_liberty(new, old, tolerance):
    new_arcs = read_arcs(new)
    old_arcs = read_arcs(old)
    moved = 0
    for key in sorted(set(new_arcs) | set(old_arcs), key=str):
        name = f"{key[0]} from {key[1] or '-'} {key[2]}{' ' + key[3] if key[3] else ''}"
        if key not in old_arcs:
            print(f"MOVED {name}: only in {new}")
            moved += 1
            continue
        if key not in new_arcs:
            print(f"MOVED {name}: only in {old}")
            moved += 1
            continue
        for table in sorted(set(new_arcs[key]) | set(old_arcs[key])):
            new_values = new_arcs[key].get(table)
            old_values = old_arcs[key].get(table)
            if new_values is None or old_values is None or len(new_values) != len(old_values):
                print(f"MOVED {name} {table}: the tables differ in shape")
                moved += 1
                continue
            shift = max(abs(a - b) for a, b in zip(new_values, old_values))
            if shift > tolerance:
                print(f"MOVED {name} {table}: by up to {shift:.2f} ps")
                moved += 1
    print(f"FIGURE handoff_arcs_moved {moved} of {len(new_arcs)} arcs by more than {tolerance} ps")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("lef", "lef-sha1", "liberty"):
        fail("usage: handoff_compare.py lef|lef-sha1|liberty NEW OLD [--tolerance PS]")
    kind, new, old = sys.argv[1:4]
    for path in (new, old):
        if not Path(path).is_file():
            fail(f"no file {path}")
    if kind == "lef":
        compare_lef(new, old)
    elif kind == "lef-sha1":
        compare_lef_sha1(new, old)
    else:
        tolerance = 0.5
        if "--tolerance" in sys.argv:
            tolerance = float(sys.argv[sys.argv.index("--tolerance") + 1])
        compare_liberty(new, old, tolerance)


if __name__ == "__main__":
    main()
