#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_units  # noqa: E402

# REGISTER GROUPS
# Each group is a set of flops that load together, named by a pattern on the netlist's
# instance names at its level. Expressions are in the level's scope, which '@' stands for.
# 'enables' are the registers' own load enables or clock gate enables, one for each gate
# or register of the group; None means the group loads in every cycle. 'candidates' are
# narrower conditions under which the new value is used, which a clock gate would take as
# its enable. A group's share is the mean over its enables.
def group(level, unit, name, flops, enables=None, candidates=None, gated=False, clock="clk_core"):
    if isinstance(enables, str):
        enables = [enables]
    if isinstance(candidates, str):
        candidates = [candidates]
    return {"level": level, "unit": unit, "name": name, "flops": flops, "enables": enables,
            "candidates": candidates, "gated": gated, "clock": clock}


def each(template, count):
    return [template.format(i=i) for i in range(count)]


def queue_entries(path, depth):
    return each(f"@{path}.pop || @{path}.write_kept[{{i}}] || @{path}.shift_kept", depth)


def queue_busy(path):
    # A gate for the whole queue, opened by a push or any held entry, which are known early
    return f"@{path}.push || (@{path}.valid_q != 0)"


def link_head(path, count):
    return each(f"@{path}.head_load", count), \
        each(f"@{path}.head_load && (@{path}.tail_valid || @{path}.push)", count)


SLICE_ENGINES = ["idx0", "idx1", "rec0", "rec1"]
COUNTER_EVENTS = ["accepted", "trained", "opened", "trigger", "fine", "issued", "duplicate", "drops", "feedback"]
CLOSE_HEAD = link_head("u_history.gen_close[{i}].u_close_buffer", 4)
INPUT_HEAD = link_head("u_issue.gen_input[{i}].u_input_buffer", 4)

