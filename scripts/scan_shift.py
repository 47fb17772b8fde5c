#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# Every stage of a chain of QN-only scan flops inverts, so after cycle t flop k of a chain
# holds the bit shifted in at cycle t - k, inverted k + 1 times. Once every chain is full,
# each flop is compared in every cycle as well as each scan output.
BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam CHAINS = @CHAINS@;
  localparam CYCLES = @CYCLES@;

  reg                clock = 1'b0;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;
  reg  [CYCLES:1]    pattern [0:CHAINS-1];
  reg  [CHAINS-1:0]  odd;                    // chain length is odd
  integer            length [0:CHAINS-1];
  integer            errors [0:CHAINS-1];
  integer            step;
  integer            c;

  @TOP@ dut (@PORTS@);

  task automatic flop(input integer c, input integer k, input logic value, input string name);
    if (value !== (pattern[c][step - k] ^ !k[0])) begin
      if (errors[c] < 3)
        $display("SCAN chain %0d flop %0d %s holds %b at cycle %0d", c, k, name, value, step);
      errors[c] = errors[c] + 1;
    end
  endtask

  task automatic flops;
@FLOPS@
  endtask

  initial begin
@PATTERNS@
    for (step = 1; step <= CYCLES; step = step + 1) begin
      for (c = 0; c < CHAINS; c = c + 1)
        scan_in[c] = pattern[c][step];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (c = 0; c < CHAINS; c = c + 1)
        if (step >= length[c] && scan_out[c] !== (pattern[c][step - length[c] + 1] ^ odd[c])) begin
          if (errors[c] < 3)
            $display("SCAN chain %0d scan_out is %b at cycle %0d", c, scan_out[c], step);
          errors[c] = errors[c] + 1;
        end
      if (step > @LONGEST@)
        flops;
    end
    for (c = 0; c < CHAINS; c = c + 1)
      $display("SCAN chain %0d length %0d errors %0d", c, length[c], errors[c]);
    $display("SCAN done");
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# NETLIST
def read_netlist(paths):
    """Ports and instances of every module, instances as {name: cell}."""
    modules = {}
    for path in paths:
        module = None
        for line in Path(path).read_text().splitlines():
            if match := re.match(r"\s*module\s+(\S+)", line):
                module = modules.setdefault(match[1], {"ports": [], "cells": {}})
            elif module is None:
                continue
            elif match := re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line):
                width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
                module["ports"].append((match[1], match[4], width))
            elif match := re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line):
                module["cells"][match[2].lstrip("\\")] = match[1]
            elif line.strip() == "endmodule":
                module = None
    return modules


# CHAIN LISTS
def read_chains(spec):
    """A chain list FILE[:INSTANCE:OFFSET], as (port index, instance, [flops])."""
    path, instance, offset = (spec.split(":") + ["", "0"])[:3]
    if not Path(path).is_file():
        fail(f"no chain list {path}")
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if match := re.match(r"chain (\d+) clock \S+ flops (\d+)$", line):
            chains.append([int(match[1]) + int(offset), instance, [], int(match[2])])
        elif line.startswith("  ") and chains:
            chains[-1][2].append(line.strip().replace("\\", ""))
        elif line.strip():
            fail(f"{path}:{number}: unparsed line: {line}")
    for index, _, flops, stated in chains:
        if len(flops) != stated:
            fail(f"{path}: chain {index} lists {len(flops)} flops, its header {stated}")
    return chains


def instance_module(modules, top, instance):
    module = top
    for name in filter(None, instance.split(".")):
        module = modules[module]["cells"].get(name)
        if module not in modules:
            fail(f"instance {instance} is not in the netlist")
    return module


