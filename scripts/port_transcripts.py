#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from io import BytesIO
from pathlib import Path

# AHB-Lite ports are recorded at hclk edges, every other port at clk_core edges. The test
# ports are static or shift on both clocks, so both transcripts hold them.
AHB_PORTS = ("hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
             "hrdata", "hreadyout", "hresp")
TEST_PORTS = ("test_mode", "scan_en", "scan_in", "scan_out")
DOMAINS = (("clk_core", "clk_core"), ("hclk", "hclk"))

# Every port is sampled with $sampled at the rising edge of its clock, which gives its value
# in the preponed region: what the edge's flops take, before any process of that time step
# has run. A bench input driven at the edge and an output that the edge updates can then
# never race the recorder, whatever order the simulator runs processes in.
RECORDER = """`timescale 1ns/1ps
module @RECORDER@ (
@PORTS@
);
@DOMAINS@
endmodule

bind @MODULE@ @RECORDER@ u_@RECORDER@ (.*);
"""

DOMAIN = """
  integer @CLOCK@_file;
  longint @CLOCK@_edges = 0;

  initial begin
    @CLOCK@_file = $fopen(@FILE@, "w");
    $fwrite(@CLOCK@_file, "PORTS @NAMES@\\n");
  end

  always @(posedge @CLOCK@) begin
    $fwrite(@CLOCK@_file, "%0d %0t @FORMATS@\\n", @CLOCK@_edges, $realtime,
            @SAMPLES@);
    @CLOCK@_edges = @CLOCK@_edges + 1;
  end

  final begin
    $fwrite(@CLOCK@_file, "END %0d %0t\\n", @CLOCK@_edges, $realtime);
    $fclose(@CLOCK@_file);
  end
"""

# The slice recorder is bound into every instance, which names its own file after itself.
SLICE = "tpf_slice"
SLICE_RECORDER = "tpf_slice_transcript"
SLICE_SUFFIX = f".u_{SLICE_RECORDER}.clk_core.txt"


def fail(message):
    print(f"FAIL port_transcripts: {message}")
    sys.exit(1)


# TREES
def extract_reference(repo, revision, folder):
    commit = subprocess.run(["git", "-C", repo, "rev-parse", "--verify", "--quiet", f"{revision}^{{commit}}"],
                            capture_output=True, text=True)
    if commit.returncode != 0:
        fail(f"{revision} is not a commit of {repo}")
    archive = subprocess.run(["git", "-C", repo, "archive", "--format=tar", commit.stdout.strip(), "rtl", "designs"],
                             capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive of {revision} failed: {archive.stderr.decode(errors='replace').strip()}")
    with tarfile.open(fileobj=BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")
    return commit.stdout.strip()


def copy_new(checkout, folder, patch):
    shutil.copytree(Path(checkout) / "rtl", folder / "rtl")
    if Path(checkout, "designs").is_dir():
        shutil.copytree(Path(checkout) / "designs", folder / "designs")
    if patch:
        if not Path(patch).is_file():
            fail(f"no patch {patch}")
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "-F0", "--forward", "--no-backup-if-mismatch", "-d", str(folder)],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply to the RTL: {result.stdout.strip()}")


def tree_files(folder, design_name, fallback):
    """RTL files of a tree, from its own design description if it has one."""
    description = folder / "designs" / design_name
    names = json.loads(description.read_text())["files"] if description.is_file() else fallback
    files = [folder / name for name in names]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"{folder.name} RTL lacks {', '.join(missing[:3])}")
    return files


def module_ports(files, module, work):
    """Ports of a module as [(name, direction, width)], read by the open synthesis tool."""
    source = next((path for path in files if re.search(rf"^\s*module\s+{module}\b", path.read_text(), flags=re.M)),
                  None)
    if source is None:
        fail(f"no file defines module {module}")
    output = work / f"{module}_ports.json"
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -lib -sv {source}; write_json {output}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        fail(f"the ports of {module} in {source} could not be read: {result.stderr.strip()[:300]}")
    found = json.loads(output.read_text())["modules"].get(module)
    if not found or not found.get("ports"):
        fail(f"{source} gives {module} no ports")
    return [(name, port["direction"], len(port["bits"])) for name, port in found["ports"].items()]