GROUPS = [
    # SLICE: PAGE TABLE
    group("slice", "page table", "input register", r"u_page_table/obs_(page|offset|set|tag|miss)_q",
          candidates="@u_page_table.obs_valid && @u_page_table.link_ready"),
    group("slice", "page table", "position input register", r"u_page_table/pos_(entry|position)_q",
          candidates="@u_page_table.pos_valid && @u_page_table.pos_ready"),
    group("slice", "page table", "reservation count copy", r"u_page_table/pos_count_q",
          candidates="@u_page_table.pos_count != @u_page_table.pos_count_q"),
    group("slice", "page table", "entry pages", r"u_page_table/g_entry\[\d+\]\.page_q",
          each("@u_page_table.opened[{i}]", 12), gated=True),
    group("slice", "page table", "entry positions", r"u_page_table/g_entry\[\d+\]\.position_q",
          each("@u_page_table.g_entry[{i}].position_here", 12), gated=True),
    group("slice", "page table", "entry offsets", r"u_page_table/offset_q\[",
          each("@u_page_table.opened[{i}] || @u_page_table.append[{i}]", 12)),
    group("slice", "page table", "entry counts", r"u_page_table/count_q\[",
          each("@u_page_table.opened[{i}] || @u_page_table.append[{i}]", 12)),
    group("slice", "page table", "entry ages", r"u_page_table/age_q\[",
          each("@u_page_table.obs_valid_q && (@u_page_table.touched[{i}] || "
               "(@u_page_table.age_q[{i}] < @u_page_table.touched_age))", 12)),

    # SLICE: CLOSE
    group("slice", "drop queues", "close buffer", r"u_close/u_buffer/entry_q", queue_entries("u_close.u_buffer", 4),
          queue_busy("u_close.u_buffer")),
    group("slice", "drop queues", "close update queue", r"u_close/u_queue/entry_q",
          queue_entries("u_close.u_queue", 4), queue_busy("u_close.u_queue")),
    group("slice", "close", "compare registers", r"u_close/compare_(position|record)_q",
          candidates="@u_close.update_start"),
    group("slice", "close", "write registers", r"u_close/write_(way|entry|record)_q",
          candidates="@u_close.compare_valid_q"),

    # SLICE: INDEX
    group("slice", "index", "feedback input register", r"u_index/fb_data_q",
          candidates="@u_index.fb_valid && @u_index.init_done_q"),
    group("slice", "drop queues", "coarse queue", r"u_index/u_coarse_queue/entry_q",
          queue_entries("u_index.u_coarse_queue", 2), queue_busy("u_index.u_coarse_queue")),
    group("slice", "drop queues", "fine queue", r"u_index/u_fine_queue/entry_q",
          queue_entries("u_index.u_fine_queue", 4), queue_busy("u_index.u_fine_queue")),
    group("slice", "drop queues", "feedback queue", r"u_index/u_feedback_queue/entry_q",
          queue_entries("u_index.u_feedback_queue", 4), queue_busy("u_index.u_feedback_queue")),
    group("slice", "index", "operands, cycle A", r"u_index/b_(kind|set|tag|page|aux)_q", candidates="@u_index.start"),
    group("slice", "index", "read words, cycle A+1",
          r"u_index/c_(way|coarse|set|page|aux|confidence|word0|word1|trained0|trained1)_q",
          candidates="@u_index.b_valid_q"),
    group("slice", "index", "replay load, cycle A+2", r"u_index/d_(coarse|page|aux|confidence)_q",
          candidates="@u_index.c_read_q"),
    group("slice", "index", "trigger flop", r"u_index/trig_(page|position)_q", "@u_index.trig_load"),

    # SLICE: COLLARS
    group("slice", "SRAM collars", "bypass registers", r"u_(index|record)/u_way[01]/bypass_q",
          ["@u_index.u_way0.test_mode", "@u_index.u_way1.test_mode", "@u_record.u_way0.test_mode",
           "@u_record.u_way1.test_mode"]),

    # SLICE: REPLAY
    group("slice", "replay streams", "slot page, confidence and depth",
          r"u_replay/g_slot\[\d+\]\.(page|confidence|depth)_q", each("@u_replay.g_slot[{i}].loading", 12), gated=True),
    group("slice", "replay streams", "slot offset lists", r"u_replay/g_slot\[\d+\]\.(list|left)_q",
          each("@u_replay.g_slot[{i}].loading || @u_replay.g_slot[{i}].emitting", 12), gated=True),
    group("slice", "replay streams", "output buffer", r"u_replay/line_q\[",
          candidates="@u_replay.record_push || @u_replay.emit || "
                     "(@u_replay.rpl_ready && (@u_replay.line_valid_q != 3'd0))"),

    # SLICE: BIST
    group("slice", "BIST", "engines", r"u_bist/u_(idx0|idx1|rec0|rec1)/",
          candidates=[f"@u_bist.u_{e}.busy_q || @u_bist.u_{e}.running_q || @u_bist.u_{e}.start"
                      for e in SLICE_ENGINES]),

    # TOP: INTAKE
    group("top", "intake", "observation port register", r"u_intake/obs_in_(line|hit|demand|source)",
          candidates="@u_intake.obs_valid && @u_intake.obs_ready"),
    group("top", "intake", "observation link flop", r"u_intake/obs_link_(page|offset|set|tag|miss)_q",
          "@u_intake.train"),
    group("top", "intake", "feedback port register", r"u_intake/fb_in_(page|kind)",
          candidates="@u_intake.fb_valid && @u_intake.fb_ready"),
    group("top", "intake", "feedback link flop", r"u_intake/fb_link_(set|tag|kind)_q", "@u_intake.fb_send"),

    # TOP: HISTORY SEQUENCER
    group("top", "history sequencer", "open entries", r"u_history/open_entry_q",
          candidates="@u_history.open_valid != 4'd0"),
    group("top", "history sequencer", "position registers", r"u_history/pos_(entry|position)_q",
          candidates="@u_history.open_q != 4'd0"),
    group("top", "history sequencer", "reservation count", r"u_history/count\[",
          candidates="@u_history.opens != 3'd0"),
    group("top", "history sequencer", "trigger registers", r"u_history/trigger_(page|position)_q",
          each("@u_history.trigger_load[{i}]", 4)),
    group("top", "history sequencer", "fine lookup flops", r"u_history/fine_(page|set|tag|depth)_q",
          each("@u_history.gen_fine[{i}].flop_free", 4),
          each("@u_history.even_win[{i}] || @u_history.odd_win[{i}]", 4)),
    group("top", "history sequencer", "check page", r"u_history/check_page", candidates="@u_history.allocate"),
    group("top", "link buffers", "close buffers, head", r"u_history/gen_close\[\d+\]\.u_close_buffer/head_data",
          *CLOSE_HEAD),
    group("top", "link buffers", "close buffers, tail", r"u_history/gen_close\[\d+\]\.u_close_buffer/tail_data",
          each("@u_history.gen_close[{i}].u_close_buffer.push", 4)),
    group("top", "walkers", "walker state", r"u_history/gen_walker\[\d+\]\.u_walker/",
          candidates=each("@u_history.gen_walker[{i}].u_walker.busy_q || @u_history.walker_start[{i}]", 12)),
    group("top", "SRAM collars", "ring bypass registers", r"u_history/u_ring_(even|odd)/bypass_q",
          ["@u_history.u_ring_even.test_mode", "@u_history.u_ring_odd.test_mode"]),

    # TOP: ISSUE
    group("top", "link buffers", "replay input buffers, head", r"u_issue/gen_input\[\d+\]\.u_input_buffer/head_data",
          *INPUT_HEAD),
    group("top", "link buffers", "replay input buffers, tail", r"u_issue/gen_input\[\d+\]\.u_input_buffer/tail_data",
          each("@u_issue.gen_input[{i}].u_input_buffer.push", 4)),
    group("top", "issue", "duplicate filter lines", r"u_issue/gen_slot\[\d+\]\.line_q",
          each("@u_issue.staging[{i}]", 33), gated=True),
    group("top", "issue", "filter staging pointer", r"u_issue/staging\[", "@u_issue.load"),
    group("top", "issue", "filter valid bits", r"u_issue/recent_valid\[",
          candidates="@u_issue.recent_valid != (@u_issue.recent_valid | @u_issue.staging)"),
    group("top", "issue", "prefetch register", r"u_issue/pf_data_q", "@u_issue.pf_load",
          "@u_issue.pf_load && (@u_issue.spare_valid_q || @u_issue.load)"),
    group("top", "issue", "spare register", r"u_issue/spare_data_q", "!@u_issue.spare_valid_q",
          "!@u_issue.spare_valid_q && @u_issue.load && !@u_issue.pf_load"),

    # TOP: CORE REGISTERS
    group("top", "core registers", "event counters", r"u_core_regs/count_\w+_q",
          candidates=[f"@u_core_regs.ev_{event}_q != 0" for event in COUNTER_EVENTS]),
    group("top", "core registers", "event registers", r"u_core_regs/ev_\w+_q"),
    group("top", "core registers", "configuration copy", r"u_core_regs/cfg_(source_mask|ctrl|walk_budget)_q",
          "@u_core_regs.cfg_take"),
    group("top", "core registers", "access read data", r"u_core_regs/access_rdata_q",
          "@u_core_regs.access_req_sync && @u_core_regs.access_taken_q && !@u_core_regs.access_ack_q"),

    # TOP: AHB-LITE REGISTERS, ON HCLK
    group("top", "AHB registers", "configuration transfer", r"u_ahb/cfg_data_q", "@u_ahb.cfg_send", clock="hclk"),
    group("top", "AHB registers", "configuration registers", r"u_ahb/(ctrl|mask_lo|mask_hi|budget)_q",
          "@u_ahb.cfg_write", clock="hclk"),
    group("top", "AHB registers", "read data", r"u_ahb/hrdata_q", "@u_ahb.state_q != 2'd0", clock="hclk"),
    group("top", "AHB registers", "address phase", r"u_ahb/phase_", "@u_ahb.address_valid", clock="hclk"),

    # TOP: BIST
    group("top", "BIST", "ring engines", r"u_bist/u_(even|odd)/",
          candidates=[f"@u_bist.u_{e}.busy_q || @u_bist.u_{e}.running_q || @u_bist.march_start_q"
                      for e in ("even", "odd")]),
    group("top", "BIST", "controller", r"u_bist/(cycles_q|drain_q|state_q)",
          candidates="@u_bist.busy_q || @u_bist.accept_start"),
]

