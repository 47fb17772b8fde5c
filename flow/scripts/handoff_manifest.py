import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CONTENTS = [
    (r"tpf_top\.gds", "GDS of tpf_top with the four slices merged"),
    (r"tpf_top\.lef", "abstract of tpf_top: edge pins, VDD and VSS on the M9 straps, obstructions over the die's outline"),
    (r"tpf_slice\.lef", "abstract of the slice partition"),
    (r"tpf_top_(slow|typical|fast)\.lib", "timing model of tpf_top at the {0} corner, with sign-off's parasitics"),
    (r"tpf_slice_(slow|typical|fast)\.lib", "timing model of tpf_slice at the {0} corner"),
    (r"(tpf_top|tpf_slice)\.v", "routed netlist of {0} with scan stitched"),
    (r"(tpf_top|tpf_slice)_(SS|FF)\.spef", "parasitics of {0} at {1}"),
    (r"tpf_top_(func|bist|shift|capture)\.sdc", "constraints of tpf_top in mode {0}"),
]
SOURCES = [
    (r"(tpf_top|tpf_slice)\.v", "{signoff}/{0}{suffix}/layout/final.v"),
    (r"(tpf_top|tpf_slice)_(SS|FF)\.spef", "{signoff}/{0}{suffix}/parasitics/{1}.spef"),
    (r"tpf_top_(slow|typical|fast)\.lib", "flow/tpf_top/results/asap7/tpf_top/base/6_final.odb"),
    (r"tpf_top_(func|bist|shift|capture)\.sdc", "flow/tpf_top/results/asap7/tpf_top/base/6_final.odb"),
]


def fail(message):
    print(f"FAIL handoff manifest: {message}")
    sys.exit(1)


def describe(name, table, **fields):
    for pattern, text in table:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*match.groups(), **fields)
    return None


# A path as the project names it, from the root of the checkout that holds the build folder.
def project_path(path, build):
    root = os.path.abspath(build)
    while os.path.basename(root) != "build" and os.path.dirname(root) != root:
        root = os.path.dirname(root)
    return os.path.relpath(os.path.abspath(path), os.path.dirname(root))


def digest(path, algorithm=hashlib.sha256):
    checksum = algorithm()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            checksum.update(block)
    return checksum.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def fail_slice(message):
    print(f"FAIL handoff slice: {message}")
    sys.exit(1)


