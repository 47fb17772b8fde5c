#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def fail(message):
    print(f"FAIL bist_netlist: {message}")
    sys.exit(1)


# NETLISTS
def read_netlists(paths):
    """Instances of every module, as {module: [(cell, name)]}."""
    modules = {}
    for path in paths:
        module = None
        for line in Path(path).read_text().splitlines():
            if match := re.match(r"\s*module\s+(\S+?)\s*[(;]", line):
                module = modules.setdefault(match[1], [])
            elif module is None:
                continue
            elif line.strip() == "endmodule":
                module = None
            elif match := re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line):
                module.append((match[1], match[2].lstrip("\\")))
    return modules


def count_instances(modules, top, wanted):
    total = 0
    for cell, _ in modules[top]:
        if cell in wanted:
            total += 1
        elif cell in modules:
            total += count_instances(modules, cell, wanted)
    return total


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))


# CELL MODELS
# The kit ships models of its regular-Vt cells only. The other flavours have the same
# functions, so each gets a copy with its suffix, less the primitives that the first defines.
def cell_models(models, work, used_cells):
    files = []
    for group in MODEL_GROUPS:
        matches = sorted(Path(models).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not matches:
            fail(f"no {group} cell model in {models}")
        files.append(matches[0])
    flavours = {cell.rsplit("_", 1)[1] for cell in used_cells if "_ASAP7_75t_" in cell} - {"R"}
    for flavour in sorted(flavours):
        for source in files[:len(MODEL_GROUPS)]:
            text = re.sub(r"^primitive\b.*?^endprimitive", "", source.read_text(), flags=re.S | re.M)
            copy = work / f"{source.stem}_{flavour}.v"
            copy.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} "))
            files.append(copy)
    return files


# RUN LIST
def run_plusargs(bench, name):
    entries = [shlex.split(entry) for entry in bench.get("plusargs", [])]
    matches = [words for words in entries if f"+test={name}" in words]
    if len(matches) != 1:
        fail(f"the bench's run list holds {len(matches)} entries with +test={name}, expected 1")
    return matches[0]


def simulate(command, work, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return None, f"simulator did not start: {error}", 0.0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"ran past {timeout} s", time.monotonic() - start
    return status, "", time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--design", required=True, help="design description with the bench's run list")
    parser.add_argument("--run", action="append", required=True, help="+test= value of a run")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM simulation model")
    parser.add_argument("--srams", type=int, default=18)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line, files added")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    netlists = [args.top_netlist, args.slice_netlist]
    for path in netlists + args.model + [args.design]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    design = json.loads(Path(args.design).read_text())
    bench = design.get("bench")
    if not bench or not bench.get("files") or not bench.get("top"):
        fail(f"{args.design} describes no bench")
    if bench.get("data"):
        fail(f"the bench reads data files ({', '.join(bench['data'])}), which this check does not stage")
    for path in bench["files"]:
        if not Path(path).is_file():
            fail(f"no bench file {path}")
    # The bench runs at the first clock's period, as the design gives it for the grade.
    period = design["clocks"][0]["period_ns"]
    plusargs = {name: run_plusargs(bench, name) + [f"+period_ns={period}"] for name in args.run}
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # ASSEMBLED DESIGN
    # The top's netlist instantiates the slice by module name, so the slice's routed
    # netlist stands in all four instances.
    modules = read_netlists(netlists)
    top = design.get("top", "tpf_top")
    if top not in modules:
        fail(f"module {top} is not in {args.top_netlist}")
    slice_names = set(read_netlists([args.slice_netlist]))
    slices = sorted(name for cell, name in modules[top] if cell in slice_names)
    if not slices:
        fail(f"{args.top_netlist} instantiates no module of {args.slice_netlist}")
    sram_modules = set().union(*(defined_modules(path) for path in args.model))
    srams = count_instances(modules, top, sram_modules)
    if srams != args.srams:
        fail(f"the assembled netlist holds {srams} SRAMs, expected {args.srams}")

    used_cells = {cell for cells in modules.values() for cell, _ in cells} - set(modules)
    sources = cell_models(args.models, work, used_cells)
    known = set().union(*(defined_modules(path) for path in sources)) | sram_modules
    unmodelled = sorted(used_cells - known)
    if unmodelled:
        fail(f"no simulation model for {', '.join(unmodelled[:5])}")

    # FILE LIST
    # Netlists and SRAM models carry no timescale, so they are given the bench's.
    timescale = work / "timescale.v"
    timescale.write_text(f"`timescale {bench.get('timescale', '1ns/1ps')}\n")
    file_list = work / "files.f"
    lines = [f"+incdir+{os.path.abspath(path)}" for path in bench.get("inc", [])]
    lines += [os.path.abspath(path) for path in sources + [timescale] + args.model + netlists + bench["files"]]
    file_list.write_text("\n".join(lines) + "\n")
    print(f"bist_netlist: {top} with {' '.join(slices)} from the slice's netlist, {srams} SRAMs, "
          f"{len(used_cells)} cell types")

    # RUNS
    failed = 0
    for name in args.run:
        log = work / f"{name}.log"
        command = shlex.split(args.sim) + ["-f", os.path.abspath(file_list), "--top", bench["top"]] + plusargs[name]
        (work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        status, problem, seconds = simulate(command, work, log, args.timeout)
        output = log.read_text(errors="replace")
        summary = re.search(r"^(\d+) errors, (\d+) core cycles", output, flags=re.M)
        cycles = f"{summary[2]} core cycles" if summary else "no cycle count"
        figure = re.search(r"^FIGURE bist_cycles (\d+)$", output, flags=re.M)
        bist_cycles = f"BIST {figure[1]} cycles" if figure else "no BIST cycle count"
        stuck = re.findall(r"^(\S+): fault(\d) planted", output, flags=re.M)
        coupled = re.findall(r"^(\S+): coupling(\d) planted", output, flags=re.M)
        planted = stuck + coupled
        faults = (f", {len(stuck)} stuck bits and {len(coupled)} coupling faults in "
                  f"{len({path for path, _ in planted})} SRAMs" if planted else "")
        passed = (status == 0 and not problem and "BENCH PASS" in output.splitlines()
                  and "BENCH FAIL" not in output and summary is not None and figure is not None)
        faulted = any(word.startswith("+fault") for word in plusargs[name])
        if passed and faulted and not planted:
            passed = False
            problem = "no fault was planted"
        if passed:
            verdict = f"{srams} SRAMs checked{faults} read back" if planted else f"{srams} SRAMs pass"
            print(f"PASS bist_netlist {name}: {cycles}, {bist_cycles}, {verdict}, {seconds:.0f} s")
            continue
        failed += 1
        for line in [line for line in output.splitlines() if line.startswith("ERROR")][:5]:
            print(f"  {line}")
        if not problem:
            problem = "no BENCH PASS" if status == 0 else f"simulator exit code {status}"
            if "BENCH PASS" not in output and "BENCH FAIL" not in output:
                print("\n".join(f"  {line}" for line in output.splitlines()[-10:]))
        errors = f", {summary[1]} bench errors" if summary else ""
        print(f"FAIL bist_netlist {name}: {problem}{errors}, {cycles}, {bist_cycles}, {srams} SRAMs in the netlist"
              f"{faults}, log {log}")

    if failed:
        sys.exit(1)
    print(f"PASS bist_netlist: {len(args.run)} runs on the assembled netlist")


if __name__ == "__main__":
    main()
