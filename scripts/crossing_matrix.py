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
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bist_netlist import cell_models, defined_modules, read_netlists  # noqa: E402

CROSSINGS = ("cfg", "access", "bist_start", "bist_results")
RESETS = ("rst_core_n", "hresetn", "both")
BIST_EVENTS = ("write", "rst_core_n", "hresetn", "both")

# Monitor ports and the registers that drive them, as RTL paths inside tpf_top. A vector
# port lists its registers most significant first, each with its width.
SIGNALS = [
    ("cfg_req", [("u_ahb.cfg_req_q", 1)]),
    ("cfg_req_sync1", [("u_core_regs.u_cfg_req_sync.stage1_q", 1)]),
    ("cfg_req_sync2", [("u_core_regs.u_cfg_req_sync.stage2_q", 1)]),
    ("cfg_ack", [("u_core_regs.cfg_ack_q", 1)]),
    ("cfg_ack_sync1", [("u_ahb.u_cfg_ack_sync.stage1_q", 1)]),
    ("cfg_ack_sync2", [("u_ahb.u_cfg_ack_sync.stage2_q", 1)]),
    ("cfg_dirty", [("u_ahb.cfg_dirty_q", 1)]),
    ("cfg_valid", [("u_core_regs.cfg_valid_q", 1)]),
    ("cfg_data", [("u_ahb.cfg_data_q", 71)]),
    ("cfg_copy", [("u_core_regs.cfg_walk_budget_q", 4), ("u_core_regs.cfg_source_mask_q", 64),
                  ("u_core_regs.cfg_ctrl_q", 3)]),
    ("cfg_registers", [("u_ahb.budget_q", 4), ("u_ahb.mask_hi_q", 32), ("u_ahb.mask_lo_q", 32), ("u_ahb.ctrl_q", 3)]),
    ("access_req", [("u_ahb.access_req_q", 1)]),
    ("access_req_sync1", [("u_core_regs.u_access_req_sync.stage1_q", 1)]),
    ("access_req_sync2", [("u_core_regs.u_access_req_sync.stage2_q", 1)]),
    ("access_taken", [("u_core_regs.access_taken_q", 1)]),
    ("access_ack", [("u_core_regs.access_ack_q", 1)]),
    ("access_ack_sync1", [("u_ahb.u_access_ack_sync.stage1_q", 1)]),
    ("access_ack_sync2", [("u_ahb.u_access_ack_sync.stage2_q", 1)]),
    ("bist_start", [("u_core_regs.bist_start_q", 1)]),
    ("status_core", [("u_core_regs.status_q", 4)]),
    ("status_sync1", [("u_ahb.u_status_sync.stage1_q", 4)]),
    ("status_sync2", [("u_ahb.u_status_sync.stage2_q", 4)]),
    ("core_reset_sync1", [("u_core_reset_sync.stage1_q", 1)]),
    ("core_reset_sync2", [("u_core_reset_sync.stage2_q", 1)]),
    ("core_reset", [("core_rst_n", 1)]),
    ("ahb_reset_sync1", [("u_ahb_reset_sync.stage1_q", 1)]),
    ("ahb_reset_sync2", [("u_ahb_reset_sync.stage2_q", 1)]),
    ("core_reset_in_hclk1", [("u_core_reset_in_hclk.stage1_q", 1)]),
    ("core_reset_in_hclk2", [("u_core_reset_in_hclk.stage2_q", 1)]),
    ("ahb_reset_in_core1", [("u_ahb_reset_in_core.stage1_q", 1)]),
    ("ahb_reset_in_core2", [("u_ahb_reset_in_core.stage2_q", 1)]),
    ("early", [("u_ahb.u_early.flag_q", 1)]),
]
PORTS = ("hclk", "clk_core", "rst_core_n", "hresetn")


def fail(message):
    print(f"FAIL crossing_matrix: {message}")
    sys.exit(1)


# BIND
def rtl_expression(registers):
    parts = [path for path, _ in registers]
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


def flop_outputs(models):
    """Output pin of every flop cell in the kit's sequential models: QN, inverted, or Q."""
    pins = {}
    for path in models:
        for name, ports in re.findall(r"^\s*module\s+(\w+)\s*\(([^)]*)\)", Path(path).read_text(), flags=re.M):
            names = [port.strip() for port in ports.split(",")]
            if "CLK" in names:
                pins[name] = "QN" if "QN" in names else "Q" if "Q" in names else None
    return pins


def flop_cell(cell):
    """The regular-Vt model of a cell, whose other flavours have the same function."""
    return re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)