# What sign-off made of a source, known by its path from the checkout's root.
def sign_off_state(source, key, read):
    if key in read:
        return "as sign-off read it" if digest(source) == read[key] else "changed since sign-off read it"
    if key.startswith("build/signoff/"):
        return "written by sign-off"
    return "not read by sign-off"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--from", dest="root", required=True, help="build folder of the layouts")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of its sign-off")
    parser.add_argument("--outline", required=True, help="the top's routed DEF")
    parser.add_argument("--source", action="append", default=[], help="FILE=the file it was copied or written from")
    parser.add_argument("--out", help="the manifest, MANIFEST.rst in --dir unless given")
    parser.add_argument("--strict", action="store_true", help="fail unless every level passed sign-off "
                        "and every source is as sign-off read it")
    parser.add_argument("--speed", default="850 MHz", help="the grade's clk_core frequency")
    parser.add_argument("--signoff", help="folder of the sign-off runs, signoff in --from unless given")
    parser.add_argument("--suffix", default="", help="suffix of the grade's sign-off runs (_1ghz)")
    parser.add_argument("--slice-view", action="append", default=[],
                        help="NAME=a view of the slice that the top's flow or sign-off read")
    args = parser.parse_args()

    # SIGN-OFF RUNS
    # Each report lists the files it read with their digests. A source of the hand-off
    # that sign-off read must still be that file.
    runs = []
    read = {}
    for entry in args.report:
        level, path = entry.split("=", 1)
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"unreadable sign-off report {path}: {error}")
        shown = project_path(path, args.root)
        runs.append([level, report["verdict"], "yes" if report["release"] else "no", report["version"], f"``{shown}``"])
        read.update(report["inputs"])

    sources = dict(entry.split("=", 1) for entry in args.source)
    for name in os.listdir(args.dir):
        origin = describe(name, SOURCES, signoff=args.signoff or os.path.join(args.root, "signoff"), suffix=args.suffix)
        if origin and name not in sources:
            sources[name] = origin if os.path.isabs(origin) else os.path.join(args.root, origin)

    # FILES
    rows = []
    changed = []
    kinds = [pattern for pattern, _ in CONTENTS]
    order = lambda name: ([index for index, pattern in enumerate(kinds) if re.fullmatch(pattern, name)] + [0])[0]
    for name in sorted(os.listdir(args.dir), key=lambda name: (order(name), name)):
        contents = describe(name, CONTENTS)
        if contents is None:
            continue
        source = sources.get(name, "")
        key = project_path(source, args.root) if source else ""
        state = sign_off_state(source, key, read) if key else ""
        if state.startswith("changed"):
            changed.append(name)
        rows.append([f"``{name}``", contents, f"``{key}`` ({state})" if key else ""])

    # SLICE VIEWS
    slice_rows = []
    slice_changed = []
    for entry in args.slice_view:
        name, path = entry.split("=", 1)
        if not os.path.isfile(path):
            fail(f"no slice view {name} at {path}")
        key = project_path(path, args.root)
        state = sign_off_state(path, key, read)
        if state.startswith("changed"):
            slice_changed.append(name)
        slice_rows.append([f"``{name}``", f"``{key}``", digest(path, hashlib.sha1), state])

    # COMMIT
    commit = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain")
    tree = f"tree dirty: {len(dirty.splitlines())} files changed or new" if dirty else "tree clean"

    # OUTLINE
    with open(args.outline) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                corners = [(int(x) / 1000, int(y) / 1000) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            fail(f"no DIEAREA in {args.outline}")
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    width = max(x for x, _ in corners)
    height = max(y for _, y in corners)

    lines = ["Okra-TPF hand-off", "=================", "",
             "These are the views of ``tpf_top``, the temporal-correlation prefetch engine, and of its",
             f"partition ``tpf_slice`` (instances ``u_slice0`` to ``u_slice3``), in ASAP7 at {args.speed}.",
             f"They come from commit ``{commit}`` ({tree}). The logs of the steps that wrote",
             "them are in ``work/``.", "",
             "Sign-off", "--------", ""]
    lines += table(["level", "verdict", "release", "version", "report"], runs)
    if changed:
        lines += [f"The layout has changed since sign-off read it: {', '.join(changed)}.", ""]
    lines += ["Files", "-----", ""]
    lines += table(["file", "contents", "from"], rows)
    if slice_rows:
        lines += ["Slice views", "-----------", "",
                  "The top was built and signed off with these views of ``tpf_slice``, read at the paths",
                  "given. Each SHA-1 is of the whole file.", ""]
        lines += table(["view", "path", "SHA-1", "sign-off"], slice_rows)
        if slice_changed:
            lines += [f"These slice views have changed since sign-off read them: {', '.join(slice_changed)}.", ""]
    rectangle = len(corners) == 4
    lines += ["Outline", "-------", ""]
    if rectangle:
        lines += ["The die is a rectangle. Its corners are, in um:", ""]
    else:
        lines += ["The die is an L, the bounding box with its northeast quarter cut away. Its corners are, in um:", ""]
    lines += table(["x", "y"], [[f"{x:.3f}", f"{y:.3f}"] for x, y in corners])
    if rectangle:
        lines += [f"The LEF gives the rectangle ({width:.3f} x {height:.3f} um) as its size, and its",
                  "obstructions cover it on every routing layer.", ""]
    else:
        lines += [f"The kit's technology LEF has no overlap layer, so the LEF gives the bounding box",
                  f"({width:.3f} x {height:.3f} um) as its size. Its obstructions cover the L alone on every",
                  "routing layer, so the notch stays free for routing.", ""]
    lines += [
              "Notes", "-----", "",
              "- The kit has no layout for its SRAMs, so their 18 instances (two ``fakeram7_2048x39`` at the",
              "  top, two ``fakeram7_256x34`` and two ``fakeram_256x64`` in each slice) are empty cells in the",
              "  GDS, named as in the LEF.",
              "- The merge adds the kit's and the slice's copies of a standard cell together, so most",
              "  standard cells in the GDS hold each shape twice, one copy over the other.",
              "- Each port delay in the SDC refers to the clock pin of the register nearest the mean clock",
              "  arrival (``-reference_pin``), as sign-off timed them, so the SDC goes with ``tpf_top.v``.",
              "- The timing models of the top come from the func mode. They leave out path exceptions given",
              "  with ``-through`` or ``-to`` and can be tighter than the layout there.",
              ""]
    same = [level for level in ("tpf_top", "tpf_slice")
            if all(os.path.exists(os.path.join(args.dir, f"{level}_{spef}.spef")) for spef in ("SS", "FF"))
            and digest(os.path.join(args.dir, f"{level}_SS.spef")) == digest(os.path.join(args.dir, f"{level}_FF.spef"))]
    if same:
        lines[-1:-1] = ["- The kit gives one set of wire values, so the SS and FF parasitics of "
                        + " and ".join(f"``{level}``" for level in same) + " are the same file."]

    with open(args.out or os.path.join(args.dir, "MANIFEST.rst"), "w") as stream:
        stream.write("\n".join(lines))
    print(f"HANDOFF manifest: {len(rows)} files, {len(slice_rows)} slice views, commit {commit[:12]} ({tree}), sign-off "
          + ", ".join(f"{run[0]} {run[1]}" for run in runs)
          + (f", changed since sign-off: {' '.join(changed + slice_changed)}" if changed or slice_changed else ""))
    if args.strict:
        for run in runs:
            if run[1] != "PASS":
                fail(f"{run[0]} has sign-off verdict {run[1]}")
        if changed:
            fail(f"changed since sign-off read them: {', '.join(changed)}")
        if slice_changed:
            fail(f"slice views changed since sign-off read them: {', '.join(slice_changed)}")
        print("PASS handoff manifest")


def read_slice_views(manifest):
    try:
        lines = open(manifest).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail_slice(f"cannot read {manifest} ({error})")
    if "Slice views" not in lines:
        fail_slice(f"{manifest} lists no slice views")

    section = lines[lines.index("Slice views") + 2:]
    start = section.index(".. list-table::") + 1 if ".. list-table::" in section else len(section)
    rows = []
    for line in section[start:]:
        if line and not line.startswith(" "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
    if len(rows) < 2 or rows[0][:3] != ["view", "path", "SHA-1"]:
        fail_slice(f"the slice views of {manifest} are not a table of view, path and SHA-1")

    views = {}
    for row in rows[1:]:
        name, path, checksum = (cell.strip("`") for cell in (row + ["", "", ""])[:3])
        if not re.fullmatch(r"[0-9a-f]{40}", checksum):
            fail_slice(f"{manifest} gives slice view {name} no SHA-1 ('{checksum}')")
        if name in views:
            fail_slice(f"{manifest} lists slice view {name} twice")
        views[name] = (path, checksum)
    return views


# The manifest's paths are from the checkout's root, where make runs.
def check_slice(words):
    parser = argparse.ArgumentParser(prog="handoff_manifest.py check-slice")
    parser.add_argument("manifest")
    parser.add_argument("--against", action="append", required=True, help="NAME=the same view of the reference grade")
    parser.add_argument("--grade", default="850 MHz", help="the reference grade")
    args = parser.parse_args(words)

    views = read_slice_views(args.manifest)
    references = dict(entry.split("=", 1) for entry in args.against)
    problems = []
    for name, reference in references.items():
        if name not in views:
            problems.append(f"{name} is not among the slice views of {args.manifest}")
            continue
        path, recorded = views[name]
        if not os.path.isfile(reference):
            problems.append(f"{name} of the {args.grade} grade is missing ({reference})")
            continue
        expected = digest(reference, hashlib.sha1)
        print(f"  {name}: {recorded} from {path}, {expected} from {reference}")
        if recorded != expected:
            problems.append(f"{name} differs from the {args.grade} grade's")
        elif not os.path.isfile(path) or digest(path, hashlib.sha1) != recorded:
            problems.append(f"{name} at {path} is no longer the file the manifest records")
    problems += [f"{name} has no view of the {args.grade} grade to compare with"
                 for name in views if name not in references]

    for problem in problems:
        print(f"FAIL handoff slice: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS handoff slice: {len(views)} slice views as the {args.grade} grade's")


if sys.argv[1:2] == ["check-slice"]:
    check_slice(sys.argv[2:])
else:
    main()