# GATING PLAN
# Each item gates the groups it names at either level. Its gain is the flops' internal
# power times the share of cycles their gate stays shut, less the gates' own power. The
# clock tree item is the leaf buffers' power shared to those flops, times the same share.
PLAN = [
    ("gate the page table's offsets, counts and ages, one gate an entry",
     ["entry offsets", "entry counts", "entry ages"]),
    ("gate each drop queue while it is empty and not pushed",
     ["close buffer", "close update queue", "coarse queue", "fine queue", "feedback queue"]),
    ("gate the slice's pipeline and port registers on their valid bits",
     ["input register", "position input register", "reservation count copy", "compare registers",
      "write registers", "feedback input register", "operands, cycle A", "read words, cycle A+1",
      "replay load, cycle A+2", "trigger flop", "output buffer"]),
    ("hold test logic still: BIST engines and controller gated on busy",
     ["engines", "ring engines", "controller"]),
    ("hold test logic still: collar bypass registers gated on test_mode",
     ["bypass registers", "ring bypass registers"]),
    ("gate the walkers on busy", ["walker state"]),
    ("gate the top's link buffers on a beat", ["close buffers, head", "close buffers, tail",
                                               "replay input buffers, head", "replay input buffers, tail"]),
    ("gate the sequencer's trigger, fine lookup and position registers",
     ["trigger registers", "fine lookup flops", "check page", "open entries", "position registers",
      "reservation count"]),
    ("gate the counters and the configuration, access and AHB-Lite registers",
     ["event counters", "configuration copy", "access read data", "configuration transfer",
      "configuration registers", "read data", "address phase"]),
    ("gate the intake and issue registers",
     ["feedback port register", "feedback link flop", "filter staging pointer", "filter valid bits",
      "prefetch register", "spare register"]),
]

