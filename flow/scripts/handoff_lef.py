import argparse
import re
import sys


def fail(message):
    print(f"FAIL handoff lef: {message}")
    sys.exit(1)


# ROUTED DEF
# Only the header and the PINS section are read, so the parse stops at END PINS.
def read_def(path):
    units = None
    die = None
    pins = []
    with open(path) as stream:
        text = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("PINS "):
                text = ""
            elif line.startswith("END PINS"):
                pins = text.split(" ;")
                break
            elif text is not None:
                text += line
    if units is None or die is None or not pins:
        fail(f"no UNITS, DIEAREA or PINS in {path}")
    return units, die, [parse_pin(entry) for entry in pins if entry.strip().startswith("-")]


# A pin's ports each hold layer rectangles relative to one placement point.
def parse_pin(entry):
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            corners = [int(words[index + i]) for i in (3, 4, 7, 8)]
            shapes.append((words[index + 1], corners))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient != "N":
                fail(f"pin {pin['name']} has orientation {orient}")
            pin["ports"].append([(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in shapes])
            shapes = []
        index += 1
    if not pin["ports"]:
        fail(f"pin {pin['name']} is not placed")
    return pin


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


# OUTLINE
# The die's rectilinear outline, cut into rectangles along its distinct y values. A DEF
# gives a rectangle by two corners.
def outline_corners(die):
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return die


def is_shape(points, outline):
    xs = {x for x, _ in points}
    ys = {y for _, y in points}
    inner = [(x, y) for x, y in points if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if outline == "rect":
        return len(points) == 4 and len(xs) == 2 and len(ys) == 2
    return len(points) == 6 and len(inner) == 1


def outline_rectangles(points):
    ys = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = []
        for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
            if x1 == x2 and min(y1, y2) < middle < max(y1, y2):
                crossings.append(x1)
        crossings.sort()
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers obstructed over the outline")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--outline", required=True, choices=("L", "rect"), help="TOP_OUTLINE of the flow")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    die = outline_corners(die)
    if not is_shape(die, args.outline):
        fail(f"the DEF's outline is no {args.outline}: {die}")
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if min(xs) != 0 or min(ys) != 0:
        fail("the die does not start at the origin")
    width, height = max(xs), max(ys)
    rectangles = outline_rectangles(die)

    # PINS
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", f"  DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {args.macro}",
             "  CLASS BLOCK ;",
             f"  FOREIGN {args.macro} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {um(width, units)} BY {um(height, units)} ;"]
    supplies = 0
    for pin in sorted(pins, key=lambda pin: (pin["use"] != "SIGNAL", pin["name"])):
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            layers = {layer for port in pin["ports"] for layer, _ in port}
            if layers != {args.supply_layer}:
                fail(f"supply pin {pin['name']} is on {sorted(layers)}, not {args.supply_layer}")
        lines += [f"  PIN {pin['name']}",
                  f"    DIRECTION {pin['direction']} ;",
                  f"    USE {pin['use']} ;"]
        for port in pin["ports"]:
            lines.append("    PORT")
            for layer in sorted({layer for layer, _ in port}):
                lines.append(f"      LAYER {layer} ;")
                for shape_layer, box in port:
                    if shape_layer == layer:
                        lines.append("        RECT " + " ".join(um(value, units) for value in box) + " ;")
            lines.append("    END")
        lines.append(f"  END {pin['name']}")
    if supplies != 2:
        fail(f"{supplies} supply pins in the DEF, not 2")

    # OBSTRUCTIONS
    lines.append("  OBS")
    for layer in args.obstruct:
        lines.append(f"    LAYER {layer} ;")
        for box in rectangles:
            lines.append("      RECT " + " ".join(um(value, units) for value in box) + " ;")
    lines += ["  END", f"END {args.macro}", "", "END LIBRARY", ""]

    with open(args.lef_file, "w") as stream:
        stream.write("\n".join(lines))
    outline = " ".join(f"({um(x, units)}, {um(y, units)})" for x, y in die)
    print(f"HANDOFF lef {args.macro}: {len(pins)} pins, {len(rectangles)} obstruction rectangles a layer "
          f"on {len(args.obstruct)} layers, outline {outline}")


main()
