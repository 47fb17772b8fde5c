#!/usr/bin/env python3
"""Engine standard-cell power of one grade against release 1.2's, from sign-off reports.

usage: power_target.py --grade GRADE --slice REPORT --top REPORT --baseline CSV [--min-drop PCT]

A level's standard-cell power is sign-off's power_mw less its macro_power_mw; at the top
the slices are macros, so the engine's figure is the top's plus four times the slice's.
The baseline CSV holds release 1.2's windowed figures (grade, level, power_mw,
macro_power_mw, from_ns, to_ns). Sign-off must have averaged over a window of the same
length (its workload_ns); the window's start moves with the bench's set-up writes.
"""
import argparse
import csv
import json
import sys
from pathlib import Path

SLICES = 4
FIGURES = ("power_mw", "macro_power_mw", "workload_ns")


def fail(message):
    print(f"FAIL power target: {message}")
    sys.exit(1)


def read_report(path):
    if not Path(path).is_file():
        fail(f"no report {path}")
    report = json.loads(Path(path).read_text())
    figures = {}
    for name in FIGURES:
        entry = report.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        figures[name] = float(value)
    figures["verdict"] = report.get("verdict")
    return figures


def read_baseline(path, grade):
    if not Path(path).is_file():
        fail(f"no baseline {path}")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row.get("grade") == grade:
                try:
                    rows[row["level"]] = {key: float(row[key]) for key in
                                          ("power_mw", "macro_power_mw", "from_ns", "to_ns")}
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}: unreadable row {row}")
    for level in ("slice", "top"):
        if level not in rows:
            fail(f"{path} has no row for grade {grade} level {level}")
    return rows


def cells(figures):
    return figures["power_mw"] - figures["macro_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--min-drop", type=float, default=20.0)
    args = parser.parse_args()

    slice_run = read_report(args.slice)
    top_run = read_report(args.top)
    baseline = read_baseline(args.baseline, args.grade)

    # A window as long as the baseline's
    for level, run in (("slice", slice_run), ("top", top_run)):
        length = run["workload_ns"]
        expected = baseline[level]["to_ns"] - baseline[level]["from_ns"]
        if abs(length - expected) > 1.0:
            fail(f"{level} workload window of {length:.0f} ns is not the baseline's {expected:.0f} ns")

    engine = cells(top_run) + SLICES * cells(slice_run)
    engine_before = cells(baseline["top"]) + SLICES * cells(baseline["slice"])
    drop = 100.0 * (engine_before - engine) / engine_before

    for level, run in (("slice", slice_run), ("top", top_run)):
        print(f"FIGURE power_{level}_mw {run['power_mw']:.2f} (cells {cells(run):.2f}, "
              f"release 1.2 {baseline[level]['power_mw']:.2f}, cells {cells(baseline[level]):.2f})")
    print(f"FIGURE engine_cell_power_mw {engine:.2f} (release 1.2 {engine_before:.2f}, "
          f"{drop:.1f}% lower)")
    if drop < args.min_drop:
        fail(f"engine standard-cell power {engine:.2f} mW is {drop:.1f}% below release 1.2's "
             f"{engine_before:.2f} mW, short of {args.min_drop:.0f}%")
    print(f"PASS power target: engine standard-cell power {drop:.1f}% below release 1.2's")


if __name__ == "__main__":
    main()