LEVEL_MODULE = {"slice": "tpf_slice", "top": "tpf_top"}
SLICES = 4


def fail(message):
    print(f"FAIL load_share: {message}")
    sys.exit(1)


# RTL SIGNALS
# Every name an enable uses must be declared where its path leads, so that a renamed signal
# stops the run here and not as a count of zero.
def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[found.group(1)] = found.group(2)
    return modules


def child_module(modules, module, instance):
    text = modules[module]
    for found in re.finditer(r"^\s*(\w+)\s*(#\s*\((?:[^;]*?)\))?\s*(\w+)\s*\(", text, flags=re.M):
        if found.group(3) == instance and found.group(1) in modules:
            return found.group(1)
    return None


def declared(text, name):
    return re.search(rf"\b(input|output|inout|wire|reg|logic|integer)\b[^;]*?\b{re.escape(name)}\b", text) is not None


def check_signal(modules, level, reference):
    module = LEVEL_MODULE[level]
    parts = [re.sub(r"\[.*$", "", part) for part in reference.split(".")]
    for part in parts[:-1]:
        child = child_module(modules, module, part)
        if child is not None:
            module = child
        elif not re.search(rf"\bbegin\s*:\s*{re.escape(part)}\b", modules[module]):
            return f"no instance or block {part} in {module}"
    if not declared(modules[module], parts[-1]):
        return f"no signal {parts[-1]} in {module}"
    return None