def same_ports(module, ports, added):
    """The ports of both trees must agree, but for the ports named as added in the new RTL."""
    reference_names = {name for name, _, _ in ports["reference"]}
    new_names = {name for name, _, _ in ports["new"]}
    stale = sorted(name for name in added if name in reference_names or name not in new_names)
    if stale:
        fail(f"{', '.join(stale)} named as added to {module}, but not a port of the new RTL alone")
    kept = [port for port in ports["new"] if port[0] not in added]
    if ports["reference"] == kept:
        return
    gone = sorted(set(ports["reference"]) - set(kept))
    new_only = sorted(set(kept) - set(ports["reference"]))
    fail(f"the ports of {module} changed: reference only {gone}, new only {new_only}")


# RECORDERS
def recorder(module, name, ports, domains):
    """A recorder bound into module, with domains as [(clock, file name expression, members)]."""
    declarations = ",\n".join(f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{port}" for port, _, width in ports)
    text = ""
    for clock, file_name, members in domains:
        text += (DOMAIN.replace("@CLOCK@", clock).replace("@FILE@", file_name)
                 .replace("@NAMES@", " ".join(f"{port}:{width}" for port, width in members))
                 .replace("@FORMATS@", " ".join("%b" for _ in members))
                 .replace("@SAMPLES@", ", ".join(f"$sampled({port})" for port, _ in members)))
    return (RECORDER.replace("@PORTS@", declarations).replace("@DOMAINS@", text)
            .replace("@MODULE@", module).replace("@RECORDER@", name))


def write_recorders(folder, top, ports, slice_ports):
    names = [name for name, _, _ in ports]
    missing = [name for name in AHB_PORTS + TEST_PORTS + ("clk_core",) if name not in names]
    if missing:
        fail(f"{top} has no port {', '.join(missing)}")
    if "clk_core" not in [name for name, _, _ in slice_ports]:
        fail(f"{SLICE} has no port clk_core")
    top_path = folder / "tpf_port_transcript.sv"
    top_path.write_text(recorder(top, "tpf_port_transcript", ports,
                                 [(clock, f'"{clock}.txt"', domain_ports(ports, clock)) for clock, _ in DOMAINS]))
    slice_path = folder / f"{SLICE_RECORDER}.sv"
    slice_path.write_text(recorder(SLICE, SLICE_RECORDER, slice_ports,
                                   [("clk_core", '$sformatf("%m.clk_core.txt")',
                                     [(name, width) for name, _, width in slice_ports])]))
    return [top_path, slice_path]


def domain_ports(ports, clock):
    if clock == "hclk":
        return [(name, width) for name, _, width in ports if name in AHB_PORTS + TEST_PORTS]
    return [(name, width) for name, _, width in ports if name not in AHB_PORTS]


# RUNS
def run_name(words, plusarg):
    name = next((word.split("=", 1)[1] for word in words if word.startswith(f"+{plusarg}=")), None)
    if not name:
        fail(f"run '{' '.join(words)}' names no +{plusarg}=")
    return name


def simulate(command, folder, timeout):
    log = folder / "sim.log"
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return {"problem": f"simulator did not start: {error}", "seconds": 0.0}
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return {"problem": f"ran past {timeout} s", "seconds": time.monotonic() - start}
    seconds = time.monotonic() - start
    output = log.read_text(errors="replace")
    summary = re.search(r"^(\d+) errors, (\d+) core cycles", output, flags=re.M)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if summary is None:
        problem = f"the bench did not finish (simulator exit {status})"
    elif status != 0:
        problem = f"simulator exit {status}"
    elif "BENCH FAIL" in lines:
        problem = f"the bench failed with {summary[1]} errors"
    elif lines[-1] != "BENCH PASS":
        problem = f"the bench did not end with BENCH PASS but with '{lines[-1][:80]}'"
    else:
        problem = ""
    return {"problem": problem, "seconds": seconds, "cycles": int(summary[2]) if summary else None}


# TRANSCRIPTS
def run_transcripts(folder, top):
    """{level: path} of a run's transcripts, the top's and one a slice instance, and a problem."""
    levels = {f"{top}/{clock}": folder / f"{clock}.txt" for clock, _ in DOMAINS}
    problem = ""
    for path in sorted(folder.glob(f"*{SLICE_SUFFIX}")):
        instance = path.name[:-len(SLICE_SUFFIX)].rsplit(".", 1)[-1]
        level = f"{instance}/clk_core"
        if level in levels:
            problem = f"two {SLICE} instances are named {instance}"
        levels[level] = path
    if not any(path.name.endswith(SLICE_SUFFIX) for path in levels.values()):
        problem = f"no {SLICE} instance wrote a transcript"
    return levels, problem


def read_header(path):
    with open(path) as text:
        first = text.readline().split()
    if not first or first[0] != "PORTS":
        return None
    return [(field.rsplit(":", 1)[0], int(field.rsplit(":", 1)[1])) for field in first[1:]]


def transcript_end(path):
    """Edges written, and the END line's count and time, or None where it is missing."""
    edges = 0
    end = None
    with open(path) as text:
        for line in text:
            if line.startswith("END "):
                fields = line.split()
                end = (int(fields[1]), int(fields[2]))
            elif not line.startswith("PORTS"):
                edges += 1
    return edges, end


def digest(path):
    sha1 = hashlib.sha1()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha1.update(block)
    return sha1.hexdigest()


def check_transcript(path, who, level):
    if not path.is_file():
        return f"{who} wrote no {level} transcript"
    if read_header(path) is None:
        return f"{who}'s {level} transcript has no port list"
    edges, end = transcript_end(path)
    if edges == 0:
        return f"{who}'s {level} transcript is empty"
    if end is None:
        return f"{who}'s {level} transcript is cut short after edge {edges - 1} (no END line)"
    if end[0] != edges:
        return f"{who}'s {level} transcript holds {edges} edges, its END line {end[0]}"
    return ""


def first_difference(reference, new, clock, prefix="", added=(), low_in_reset=()):
    """The first edge at which the two transcripts differ, as a message, or ''. Columns of
    ports that the new RTL adds are left out, and a port held low in reset is compared with
    0, not with the reference, at each edge at which its reset is sampled low."""
    names = read_header(reference)
    new_names = read_header(new)
    kept = [index for index, (name, _) in enumerate(new_names) if name not in added]
    if names != [new_names[index] for index in kept]:
        return f"{clock} port lists of {prefix or 'the top'} differ"
    if len(kept) != len(new_names):
        new = project(new, kept)
    columns = [name for name, _ in names]
    held = [(columns.index(port), columns.index(reset)) for port, reset in low_in_reset
            if port in columns and reset in columns]
    with open(reference) as left, open(new) as right:
        left.readline()
        right.readline()
        edge = 0
        while True:
            one = left.readline()
            two = right.readline()
            if one.startswith("END") and two.startswith("END"):
                return ""
            if one.startswith("END") or two.startswith("END"):
                longer = "new RTL" if one.startswith("END") else "reference"
                return (f"{clock} edge {edge}: {prefix}the {longer}'s transcript goes on, the other ends "
                        f"({one.split()[2] if one.startswith('END') else two.split()[2]} ps)")
            if one == two and not held:
                edge += 1
                continue
            left_fields = one.split()
            right_fields = two.split()
            if left_fields[1] != right_fields[1]:
                return (f"{clock} edge {edge} at {left_fields[1]} ps in the reference, {right_fields[1]} ps "
                        f"in the new RTL")
            for port, reset in held:
                if right_fields[2 + reset] == "0":
                    left_fields[2 + port] = "0"
            differing = [(name, a, b) for (name, _), a, b in zip(names, left_fields[2:], right_fields[2:]) if a != b]
            if not differing:
                edge += 1
                continue
            name, a, b = differing[0]
            others = f" (and {', '.join(item[0] for item in differing[1:])})" if len(differing) > 1 else ""
            return (f"{clock} edge {edge} ({int(left_fields[1]) / 1000:.3f} ns): {prefix}{name} reference {a} "
                    f"new {b}{others}")


def project(path, kept):
    """A copy of a transcript with only the columns kept, beside it."""
    copy = path.with_name(path.name + ".common")
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            fields = line.split()
            if fields[0] in ("PORTS", "END"):
                target.write(line)
            else:
                target.write(" ".join(fields[:2] + [fields[2 + index] for index in kept]) + "\n")
    return copy


# RECORDS
# A record holds the setup, each run's plusargs, and for each run and level the SHA-1 of the
# new RTL's transcript and its number of edges. It names no path and no date.
def read_record(path):
    if not Path(path).is_file():
        fail(f"no record {path}")
    setup = None
    plusargs = {}
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "setup":
            setup = " ".join(fields[1:])
        elif fields[0] == "plusargs" and len(fields) >= 2:
            plusargs[fields[1]] = " ".join(fields[2:])
        elif len(fields) == 4 and re.fullmatch(r"[0-9a-f]{40}", fields[2]) and fields[3].isdigit():
            entries[(fields[0], fields[1])] = (fields[2], int(fields[3]))
        else:
            fail(f"{path} line {number} is not a record line: {line.strip()[:120]}")
    if setup is None or not entries:
        fail(f"{path} holds no setup line or no transcript")
    return setup, plusargs, entries


def write_record(path, setup, runs, entries):
    lines = ["# port transcripts, generated by scripts/port_transcripts.py --record", f"setup {setup}"]
    lines += [f"plusargs {name} {shlex.join(words)}" for name, words in runs.items()]
    lines += [f"{run} {level} {sha1} {edges}" for (run, level), (sha1, edges) in entries.items()]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the clocks and the bench's run list")
    parser.add_argument("--reference", help="git revision whose rtl/ is the reference")
    parser.add_argument("--against", help="record of an earlier run to compare the new RTL's transcripts with")
    parser.add_argument("--record", help="write the new RTL's transcripts as a record to this file")
    parser.add_argument("--repo", default=".", help="checkout whose rtl/ is the new RTL and whose history holds the reference")
    parser.add_argument("--patch", help="patch applied to the copy of the new RTL")
    parser.add_argument("--low-in-reset", action="append", default=[], metavar="PORT:RESET",
                        help="port of the top that the new RTL holds low while RESET is low, compared with 0 at "
                             "those edges")
    parser.add_argument("--changed", action="append", default=[], metavar="RUN:LEVEL",
                        help="transcript that a change of the new RTL alters: it is not compared with the reference, "
                             "must differ from it, and is still compared with the record")
    parser.add_argument("--added-port", action="append", default=[], metavar="MODULE.PORT",
                        help="port that the new RTL adds to the top or the slice, left out of the comparison with "
                             "the reference")
    parser.add_argument("--bench-design", help="design description whose bench runs, in place of --design's")
    parser.add_argument("--bench-top", help="bench top module in place of the description's")
    parser.add_argument("--bench-file", action="append", default=[], help="bench file, in place of the description's")
    parser.add_argument("--plusargs", action="append", default=[], help="plusargs of a run, in place of the run list")
    parser.add_argument("--unreferenced", action="append", default=[],
                        help="run that a mend of the new RTL alters as a whole: compared with the record only")
    parser.add_argument("--reference-plusarg", action="append", default=[],
                        help="plusarg given to the reference's runs only, for a check that the reference predates")
    parser.add_argument("--name-plusarg", default="test", help="plusarg whose value names a run")
    parser.add_argument("--run", action="append", default=[], help="name of a run, all runs without it")
    parser.add_argument("--period-ns", type=float, help="clk_core period in place of the design's")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM simulation model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line, files added")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    parser.add_argument("--keep", action="store_true", help="keep the transcripts of runs that passed")
    args = parser.parse_args()
    start = time.monotonic()
    if not (args.reference or args.against or args.record):
        fail("give a reference revision, a record to compare with or a record to write")
    low_in_reset = []
    for item in args.low_in_reset:
        port, _, reset = item.partition(":")
        if not reset:
            fail(f"--low-in-reset {item} is not PORT:RESET")
        low_in_reset.append((port, reset))
    changed_levels = set()
    for item in args.changed:
        run, _, level = item.partition(":")
        if not level:
            fail(f"--changed {item} is not RUN:LEVEL")
        changed_levels.add((run, level))
    added = {}
    for item in args.added_port:
        module, _, port = item.partition(".")
        if not port:
            fail(f"--added-port {item} is not MODULE.PORT")
        added.setdefault(module, set()).add(port)

    # BENCH AND RUNS
    for path in args.model + [args.design] + ([args.bench_design] if args.bench_design else []):
        if not Path(path).is_file():
            fail(f"no file {path}")
    design = json.loads(Path(args.design).read_text())
    bench = dict(json.loads(Path(args.bench_design or args.design).read_text()).get("bench") or {})
    if args.bench_top:
        bench["top"] = args.bench_top
    if args.bench_file:
        bench["files"] = args.bench_file
    if args.plusargs:
        bench["plusargs"] = args.plusargs
    if not bench.get("files") or not bench.get("top") or not bench.get("plusargs"):
        fail("no bench top, bench files or runs are given")
    if bench.get("data"):
        fail(f"the bench reads data files ({', '.join(bench['data'])}), which this check does not stage")
    for path in bench["files"]:
        if not Path(path).is_file():
            fail(f"no bench file {path}")
    clocks = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    if "clk_core" not in clocks or "hclk" not in clocks:
        fail(f"{args.design} gives no period for clk_core and hclk")
    core_period = args.period_ns or clocks["clk_core"]
    seq_models = sorted(Path(args.models).glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if not seq_models:
        fail(f"no sequential cell model in {args.models}")

    runs = {}
    for entry in bench["plusargs"]:
        words = shlex.split(entry)
        name = run_name(words, args.name_plusarg)
        if name in runs:
            fail(f"two runs are named {name}")
        runs[name] = words
    for name in args.run:
        if name not in runs:
            fail(f"the run list holds no +{args.name_plusarg}={name}")
    unknown = sorted(f"{run}:{level}" for run, level in changed_levels if run not in runs
                     or not re.fullmatch(rf"({re.escape(design['top'])}/(clk_core|hclk)|u_\w+/clk_core)", level))
    if unknown:
        fail(f"--changed names runs that the run list lacks or levels that no transcript has: {', '.join(unknown)}")
    unknown_runs = sorted(set(args.unreferenced) - set(runs))
    if unknown_runs:
        fail(f"--unreferenced names {', '.join(unknown_runs)}, not runs of the bench")
    if args.run:
        runs = {name: runs[name] for name in args.run}

    # The setup names what a transcript depends on besides the RTL and the plusargs.
    setup = f"bench {bench['top']} clk_core_ns {core_period:g} hclk_ns {clocks['hclk']:g}"
    if args.against:
        record_setup, record_plusargs, record = read_record(args.against)
        if record_setup != setup:
            fail(f"{args.against} was made with '{record_setup}', this run is '{setup}'")
        recorded_runs = {run for run, _ in record}
        unknown = sorted(set(runs) - recorded_runs)
        if unknown:
            fail(f"{args.against} holds no run {', '.join(unknown)}")
        if not args.run and recorded_runs != set(runs):
            fail(f"{args.against} also holds {', '.join(sorted(recorded_runs - set(runs)))}, which the run list lacks")
        for name, words in runs.items():
            if record_plusargs.get(name) != shlex.join(words):
                fail(f"{args.against} ran {name} with '{record_plusargs.get(name)}', the run list with "
                     f"'{shlex.join(words)}'")

    # RTL TREES
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    design_name = Path(args.design).name
    trees = {}
    if args.reference:
        commit = extract_reference(args.repo, args.reference, work / "reference")
        trees["reference"] = tree_files(work / "reference", design_name, design["files"])
    copy_new(args.repo, work / "new", args.patch)
    trees["new"] = tree_files(work / "new", design_name, design["files"])
    if args.reference:
        changed = sorted({path.name for path in trees["reference"]} ^ {path.name for path in trees["new"]}
                         | {new.name for new in trees["new"] for old in trees["reference"]
                            if new.name == old.name and new.read_bytes() != old.read_bytes()})
        print(f"port_transcripts: reference {args.reference} ({commit[:12]}) against the new RTL"
              f"{' with ' + args.patch if args.patch else ''}, {len(changed)} RTL files differ"
              f"{': ' + ' '.join(changed) if changed else ''}")
    if args.against:
        print(f"port_transcripts: the new RTL{' with ' + args.patch if args.patch else ''} against the record "
              f"{args.against}")

    ports = {tree: module_ports(files, design["top"], work / tree) for tree, files in trees.items()}
    slice_ports = {tree: module_ports(files, SLICE, work / tree) for tree, files in trees.items()}
    unknown = sorted(set(added) - {design["top"], SLICE})
    if unknown:
        fail(f"--added-port names {', '.join(unknown)}, neither {design['top']} nor {SLICE}")
    if args.reference:
        names = [name for name, _, _ in ports["new"]]
        missing = sorted({name for pair in low_in_reset for name in pair} - set(names))
        if missing:
            fail(f"--low-in-reset names {', '.join(missing)}, not ports of {design['top']}")
        same_ports(design["top"], ports, added.get(design["top"], set()))
        same_ports(SLICE, slice_ports, added.get(SLICE, set()))
        for module, names in sorted(added.items()):
            print(f"port_transcripts: {', '.join(sorted(names))} of {module}, which the reference lacks, left out "
                  f"of the comparison with it")
    print(f"port_transcripts: {len(ports['new'])} ports of {design['top']}, "
          f"{sum(width for _, _, width in ports['new'])} bits, {len(slice_ports['new'])} ports of each {SLICE}, "
          f"{sum(width for _, _, width in slice_ports['new'])} bits, clk_core {core_period} ns, "
          f"hclk {clocks['hclk']} ns, bench {bench['top']}, {len(runs)} runs, {args.jobs} side by side")

    # FILE LISTS
    timescale = work / "timescale.v"
    timescale.write_text(f"`timescale {bench.get('timescale', '1ns/1ps')}\n")
    lists = {}
    for tree, files in trees.items():
        recorders = write_recorders(work / tree, design["top"], ports[tree], slice_ports[tree])
        lines = [f"+incdir+{os.path.abspath(path)}" for path in bench.get("inc", [])]
        lines += [str(path) for path in [timescale] + seq_models] + [os.path.abspath(path) for path in args.model]
        lines += [str(path) for path in files] + [os.path.abspath(path) for path in bench["files"]]
        lines += [str(path) for path in recorders]
        lists[tree] = work / tree / "files.f"
        lists[tree].write_text("\n".join(lines) + "\n")

    # SIMULATIONS
    clock_args = [f"+period_ns={core_period}", f"+hclk_period_ns={clocks['hclk']}"]
    jobs = []
    run_trees = {name: [tree for tree in trees if tree != "reference" or name not in args.unreferenced]
                 for name in runs}
    for name, words in runs.items():
        for tree in run_trees[name]:
            folder = work / tree / name
            folder.mkdir(parents=True)
            extra = args.reference_plusarg if tree == "reference" else []
            command = (shlex.split(args.sim) + ["-f", str(lists[tree]), "--top", bench["top"]] + words + extra
                       + clock_args)
            (folder / "sim.cmd").write_text(shlex.join(command) + "\n")
            jobs.append((name, tree, command, folder))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip([(name, tree) for name, tree, _, _ in jobs],
                           pool.map(lambda job: simulate(job[2], job[3], args.timeout), jobs)))

    # COMPARISON
    failed = 0
    written = {}
    for name in runs:
        referenced = bool(args.reference) and name not in args.unreferenced
        problems = []
        differences = []
        notes = []
        for tree in run_trees[name]:
            if results[(name, tree)]["problem"]:
                problems.append(f"{tree}: {results[(name, tree)]['problem']}, log {work / tree / name / 'sim.log'}")
        levels = {}
        for tree in run_trees[name]:
            levels[tree], problem = run_transcripts(work / tree / name, design["top"])
            if problem:
                problems.append(f"{tree}: {problem}")
        if referenced and set(levels["reference"]) != set(levels["new"]):
            problems.append(f"the reference wrote {' '.join(sorted(levels['reference']))}, the new RTL "
                            f"{' '.join(sorted(levels['new']))}")
        if args.against:
            recorded = sorted(level for run, level in record if run == name)
            if recorded != sorted(levels["new"]):
                problems.append(f"the record holds {' '.join(recorded)}, the new RTL wrote "
                                f"{' '.join(sorted(levels['new']))}")
        for level in sorted(levels["new"], key=lambda item: (not item.startswith(design["top"] + "/"), item)):
            clock = level.split("/")[1]
            instance = level.split("/")[0]
            paths = {tree: levels[tree].get(level, work / tree / name / "absent") for tree in run_trees[name]}
            broken = [check_transcript(paths[tree], tree, level) for tree in run_trees[name]]
            problems += [problem for problem in broken if problem]
            if any(broken):
                continue
            if referenced:
                prefix = "" if instance == design["top"] else f"{instance}."
                difference = first_difference(paths["reference"], paths["new"], clock, prefix,
                                              added.get(design["top"] if instance == design["top"] else SLICE, ()),
                                              low_in_reset if instance == design["top"] else ())
                if (name, level) in changed_levels:
                    if difference:
                        notes.append(f"{level} changed, first at {difference}")
                    else:
                        problems.append(f"{level} is named as changed but equals the reference")
                elif difference:
                    differences.append(difference)
            edges = transcript_end(paths["new"])[0]
            written[(name, level)] = (digest(paths["new"]), edges)
            if args.against and (name, level) in record and record[(name, level)] != written[(name, level)]:
                sha1, count = record[(name, level)]
                differences.append(f"{level} differs from the record: SHA-1 {written[(name, level)][0][:12]} of "
                                   f"{edges} edges, recorded {sha1[:12]} of {count}")
            # The bench counts its own clk_core edges, and may stop one short of the recorder.
            for tree in run_trees[name]:
                cycles = results[(name, tree)].get("cycles")
                count = transcript_end(paths[tree])[0]
                if clock == "clk_core" and cycles is not None and abs(count - cycles) > 1:
                    problems.append(f"{tree}'s {level} transcript holds {count} edges, the bench counted {cycles}")
        seconds = max(results[(name, tree)]["seconds"] for tree in run_trees[name])
        for note in notes:
            print(f"CHANGED port_transcripts {name}: {note}")
        if not problems and not differences:
            slices = sorted(level.split("/")[0] for level in levels["new"] if not level.startswith(design["top"] + "/"))
            judged = " and ".join(["the reference"] * bool(referenced and not notes)
                                  + ["the reference but the changed transcripts"] * bool(referenced and notes)
                                  + ["the record"] * bool(args.against))
            top = design["top"]
            print(f"PASS port_transcripts {name}: {written[(name, top + '/clk_core')][1]} clk_core edges "
                  f"and {written[(name, top + '/hclk')][1]} hclk edges of {top} and "
                  f"{' '.join(slices)}{' equal to ' + judged if judged else ' recorded'}, {seconds:.0f} s")
            if not args.keep:
                for tree in run_trees[name]:
                    for path in levels[tree].values():
                        path.unlink(missing_ok=True)
                        path.with_name(path.name + ".common").unlink(missing_ok=True)
            continue
        failed += 1
        for difference in differences:
            print(f"FAIL port_transcripts {name}: {difference}")
        for problem in problems:
            print(f"FAIL port_transcripts {name}: {problem}")

    wall = time.monotonic() - start
    print(f"FIGURE port_transcripts_wall_s {wall:.0f}")
    if failed:
        print(f"FAIL port_transcripts: {failed} of {len(runs)} runs differ or did not finish")
        sys.exit(1)
    if args.record:
        write_record(args.record, setup, runs, written)
        print(f"port_transcripts: {len(written)} transcripts of {len(runs)} runs recorded in {args.record}")
    print(f"PASS port_transcripts: {len(runs)} runs, every port of {design['top']} and of each {SLICE} "
          f"{'equal at every edge' if args.reference or args.against else 'recorded'}")


if __name__ == "__main__":
    main()