# CELL MODELS
# The kit ships models of its regular-Vt cells only. The other flavours are the same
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
        for source in files[: len(MODEL_GROUPS)]:
            text = source.read_text()
            text = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.S | re.M)
            copy = work / f"{source.stem}_{flavour}.v"
            copy.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} "))
            files.append(copy)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, help="FILE[:INSTANCE:OFFSET]")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--scan-cell", default="SDF")
    parser.add_argument("--models", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro simulation model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line, files added")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + args.model:
        if not Path(path).is_file():
            fail(f"no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} is not in the netlist")

    # CHAINS AGAINST THE NETLIST
    chains = [chain for spec in args.chains for chain in read_chains(spec)]
    indices = sorted(chain[0] for chain in chains)
    if indices != list(range(args.chain_count)):
        fail(f"chains {indices}, expected 0 to {args.chain_count - 1}")
    listed = {}
    for index, instance, flops, _ in chains:
        if len(flops) > args.max_length:
            fail(f"chain {index} holds {len(flops)} flops, more than {args.max_length}")
        cells = modules[instance_module(modules, args.top, instance)]["cells"]
        for flop in flops:
            if flop not in cells:
                fail(f"chain {index}: {instance}.{flop} is not in the netlist")
            if not cells[flop].startswith(args.scan_cell):
                fail(f"chain {index}: {instance}.{flop} is a {cells[flop]}, not a scan flop")
            listed[(instance, flop)] = index
    for instance in {chain[1] for chain in chains}:
        cells = modules[instance_module(modules, args.top, instance)]["cells"]
        for name, cell in cells.items():
            if cell.startswith(args.scan_cell) and (instance, name) not in listed:
                fail(f"scan flop {instance}.{name} is on no chain")

    # PATTERN AND BENCH
    longest = max(len(chain[2]) for chain in chains)
    cycles = longest + 64
    ports = modules[args.top]["ports"]
    names = [port[1] for port in ports]
    missing = [name for name in args.clock + ["test_mode", "scan_en", "scan_in", "scan_out"] if name not in names]
    if missing:
        fail(f"{args.top} has no port {', '.join(missing)}")
    if dict((name, width) for _, name, width in ports)["scan_in"] != args.chain_count:
        fail(f"scan_in is not {args.chain_count} bits wide")
    connections = []
    for direction, name, width in ports:
        if name in args.clock:
            connections.append(f".{name}(clock)")
        elif name in ("test_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    flop_checks = []
    patterns = []
    draw = random.Random(args.seed)
    for index, instance, flops, _ in sorted(chains):
        prefix = f"dut.{instance}." if instance else "dut."
        for k, flop in enumerate(flops):
            flop_checks.append(f'    flop({index}, {k}, {prefix}\\{flop} .QN, "{flop}");')
        bits = "".join(str(draw.getrandbits(1)) for _ in range(cycles))
        patterns += [f"    pattern[{index}] = {cycles}'b{bits};", f"    length[{index}] = {len(flops)};",
                     f"    odd[{index}] = 1'b{len(flops) % 2};", f"    errors[{index}] = 0;"]
    bench = work / "scan_shift_tb.sv"
    text = BENCH
    for key, value in (("CHAINS", args.chain_count), ("CYCLES", cycles), ("LONGEST", longest),
                       ("TOP", args.top), ("PORTS", ", ".join(connections)),
                       ("FLOPS", "\n".join(flop_checks)), ("PATTERNS", "\n".join(patterns))):
        text = text.replace(f"@{key}@", str(value))
    bench.write_text(text)

    # SIMULATION
    used_cells = {cell for module in modules.values() for cell in module["cells"].values()}
    sources = cell_models(args.models, work, used_cells) + [Path(p) for p in args.model + args.netlist]
    empty = work / "physical_cells.v"
    known = set()
    for source in sources:
        known.update(re.findall(r"^\s*module\s+(\S+)", source.read_text(), flags=re.M))
    known.update(modules)
    empty.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(used_cells - known)
                             if re.match(r"(TAPCELL|FILLER|DECAP)", cell)))
    unmodelled = sorted(used_cells - known - set(re.findall(r"module (\S+);", empty.read_text())))
    if unmodelled:
        fail(f"no simulation model for {', '.join(unmodelled[:5])}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(s).resolve()) for s in sources + [empty, bench]) + "\n")
    command = shlex.split(args.sim) + ["-f", str(file_list.resolve()), "--top", "scan_shift_tb"]
    log = work / "sim.log"
    print(f"scan_shift: {len(chains)} chains, longest {longest} flops, {cycles} shift cycles")
    try:
        run = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    log.write_text(run.stdout)
    for line in run.stdout.splitlines():
        if line.startswith("SCAN chain") and "errors" not in line:
            print(line)
    if run.returncode != 0:
        print("\n".join(run.stdout.splitlines()[-15:]))
        fail(f"simulator exit code {run.returncode}, log {log}")
    results = dict(re.findall(r"^SCAN chain (\d+) length \d+ errors (\d+)$", run.stdout, flags=re.M))
    if "SCAN done" not in run.stdout or len(results) != args.chain_count:
        fail(f"simulation ended early, log {log}")
    failing = sorted(int(index) for index, errors in results.items() if int(errors) > 0)
    print(f"FIGURE scan_shift_failing_chains {len(failing)}")
    print(f"FIGURE scan_longest_chain {longest}")
    if failing:
        fail(f"chains {' '.join(map(str, failing))} do not shift as listed")
    print(f"PASS scan_shift: {args.chain_count} chains shift as listed")


if __name__ == "__main__":
    main()