def conditions(entry):
    return [("enable", entry["enables"] or []), ("candidate", entry["candidates"] or [])]


def check_groups(modules):
    missing = {}
    for entry in GROUPS:
        for kind, expressions in conditions(entry):
            for expression in expressions:
                for reference in re.findall(r"@([\w.\[\]]+)", expression):
                    problem = check_signal(modules, entry["level"], reference.rstrip("."))
                    if problem:
                        missing.setdefault((entry["level"], entry["name"], kind, problem), reference)
    if missing:
        for (level, name, kind, problem), reference in sorted(missing.items()):
            print(f"{level} group '{name}', {kind} {reference}: {problem}")
        fail(f"{len(missing)} enables of register groups name signals that the RTL lacks")


# PROBE
def probe_text(bench_top, from_ns, to_ns):
    lines = ["`timescale 1ns/1ps", "module load_share_probe;"]
    counters = []
    for clock in ("clk_core", "hclk"):
        body = []
        for index, entry in enumerate(GROUPS):
            if entry["clock"] != clock:
                continue
            scopes = [f"{bench_top}.dut.u_slice{s}." for s in range(SLICES)] if entry["level"] == "slice" \
                else [f"{bench_top}.dut."]
            for copy, scope in enumerate(scopes):
                for kind, expressions in conditions(entry):
                    for part, expression in enumerate(expressions):
                        counter = f"{kind}_{index}_{copy}_{part}"
                        counters.append((counter, kind, index, copy, part))
                        body.append(f"      {counter} += (({expression.replace('@', scope)}) === 1'b1);")
        lines.append(f"  longint cycles_{clock} = 0;")
        lines.append(f"  always @(posedge {bench_top}.dut.{clock}) begin")
        lines.append(f"    if ($realtime > {from_ns} && $realtime <= {to_ns}) begin")
        lines.append(f"      cycles_{clock}++;")
        lines += body
        lines += ["    end", "  end"]
    lines.insert(2, "  longint " + ", ".join(f"{name} = 0" for name, *_ in counters) + ";")
    lines.append("  final begin")
    lines.append('    $display("LOAD_SHARE cycles clk_core %0d hclk %0d", cycles_clk_core, cycles_hclk);')
    for name, kind, index, copy, part in counters:
        lines.append(f'    $display("LOAD_SHARE {kind} {index} {copy} {part} %0d", {name});')
    lines += ["  end", "endmodule", f"bind {bench_top} load_share_probe load_share_probe();", ""]
    return "\n".join(lines)


# SIMULATION
def simulator_command():
    if os.environ.get("SIM"):
        return f"{os.environ['SIM']} {os.environ.get('SIM_FLAGS', '')}".strip()
    make_include = Path("tools/tools.mk")
    if not make_include.is_file():
        fail("no SIM in the environment and no tools/tools.mk")
    values = dict(re.findall(r"^(SIM|SIM_FLAGS)\s*\?=\s*(.*?)\s*$", make_include.read_text(), flags=re.M))
    if "SIM" not in values:
        fail("tools/tools.mk sets no SIM")
    return f"{values['SIM']} {values.get('SIM_FLAGS', '')}".strip()