def netlist_expression(registers, instances, pins, top, missing):
    """The flops of each register bit, found by the names that synthesis gives them."""
    bits = []
    for path, width in registers:
        base = path.replace(".", "/")
        for bit in reversed(range(width)):
            name = base if width == 1 else f"{base}[{bit}]"
            pattern = re.compile(re.escape(name) + r"(\$\S*)?$")
            found = [(cell, instance) for cell, instance in instances
                     if pattern.match(instance) and flop_cell(cell) in pins]
            if len(found) != 1:
                missing.append(f"{name} ({len(found)} flops)")
                continue
            cell, instance = found[0]
            pin = pins[flop_cell(cell)]
            if pin is None:
                missing.append(f"{name} (cell {cell} has no Q or QN)")
                continue
            reference = f"\\{instance} .{pin}"
            bits.append(f"~{reference}" if pin == "QN" else reference)
    return "{" + ", ".join(bits) + "}" if len(bits) != 1 else bits[0]


def write_bind(path, top, netlist, seq_models):
    connections = [f"    .{port} ({port})" for port in PORTS]
    if netlist:
        modules = read_netlists([netlist])
        if top not in modules:
            fail(f"module {top} is not in {netlist}")
        pins = flop_outputs(seq_models)
        missing = []
        for port, registers in SIGNALS:
            connections.append(f"    .{port} ({netlist_expression(registers, modules[top], pins, top, missing)})")
        if missing:
            fail(f"crossing registers not found in {netlist}: {', '.join(missing[:8])}"
                 f"{f' and {len(missing) - 8} more' if len(missing) > 8 else ''}")
    else:
        for port, registers in SIGNALS:
            connections.append(f"    .{port} ({rtl_expression(registers)})")
    path.write_text(f"bind {top} tpf_crossing_monitor u_crossing_monitor (\n" + ",\n".join(connections) + "\n);\n")


