#!/usr/bin/env python3
"""Worst static drop inside and outside the top column, from sign-off's drop analysis.

Sign-off's drop check judges the worst pin of each net. The plan also asks for the worst
instance outside the top column, where repeaters, clock buffers and port registers stand
in the channels, the corridor and the margins. This reads sign-off's per-pin voltages
(ir/NET.voltage.csv) and the column's place from the top's floorplan log, and prints the
worst pin of each net inside and outside the column, and outside it the worst pin of a
standard cell too (slices and SRAMs left out). It fails on a missing file, an unread
line, or a net with no pin on either side.

usage: drop_report.py IR_DIR FLOORPLAN_LOG [--volts 0.7]
"""
import csv
import fnmatch
import re
import sys


MACROS = ("u_slice*", "*u_macro")


def fail(message):
    print(f"FAIL drop_report: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: drop_report.py IR_DIR FLOORPLAN_LOG [--volts 0.7]")
    ir_dir, log = sys.argv[1], sys.argv[2]
    volts = float(sys.argv[sys.argv.index("--volts") + 1]) if "--volts" in sys.argv else 0.7
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"no floorplan log: {error}")
    column = re.search(r"OUTLINE top column ([0-9.]+) um wide at x ([0-9.]+)", text)
    if not column:
        fail(f"{log} gives no top column")
    width, left = float(column.group(1)), float(column.group(2))
    right = left + width
    print(f"top column from x {left:.3f} to {right:.3f} um")
    for net, supply in (("VDD", True), ("VSS", False)):
        path = f"{ir_dir}/{net}.voltage.csv"
        worst = {"inside": None, "outside": None, "outside_cells": None}
        count = 0
        try:
            rows = csv.reader(open(path))
            header = next(rows)
        except (OSError, StopIteration) as error:
            fail(f"cannot read {path}: {error}")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unread header in {path}: {header}")
        for row in rows:
            if len(row) != 6:
                fail(f"unread line in {path}: {row}")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"unread line in {path}: {row}")
            count += 1
            drop = volts - voltage if supply else voltage
            side = "inside" if left <= x <= right else "outside"
            if worst[side] is None or drop > worst[side][0]:
                worst[side] = (drop, row[0], x, y)
            cell = not any(fnmatch.fnmatch(row[0], pattern) for pattern in MACROS)
            if side == "outside" and cell and (worst["outside_cells"] is None or drop > worst["outside_cells"][0]):
                worst["outside_cells"] = (drop, row[0], x, y)
        for side in ("inside", "outside", "outside_cells"):
            if worst[side] is None:
                fail(f"{net} has no pin {side} the column")
            drop, name, x, y = worst[side]
            print(f"FIGURE drop_{net}_{side}_column {1000 * drop:.2f} mV ({100 * drop / volts:.3f}%) "
                  f"at {name} ({x:.2f}, {y:.2f})")
        print(f"{net}: {count} pins read")


if __name__ == "__main__":
    main()