def run_simulation(args, design, files, work):
    bench = design["bench"]
    timescale = bench.get("timescale") or "1ns/1ps"
    plusargs = shlex.split(args.plusargs) + [f"+period_ns={args.period_ns}"]
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    command = shlex.split(args.sim)
    log = work / "sim.log"

    # Sign-off's own simulator builds first and runs the bench with its seed, which gives the
    # stimulus that sign-off's activity came from.
    if Path(command[0]).name == "verilator":
        build = command + ["--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint",
                           "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                           "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(work / "obj"),
                           "--top-module", bench["top"], "-o", "bench", "-j", str(args.jobs), "-f", str(file_list)]
        result = execute(build, work / "build.log", args.timeout)
        if result.returncode != 0:
            print("\n".join(result.stdout.splitlines()[-15:]))
            fail(f"the bench did not build, log {work / 'build.log'}")
        command = [str(work / "obj" / "bench"), f"+verilator+seed+{args.seed}"] + plusargs
    else:
        command = command + ["-f", str(file_list), "--top", bench["top"], "--timescale", timescale,
                             "--seed", str(args.seed)] + plusargs
    result = execute(command, log, args.timeout)
    if result.returncode != 0 or not re.search(r"^BENCH PASS", result.stdout, flags=re.M):
        print("\n".join(result.stdout.splitlines()[-15:]))
        fail(f"the bench did not pass (exit {result.returncode}), log {log}")
    return result.stdout


def execute(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        fail(f"no simulator {command[0]}")
    log.write_text(" ".join(shlex.quote(c) for c in command) + "\n" + result.stdout)
    return result


def read_counts(output):
    found = re.search(r"^LOAD_SHARE cycles clk_core (\d+) hclk (\d+)", output, flags=re.M)
    if not found:
        fail("the probe printed no cycle count")
    cycles = {"clk_core": int(found.group(1)), "hclk": int(found.group(2))}
    hits = {}
    for kind, index, copy, part, count in re.findall(r"^LOAD_SHARE (enable|candidate) (\d+) (\d+) (\d+) (\d+)",
                                                     output, flags=re.M):
        hits[(kind, int(index), int(copy), int(part))] = int(count)
    shares = {}
    for index, entry in enumerate(GROUPS):
        total = cycles[entry["clock"]]
        if total == 0:
            fail(f"no {entry['clock']} edge in the window")
        copies = SLICES if entry["level"] == "slice" else 1
        for kind, expressions in conditions(entry):
            if not expressions:
                shares[(kind, index)] = [1.0] * copies if kind == "enable" else None
                continue
            values = []
            for copy in range(copies):
                keys = [(kind, index, copy, part) for part in range(len(expressions))]
                if any(key not in hits for key in keys):
                    fail(f"no count for group '{entry['name']}'")
                values.append(sum(hits[key] for key in keys) / (len(keys) * total))
            shares[(kind, index)] = values
    return cycles, shares


# NETLIST COUNTS AND POWER
def stem(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))


def netlist_groups(design, level):
    entries = [(index, entry) for index, entry in enumerate(GROUPS) if entry["level"] == level]
    leaf = design.leaf_clock_power()
    result = {}
    claimed = set()
    for index, entry in entries:
        flops = [name for name, instance in design.instances.items()
                 if instance["kind"] == "register" and re.match(entry["flops"], name)]
        if not flops:
            fail(f"group '{entry['name']}' matches no flop of {design.run}")
        twice = claimed.intersection(flops)
        if twice:
            fail(f"flop {sorted(twice)[0]} is in two groups")
        claimed.update(flops)
        gated = sum(design.gated(name) for name in flops)
        if gated != (len(flops) if entry["gated"] else 0):
            fail(f"group '{entry['name']}': {gated} of {len(flops)} flops are behind a clock gate in the netlist")
        result[index] = {"flops": len(flops),
                         "internal": sum(design.rows[name]["internal"] for name in flops),
                         "leaf": sum(leaf.get(name, 0.0) for name in flops)}

    # Any other register name with 16 flops or more is a group this table lacks.
    left = defaultdict(int)
    for name, instance in design.instances.items():
        if instance["kind"] == "register" and name not in claimed:
            left[stem(name)] += 1
    large = sorted(name for name, count in left.items() if count >= 16)
    if large:
        fail(f"registers of 16 flops or more in no group: {', '.join(large)}")
    gates = [design.rows[name]["total"] for name, instance in design.instances.items() if instance["kind"] == "gate"]
    if not gates:
        fail(f"no clock gate in {design.run} to price a new one")
    return result, sum(gates) / len(gates), sum(left.values())


