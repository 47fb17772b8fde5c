#!/usr/bin/env python3
import argparse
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
module tpf_port_transcript (
@PORTS@
);
@DOMAINS@
endmodule

bind @TOP@ tpf_port_transcript u_port_transcript (.*);
"""

DOMAIN = """
  integer @CLOCK@_file;
  longint @CLOCK@_edges = 0;

  initial begin
    @CLOCK@_file = $fopen("@CLOCK@.txt", "w");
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


def top_ports(files, top, work):
    """Ports of the top as [(name, direction, width)], read by the open synthesis tool."""
    source = next((path for path in files if re.search(rf"^\s*module\s+{top}\b", path.read_text(), flags=re.M)), None)
    if source is None:
        fail(f"no file defines module {top}")
    output = work / f"{top}_ports.json"
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -lib -sv {source}; write_json {output}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        fail(f"the ports of {top} in {source} could not be read: {result.stderr.strip()[:300]}")
    module = json.loads(output.read_text())["modules"].get(top)
    if not module or not module.get("ports"):
        fail(f"{source} gives {top} no ports")
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


# RECORDER
def write_recorder(path, top, ports):
    names = [name for name, _, _ in ports]
    missing = [name for name in AHB_PORTS + TEST_PORTS + ("clk_core",) if name not in names]
    if missing:
        fail(f"{top} has no port {', '.join(missing)}")
    declarations = ",\n".join(f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{name}" for name, _, width in ports)
    domains = ""
    for clock, _ in DOMAINS:
        members = domain_ports(ports, clock)
        domains += (DOMAIN.replace("@CLOCK@", clock)
                    .replace("@NAMES@", " ".join(f"{name}:{width}" for name, width in members))
                    .replace("@FORMATS@", " ".join("%b" for _ in members))
                    .replace("@SAMPLES@", ", ".join(f"$sampled({name})" for name, _ in members)))
    path.write_text(RECORDER.replace("@PORTS@", declarations).replace("@DOMAINS@", domains).replace("@TOP@", top))


def domain_ports(ports, clock):
    if clock == "hclk":
        return [(name, width) for name, _, width in ports if name in AHB_PORTS + TEST_PORTS]
    return [(name, width) for name, _, width in ports if name not in AHB_PORTS]


# RUNS
def run_name(words):
    test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
    if not test:
        fail(f"run '{' '.join(words)}' names no +test=")
    return test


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
    lines = output.splitlines()
    if summary is None:
        problem = f"the bench did not finish (simulator exit {status})"
    elif status != 0:
        problem = f"simulator exit {status}"
    elif "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problem = f"the bench failed with {summary[1]} errors"
    else:
        problem = ""
    return {"problem": problem, "seconds": seconds, "cycles": int(summary[2]) if summary else None}


# TRANSCRIPTS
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


def check_transcript(path, who, clock):
    if not path.is_file():
        return f"{who} wrote no {clock} transcript"
    if read_header(path) is None:
        return f"{who}'s {clock} transcript has no port list"
    edges, end = transcript_end(path)
    if edges == 0:
        return f"{who}'s {clock} transcript is empty"
    if end is None:
        return f"{who}'s {clock} transcript is cut short after edge {edges - 1} (no END line)"
    if end[0] != edges:
        return f"{who}'s {clock} transcript holds {edges} edges, its END line {end[0]}"
    return ""


def first_difference(reference, new, clock):
    """The first edge at which the two transcripts differ, as a message, or ''."""
    names = read_header(reference)
    if names != read_header(new):
        return f"{clock} port lists differ"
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
                return (f"{clock} edge {edge}: the {longer}'s transcript goes on, the other ends "
                        f"({one.split()[2] if one.startswith('END') else two.split()[2]} ps)")
            if one == two:
                edge += 1
                continue
            left_fields = one.split()
            right_fields = two.split()
            if left_fields[1] != right_fields[1]:
                return f"{clock} edge {edge} at {left_fields[1]} ps in the reference, {right_fields[1]} ps in the new RTL"
            differing = [(name, a, b) for (name, _), a, b in zip(names, left_fields[2:], right_fields[2:]) if a != b]
            name, a, b = differing[0]
            others = f" (and {', '.join(item[0] for item in differing[1:])})" if len(differing) > 1 else ""
            return (f"{clock} edge {edge} ({int(left_fields[1]) / 1000:.3f} ns): {name} reference {a} "
                    f"new {b}{others}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the clocks and the bench's run list")
    parser.add_argument("--reference", required=True, help="git revision whose rtl/ is the reference")
    parser.add_argument("--repo", default=".", help="checkout whose rtl/ is the new RTL and whose history holds the reference")
    parser.add_argument("--patch", help="patch applied to the copy of the new RTL")
    parser.add_argument("--run", action="append", default=[], help="+test= value of a run, all runs without it")
    parser.add_argument("--period-ns", type=float, help="clk_core period in place of the design's")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM simulation model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line, files added")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    args = parser.parse_args()
    start = time.monotonic()

    for path in args.model + [args.design]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    design = json.loads(Path(args.design).read_text())
    bench = design.get("bench")
    if not bench or not bench.get("files") or not bench.get("top") or not bench.get("plusargs"):
        fail(f"{args.design} describes no bench or no runs")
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
        runs[run_name(words)] = words
    for name in args.run:
        if name not in runs:
            fail(f"the run list holds no +test={name}")
    if args.run:
        runs = {name: runs[name] for name in args.run}

    # RTL TREES
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    commit = extract_reference(args.repo, args.reference, work / "reference")
    copy_new(args.repo, work / "new", args.patch)
    design_name = Path(args.design).name
    trees = {"reference": tree_files(work / "reference", design_name, design["files"]),
             "new": tree_files(work / "new", design_name, design["files"])}
    changed = sorted({path.name for path in trees["reference"]} ^ {path.name for path in trees["new"]}
                     | {new.name for new in trees["new"] for old in trees["reference"]
                        if new.name == old.name and new.read_bytes() != old.read_bytes()})
    print(f"port_transcripts: reference {args.reference} ({commit[:12]}) against the new RTL"
          f"{' with ' + args.patch if args.patch else ''}, {len(changed)} RTL files differ"
          f"{': ' + ' '.join(changed) if changed else ''}")

    ports = {}
    for tree, files in trees.items():
        ports[tree] = top_ports(files, design["top"], work / tree)
    if ports["reference"] != ports["new"]:
        gone = sorted(set(ports["reference"]) - set(ports["new"]))
        added = sorted(set(ports["new"]) - set(ports["reference"]))
        fail(f"the ports of {design['top']} changed: reference only {gone}, new only {added}")
    print(f"port_transcripts: {len(ports['new'])} ports of {design['top']}, "
          f"{sum(width for _, _, width in ports['new'])} bits, clk_core {core_period} ns, hclk {clocks['hclk']} ns, "
          f"{len(runs)} runs, {args.jobs} side by side")

    # FILE LISTS
    timescale = work / "timescale.v"
    timescale.write_text(f"`timescale {bench.get('timescale', '1ns/1ps')}\n")
    recorder = work / "tpf_port_transcript.sv"
    write_recorder(recorder, design["top"], ports["new"])
    lists = {}
    for tree, files in trees.items():
        lines = [f"+incdir+{os.path.abspath(path)}" for path in bench.get("inc", [])]
        lines += [str(path) for path in [timescale] + seq_models] + [os.path.abspath(path) for path in args.model]
        lines += [str(path) for path in files] + [os.path.abspath(path) for path in bench["files"]] + [str(recorder)]
        lists[tree] = work / tree / "files.f"
        lists[tree].write_text("\n".join(lines) + "\n")

    # SIMULATIONS
    clock_args = [f"+period_ns={core_period}", f"+hclk_period_ns={clocks['hclk']}"]
    jobs = []
    for name, words in runs.items():
        for tree in trees:
            folder = work / tree / name
            folder.mkdir(parents=True)
            command = shlex.split(args.sim) + ["-f", str(lists[tree]), "--top", bench["top"]] + words + clock_args
            (folder / "sim.cmd").write_text(shlex.join(command) + "\n")
            jobs.append((name, tree, command, folder))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip([(name, tree) for name, tree, _, _ in jobs],
                           pool.map(lambda job: simulate(job[2], job[3], args.timeout), jobs)))

    # COMPARISON
    failed = 0
    for name in runs:
        problems = []
        differences = []
        counts = []
        for tree in trees:
            if results[(name, tree)]["problem"]:
                problems.append(f"{tree}: {results[(name, tree)]['problem']}, log {work / tree / name / 'sim.log'}")
        for clock, _ in DOMAINS:
            paths = {tree: work / tree / name / f"{clock}.txt" for tree in trees}
            broken = [check_transcript(paths[tree], tree, clock) for tree in trees]
            problems += [problem for problem in broken if problem]
            if any(broken):
                continue
            difference = first_difference(paths["reference"], paths["new"], clock)
            if difference:
                differences.append(difference)
            edges = transcript_end(paths["reference"])[0]
            counts.append(f"{edges} {clock} edges")
            # The bench counts its own clk_core edges, and may stop one short of the recorder.
            for tree in trees:
                cycles = results[(name, tree)].get("cycles")
                if clock == "clk_core" and cycles is not None and abs(transcript_end(paths[tree])[0] - cycles) > 1:
                    problems.append(f"{tree}'s clk_core transcript holds {transcript_end(paths[tree])[0]} edges, "
                                    f"the bench counted {cycles}")
        seconds = max(results[(name, tree)]["seconds"] for tree in trees)
        if not problems and not differences:
            print(f"PASS port_transcripts {name}: {' and '.join(counts)} equal, {seconds:.0f} s")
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
    print(f"PASS port_transcripts: {len(runs)} runs, every port equal at every edge")


if __name__ == "__main__":
    main()