# SIMULATION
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
    summary = re.search(r"^SUMMARY \S+ \S+ cases (\d+) failed (\d+) errors (\d+)$", output, flags=re.M)
    if summary is None:
        problem = f"the bench did not finish (simulator exit {status})"
    elif status != 0:
        problem = f"simulator exit {status}"
    else:
        problem = ""
    return {"problem": problem, "seconds": seconds, "output": output}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the RTL files and clocks")
    parser.add_argument("--period-ns", type=float, help="clk_core period in place of the design's")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM simulation model")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--top-netlist", help="the top's final netlist, in place of the RTL")
    parser.add_argument("--slice-netlist", help="the slice's final netlist, in all four instances")
    parser.add_argument("--crossing", action="append", default=[], help="crossing to run, all without it")
    parser.add_argument("--reset", action="append", default=[], help="reset to run, all without it")
    parser.add_argument("--seeds", type=int, default=2, help="runs of each crossing and reset, each its own seed and clock phase")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--listed-miss", action="append", default=[],
                        help="check of the bench that the RTL is known to miss; a case failing on listed checks alone is a miss")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line, files added")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    args = parser.parse_args()
    start = time.monotonic()
    here = Path(__file__).resolve().parent

    for path in args.model + [args.design]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    if bool(args.top_netlist) != bool(args.slice_netlist):
        fail("a netlist run needs both the top's and the slice's netlist")
    design = json.loads(Path(args.design).read_text())
    clocks = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    if "clk_core" not in clocks or "hclk" not in clocks:
        fail(f"{args.design} gives no period for clk_core and hclk")
    core_period = args.period_ns or clocks["clk_core"]
    seq_models = sorted(Path(args.models).glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if not seq_models:
        fail(f"no sequential cell model in {args.models}")
    crossings = args.crossing or list(CROSSINGS) + ["bist_running"]
    resets = args.reset or list(RESETS)

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")

    # DESIGN
    if args.top_netlist:
        netlists = [Path(args.top_netlist), Path(args.slice_netlist)]
        for path in netlists:
            if not path.is_file():
                fail(f"no file {path}")
        modules = read_netlists(netlists)
        used_cells = {cell for cells in modules.values() for cell, _ in cells} - set(modules)
        models = cell_models(args.models, work, used_cells)
        known = set().union(*(defined_modules(path) for path in models + args.model))
        unmodelled = sorted(used_cells - known)
        if unmodelled:
            fail(f"no simulation model for {', '.join(unmodelled[:5])}")
        design_files = [timescale] + models + [Path(path) for path in args.model] + netlists
        what = f"netlists {netlists[0]} and {netlists[1]}"
    else:
        rtl = [Path(name) for name in design["files"]]
        if args.patch:
            copy = work / "copy"
            for path in rtl:
                (copy / path.parent).mkdir(parents=True, exist_ok=True)
                shutil.copy(path, copy / path)
            with open(args.patch) as text:
                result = subprocess.run(["patch", "-p1", "-F0", "--forward", "--no-backup-if-mismatch", "-d", str(copy)],
                                        stdin=text, capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{args.patch} does not apply to the RTL: {result.stdout.strip()}")
            rtl = [copy / path for path in rtl]
        design_files = [timescale] + seq_models + [Path(path) for path in args.model] + rtl
        what = f"RTL{' with ' + args.patch if args.patch else ''}"
    bind = work / "crossing_bind.sv"
    write_bind(bind, design.get("top", "tpf_top"), args.top_netlist, seq_models)
    files = work / "files.f"
    files.write_text("\n".join(str(Path(path).resolve()) for path in design_files
                               + [here / "crossing_monitor.sv", bind, here / "crossing_tb.sv"]) + "\n")
    print(f"crossing_matrix: {what}, clk_core {core_period} ns, hclk {clocks['hclk']} ns, "
          f"{len(crossings)} crossings, {args.seeds} seeds, {args.jobs} side by side")

    # RUNS
    jobs = []
    for crossing in crossings:
        for reset in (["all"] if crossing == "bist_running" else resets):
            for seed in range(args.first_seed, args.first_seed + args.seeds):
                folder = work / f"{crossing}_{reset}_{seed}"
                folder.mkdir()
                command = shlex.split(args.sim) + ["-f", str(files), "--top", "crossing_tb",
                                                   f"+crossing={crossing}", f"+reset={reset}", f"+seed={seed}",
                                                   f"+period_ns={core_period}", f"+hclk_period_ns={clocks['hclk']}"]
                (folder / "sim.cmd").write_text(shlex.join(command) + "\n")
                jobs.append((crossing, reset, seed, command, folder))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: simulate(job[3], job[4], args.timeout), jobs))

    # RESULTS
    rows = {}
    misses = {}
    problems = []
    for (crossing, reset, seed, _, folder), result in zip(jobs, results):
        if result["problem"]:
            problems.append(f"{crossing} {reset} seed {seed}: {result['problem']}, log {folder / 'sim.log'}")
        output = result.get("output", "")
        for line in output.splitlines():
            fields = line.split()
            if fields[:1] == ["CASE"] and len(fields) == 8:
                key = (crossing, fields[2])
                row = rows.setdefault(key, {"cases": 0, "failed": 0, "misses": 0, "misplaced": 0, "seconds": 0.0})
                row["cases"] += 1
                checks = set(fields[7].split(","))
                if fields[5] != "PASS" and checks <= set(args.listed_miss):
                    row["misses"] += 1
                    misses.setdefault(key, []).append(f"{fields[3]} {fields[4]} (seed {seed})")
                else:
                    row["failed"] += fields[5] != "PASS"
                row["misplaced"] += fields[6] != "placed"
        for key in [key for key in rows if key[0] == crossing]:
            if reset in (key[1], "all"):
                rows[key]["seconds"] += result["seconds"] / (4 if reset == "all" else 1)
        errors = [line for line in output.splitlines() if line.startswith(("ERROR", "CROSSING FAIL", "CROSSING MISPLACED"))
                  and not re.search(r"\[(" + "|".join(map(re.escape, args.listed_miss)) + r")\]", line)]
        if errors:
            problems.append(f"{crossing} {reset} seed {seed}: {len(errors)} errors, first: {errors[0]}")
        listed = [line for line in output.splitlines() if line.startswith("ERROR") and line not in errors]
        if listed:
            print(f"MISS crossing_matrix {crossing} {reset} seed {seed}: {len(listed)} errors on listed checks, first: {listed[0]}")

    total = 0
    failed = 0
    for crossing in crossings:
        for reset in (BIST_EVENTS if crossing == "bist_running" else resets):
            row = rows.get((crossing, reset), {"cases": 0, "failed": 0, "misses": 0, "misplaced": 0, "seconds": 0.0})
            verdict = "PASS" if row["cases"] and not row["failed"] and not row["misplaced"] else "FAIL"
            if verdict == "PASS" and row["misses"]:
                verdict = "MISS"
            note = "" if row["cases"] else ", no case ran"
            if row["misses"]:
                note += f" (cases {', '.join(misses[(crossing, reset)])})"
            print(f"{verdict} crossing_matrix {crossing} {reset}: {row['cases']} cases, {row['failed']} failed, "
                  f"{row['misses']} listed misses, {row['misplaced']} misplaced, {row['seconds']:.0f} s{note}")
            total += row["cases"]
            failed += verdict == "FAIL"
    for problem in problems:
        print(f"  {problem}")
    wall = time.monotonic() - start
    print(f"FIGURE crossing_matrix_cases {total}")
    print(f"FIGURE crossing_matrix_listed_misses {sum(row['misses'] for row in rows.values())}")
    print(f"FIGURE crossing_matrix_wall_s {wall:.0f}")
    if failed or problems or total == 0:
        fail(f"{failed} rows failed, {len(problems)} runs with errors, {total} cases")
    listed = sum(row["misses"] for row in rows.values())
    print(f"PASS crossing_matrix: {total} cases, every reset in its intended cycle, every outcome as specified"
          f"{f' but {listed} cases on listed misses' if listed else ''}")


if __name__ == "__main__":
    main()