def main():
    parser = argparse.ArgumentParser(description="share of workload cycles in which each register group loads")
    parser.add_argument("--design", required=True, type=Path, help="design JSON with the bench")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--from-ns", required=True, type=float)
    parser.add_argument("--to-ns", required=True, type=float)
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--sim", default=None, help="simulator command; default SIM and SIM_FLAGS")
    parser.add_argument("--models", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms/asap7/verilog/stdcell", help="folder of the kit's cell models")
    parser.add_argument("--work", type=Path, default=None)
    parser.add_argument("--slice-run", type=Path, help="sign-off run of the slice, for flop counts and power")
    parser.add_argument("--top-run", type=Path, help="sign-off run of the top, for flop counts and power")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.sim = args.sim or simulator_command()

    if not args.design.is_file():
        fail(f"no {args.design}")
    design = json.loads(args.design.read_text())
    bench = design.get("bench") or {}
    sources = list(dict.fromkeys(design["files"] + bench.get("files", [])))
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        fail(f"no {missing[0]}")
    modules = read_modules(sources)
    for module in LEVEL_MODULE.values():
        if module not in modules:
            fail(f"no module {module} among the design's files")
    check_groups(modules)

    # Macro models beside the bench, and the kit's register and clock gate models
    bench_dir = Path(bench["files"][-1]).parent
    models = [bench_dir / "sram" / f"{macro}.v" for macro in design.get("macros", [])
              if (bench_dir / "sram" / f"{macro}.v").is_file()]
    cells = sorted(args.models.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if not cells:
        fail(f"no register models in {args.models}")

    work = args.work or Path("build/load_share") / f"{args.design.stem}_{args.period_ns:g}"
    work.mkdir(parents=True, exist_ok=True)
    probe = work / "load_share_probe.sv"
    probe.write_text(probe_text(bench["top"], args.from_ns, args.to_ns))
    output = run_simulation(args, design, [str(p) for p in models + cells] + sources + [str(probe)], work)
    cycles, shares = read_counts(output)

    figures = dict(re.findall(r"^FIGURE (workload_start_ns|workload_end_ns) (\d+)", output, flags=re.M))
    window = (f"{args.from_ns:g}", f"{args.to_ns:g}")
    if (figures.get("workload_start_ns"), figures.get("workload_end_ns")) != window:
        fail(f"the bench's workload window is {figures}, the window asked for {window}")

    # NETLISTS
    netlist = {}
    for level, run in (("slice", args.slice_run), ("top", args.top_run)):
        if run is not None:
            netlist[level] = netlist_groups(power_units.Design(run), level)

    # Only the levels whose runs are given, or every level without runs
    levels = set(netlist) or set(LEVEL_MODULE)
    rows = []
    gains = {}
    for index, entry in enumerate(GROUPS):
        if entry["level"] not in levels:
            continue
        load = shares[("enable", index)]
        used = shares[("candidate", index)] or load
        gates = len(entry["candidates"] or entry["enables"] or [None])
        counts, gate_mw, _ = netlist.get(entry["level"], ({}, 0.0, 0))
        found = counts.get(index)
        row = [entry["level"], entry["unit"], entry["name"], str(found["flops"]) if found else "",
               "yes" if entry["gated"] else "no", f"{100.0 * load[0]:.1f}",
               f"{100.0 * used[0]:.1f}" if entry["candidates"] else "",
               f"{100.0 * sum(used) / len(used):.1f}" if len(used) > 1 else ""]
        if found and not entry["gated"]:
            cost = gates * gate_mw
            gains[index] = {"flops": found["internal"] * (1.0 - used[0]) - cost,
                            "leaf": found["leaf"] * (1.0 - used[0])}
            row += [f"{found['internal']:.4f}", f"{found['leaf']:.4f}", str(gates),
                    f"{gains[index]['flops']:.4f}", f"{gains[index]['flops'] + gains[index]['leaf']:.4f}"]
        elif found:
            row += [f"{found['internal']:.4f}", f"{found['leaf']:.4f}", "", "", ""]
        else:
            row += ["", "", "", "", ""]
        rows.append(row)

    print(f"Window {args.from_ns:g} to {args.to_ns:g} ns: {cycles['clk_core']} clk_core edges, "
          f"{cycles['hclk']} hclk edges; bench {args.design}, period {args.period_ns:g} ns, simulator {args.sim}.")
    counters = re.search(r"^counters: .*$", output, flags=re.M)
    if counters:
        print(f"Bench {counters.group(0)}")
    for level, (counts, gate_mw, left) in netlist.items():
        print(f"{level}: a clock gate draws {gate_mw * 1000.0:.2f} uW on average; {left} flops are in no group.")
    print()
    print(power_units.list_table(
        "Register groups: share of window cycles in which the group loads and in which a candidate gate "
        "would open (%, the first copy, and for the slice the mean of its four copies); for the first copy "
        "its flops' internal power, their share of the leaf clock buffers, and the gain of gating (mW)",
        ["level", "unit", "group", "flops", "gated", "load share", "use share", "share, four slices",
         "internal", "leaf clock", "gates", "gain", "gain with leaf clock"], rows))
    enables = []
    for entry in GROUPS:
        if entry["level"] not in levels:
            continue
        for kind, expressions in conditions(entry):
            if expressions:
                enables.append([entry["level"], entry["name"], kind, len(expressions),
                                f"``{expressions[0].replace('@', '')}``"])
    print(power_units.list_table("Enables and candidate enables (the first of each group)",
                                 ["level", "group", "kind", "count", "expression"],
                                 [[str(cell) for cell in row] for row in enables]))
    if len(netlist) == 2:
        print(plan_table(gains))


def plan_table(gains):
    names = defaultdict(list)
    for index, entry in enumerate(GROUPS):
        names[entry["name"]].append(index)
    items = []
    leaf = {"slice": 0.0, "top": 0.0}
    planned = set()
    for item, groups in PLAN:
        gain = {"slice": 0.0, "top": 0.0}
        idled = {"slice": 0.0, "top": 0.0}
        units = []
        for name in groups:
            if name not in names:
                fail(f"plan item '{item}' names no group '{name}'")
            for index in names[name]:
                if GROUPS[index]["gated"] or index in planned:
                    fail(f"plan item '{item}': group '{name}' is gated already or planned twice")
                planned.add(index)
                level = GROUPS[index]["level"]
                gain[level] += gains[index]["flops"]
                idled[level] += gains[index]["leaf"]
                units.append(GROUPS[index]["unit"])
        for level in leaf:
            leaf[level] += idled[level]
        items.append((item, ", ".join(dict.fromkeys(units)), gain, SLICES * idled["slice"] + idled["top"]))
    items.append(("clock tree: leaf buffers idled by the gates above", "clock tree", leaf, None))
    items.sort(key=lambda item: -(SLICES * item[2]["slice"] + item[2]["top"]))
    rows = []
    for item, units, gain, idled in items:
        rows.append([item, units, f"{gain['slice']:.3f}", f"{gain['top']:.3f}",
                     f"{SLICES * gain['slice'] + gain['top']:.3f}", f"{idled:.3f}" if idled is not None else ""])
    total = {level: sum(gain[level] for _, _, gain, _ in items) for level in ("slice", "top")}
    rows.append(["all items", "", f"{total['slice']:.3f}", f"{total['top']:.3f}",
                 f"{SLICES * total['slice'] + total['top']:.3f}", ""])
    return power_units.list_table("Gating plan, largest first: gain in mW per slice, at the top and for the engine "
                                  "(four slices and the top), and the engine's leaf clock power that each item "
                                  "idles, which the clock tree row adds up",
                                  ["item", "units", "slice", "top", "engine", "of it leaf clock"], rows)

if __name__ == "__main__":
    main()
