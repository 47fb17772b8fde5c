#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

GATE_MODULE = "tpf_clock_gate"
FLOP_TYPES = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre")
RESET_PORTS = {"$sdff": "SRST", "$sdffe": "SRST", "$sdffce": "SRST", "$adff": "ARST", "$adffe": "ARST",
               "$aldff": "AD", "$aldffe": "AD", "$dffsr": "CLR", "$dffsre": "CLR"}
RESET_NAME = re.compile(r"(rst|reset)\w*_n$|resetn$")

# UNUSED STATE
# Gated registers without a reset that the interface specification leaves undefined until
# written. Each is judged only while its condition is 1, and then only in the part given
# (the whole register if none), because no port or control output reads it otherwise.
# {instance} is the path of the module instance, {scope} that of the register's own
# generate block and {0} the block's index. A register with a reset is never excused: a
# gate held closed through reset leaves it unknown.
UNUSED_WHILE = (
    ("tpf_page_table", r"g_entry\[(\d+)\]\.page_q", "{instance}.valid_q[{0}]", None,
     "a free entry holds no page, and the page compare and the close mux take it only with "
     "valid_q and the close select"),
    ("tpf_page_table", r"g_entry\[(\d+)\]\.position_q", "{instance}.valid_q[{0}] && {instance}.known_q[{0}]", None,
     "the ring position arrives two cycles after the open, and the stale test takes it only "
     "with known_q"),
    ("tpf_replay", r"g_slot\[(\d+)\]\.(page_q|confidence_q|depth_q|left_q)", "{instance}.slot_valid_q[{0}]", None,
     "a free stream slot holds no record, and the emit mux and the slot update take only a "
     "valid slot"),
    ("tpf_replay", r"g_slot\[(\d+)\]\.list_q", "{instance}.slot_valid_q[{0}]",
     "{scope}.list_q & ((60'd1 << (6 * {scope}.left_q)) - 60'd1)",
     "a free stream slot holds no record, and a record's offsets above its line count are "
     "undefined, so only the left_q lowest offsets of a valid slot are emitted"),
    ("tpf_issue", r"gen_slot\[(\d+)\]\.line_q", "{instance}.recent_valid[{0}] && !{instance}.staging[{0}]", None,
     "a filter slot holds a line once a load has moved the staging register past it, and "
     "the duplicate compare takes it only then"),
    ("tpf_link_buffer", r"head_data", "{instance}.head_valid", None,
     "a buffer's output is taken only with out_valid, and an empty head behind a gate "
     "(HEAD_GATE) keeps its last data"),
    ("tpf_link_buffer", r"tail_data", "{instance}.tail_valid", None,
     "the tail is read only while it holds a beat"),
    ("tpf_walker", r"back_q", "{instance}.rollback_q", None,
     "the rollback position is read only in a rollback, a cycle after a walking cycle loaded it"),
    ("tpf_walker", r"(position_q|behind_q|stop_count_q|sent_q|spent_q)", "{instance}.busy_q", None,
     "an idle walker's position, distance and counts are loaded in the cycle it starts and "
     "read only while it walks"),
    ("tpf_page_table", r"g_entry\[(\d+)\]\.count_q", "{instance}.valid_q[{0}]", None,
     "a free entry holds no record, and an open loads its count"),
    ("tpf_page_table", r"g_entry\[(\d+)\]\.g_offset\[(\d+)\]\.offset_q",
     "{instance}.valid_q[{0}] && {instance}.entry_count[{0}] > {1}", None,
     "an entry's offsets above its count are undefined, and the offset search and the close "
     "take only those below it"),
    ("tpf_drop_queue", r"u_close\.u_queue\.g_entry\[(\d+)\]\.entry_q", "{instance}.u_close.u_queue.valid_q[{0}]",
     "{{{scope}.entry_q[101:64], {scope}.entry_q[63:4] & ((60'd1 << (6 * {scope}.entry_q[3:0])) - 60'd1), "
     "{scope}.entry_q[3:0]}}",
     "a close update carries its record's offsets (bits 63:4) with those above its count "
     "undefined, so only the count's lowest offsets of a valid entry are judged"),
    ("tpf_drop_queue", r"g_entry\[(\d+)\]\.entry_q", "{instance}.valid_q[{0}]", None,
     "an entry above the queue's top holds no beat, and the head is taken only with head_valid"),
    ("tpf_sram_collar", r"bypass_q", "{instance}.test_mode", None,
     "the bypass register loads and is read only in test mode"),
    ("tpf_intake", r"fb_link_(set|tag|kind)_q", "|{instance}.fb_link_valid_q", None,
     "the feedback link's fields are taken only with a valid bit"),
) + tuple(
    ("tpf_history", rf"trigger_{name}_q\[{width * (s + 1) - 1}:{width * s}\]", f"{{instance}}.trigger_valid_q[{s}]",
     None, "a slice's trigger page and position are read only while its trigger is valid")
    for s in range(4) for name, width in (("page", 34), ("position", 12))
)


def fail(message):
    print(f"FAIL gated_registers: {message}")
    sys.exit(1)


# STUBS
# Cell and SRAM models hold simulation code that synthesis front ends refuse, so each
# module is reduced to its parameters and port declarations.
def stubs(paths):
    text_out = []
    for path in paths:
        text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive", "", Path(path).read_text(), flags=re.S | re.M)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            head, body = match[2].split(";", 1)
            ports = set(re.findall(r"\w+", head.split("(", 1)[1])) if "(" in head else set()
            lines = []
            for statement in body.split(";"):
                statement = statement.strip()
                declaration = re.match(r"(input|output|inout)\b(.*)", statement, flags=re.S)
                if re.match(r"parameter\b", statement):
                    lines.append(statement + ";")
                elif declaration:
                    names = [item.split()[-1] for item in re.sub(r"\[[^\]]*\]", "", declaration[2]).split(",")
                             if item.strip()]
                    if names and all(name in ports for name in names):
                        lines.append(re.sub(r"\b(reg|wire)\b", "", statement) + ";")
            text_out.append(f"module {match[1]}{head};\n  " + "\n  ".join(lines) + "\nendmodule\n")
    return "\n".join(text_out)


# ELABORATION
def elaborate(top, rtl, models, work):
    stub_file = work / "model_stubs.v"
    stub_file.write_text(stubs(models))
    netlist = work / f"{top}_flat.json"
    script = (f"read_slang --top {top} --empty-blackboxes --blackboxed-module {GATE_MODULE} "
              f"{' '.join(str(path) for path in rtl)} {stub_file}; hierarchy -top {top}; proc; flatten; "
              f"setattr -set keep 1 t:$*dff* t:$memwr_v2; opt_clean; "
              f"write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (work / "elaborate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"elaboration failed, log {work / 'elaborate.log'}")
    module = json.loads(netlist.read_text())["modules"].get(top)
    if module is None:
        fail(f"no module {top} after elaboration")
    return module


def drivers(cells):
    """Combinational driver cell of every bit."""
    driven = {}
    for name, cell in cells.items():
        if cell["type"] in FLOP_TYPES or not cell["type"].startswith("$"):
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driven[bit] = name
    return driven


def reaches_reset(bits, cells, driven, names):
    """Whether a reset input (rst_n and its kin) lies in the combinational fan-in of bits."""
    seen = set()
    pending = [bit for bit in bits if isinstance(bit, int)]
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if any(RESET_NAME.search(name.rsplit(".", 1)[-1]) for name in names.get(bit, ())):
            return True
        cell = driven.get(bit)
        if cell is None:
            continue
        for port, direction in cells[cell]["port_directions"].items():
            if direction == "input":
                pending += [item for item in cells[cell]["connections"][port] if isinstance(item, int)]
    return False


def reset_in_data(bits, cells, driven, names, depth=8):
    """Whether the multiplexers that feed bits load a constant under a reset condition."""
    pending = [(bit, 0) for bit in bits if isinstance(bit, int)]
    seen = set()
    while pending:
        bit, level = pending.pop()
        cell = driven.get(bit)
        if cell is None or cell in seen or level > depth or cells[cell]["type"] not in ("$mux", "$pmux"):
            continue
        seen.add(cell)
        connections = cells[cell]["connections"]
        inputs = [connections["A"]] + ([connections["B"]] if cells[cell]["type"] == "$mux" else
                                       [connections["B"][i:i + len(connections["A"])]
                                        for i in range(0, len(connections["B"]), len(connections["A"]))])
        if any(all(not isinstance(item, int) for item in data) for data in inputs) and \
                reaches_reset(connections["S"], cells, driven, names):
            return True
        for data in inputs:
            pending += [(item, level + 1) for item in data if isinstance(item, int)]
    return False


def register_name(cell_name, cell, names):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    candidates = {}
    for bit in cell["connections"]["Q"]:
        for name in names.get(bit, ()):
            candidates[name] = candidates.get(name, 0) + 1
    if not candidates:
        fail(f"register cell {cell_name} drives no named net")
    return min(candidates, key=lambda name: (-candidates[name], name.count("$"), len(name)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tpf_top")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[], help="cell and SRAM models, read as port lists")
    parser.add_argument("--clock", action="append", default=[], help="clock port of the top")
    parser.add_argument("--scope", default="dut", help="path of the top's instance in the stimulus")
    parser.add_argument("--out", required=True, help="include file for the stimulus")
    args = parser.parse_args()

    for path in args.rtl + args.model:
        if not Path(path).is_file():
            fail(f"no file {path}")
    out = Path(args.out)
    work = out.parent
    work.mkdir(parents=True, exist_ok=True)
    module = elaborate(args.top, args.rtl, args.model, work)
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)

    # GATES AND THEIR REGISTERS
    gates = {cell["connections"]["gclk"][0]: name for name, cell in cells.items() if cell["type"] == GATE_MODULE}
    if not gates:
        fail(f"no {GATE_MODULE} instance in {args.top}")
    clock_bits = {bit for port in args.clock for bit in module["ports"].get(port, {}).get("bits", [])}
    if args.clock and len(clock_bits) != len(args.clock):
        fail(f"{args.top} lacks a clock port of {' '.join(args.clock)}")
    driven = drivers(cells)
    registers = {}
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK", [None])[0]
        if cell["type"] not in FLOP_TYPES + ("$memwr_v2",) or not isinstance(clock, int):
            continue
        if clock not in gates:
            if clock_bits and clock not in clock_bits:
                where = names.get(clock, ["an unnamed net"])[0]
                fail(f"{name} is clocked by {where}, neither a clock port nor a {GATE_MODULE} output")
            continue
        if cell["type"] == "$memwr_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\$")
            fail(f"memory {memory} is written on the gated clock of {gates[clock]}, which this check cannot list")
        register = register_name(name, cell, names)
        reset_port = RESET_PORTS.get(cell["type"])
        has_reset = (bool(reset_port) and reaches_reset(cell["connections"][reset_port], cells, driven, names)) or \
            reset_in_data(cell["connections"]["D"], cells, driven, names)
        source = cell.get("attributes", {}).get("src", "")
        owner = Path(source.split(":", 1)[0]).stem if source else ""
        entry = registers.setdefault(register, {"width": 0, "reset": False, "gate": gates[clock], "module": owner})
        entry["width"] += len(cell["connections"]["Q"])
        entry["reset"] = entry["reset"] or has_reset
    if not registers:
        fail(f"no register is clocked by any of the {len(gates)} {GATE_MODULE} outputs")

    # CONDITIONS
    lines = []
    listing = []
    excused = 0
    for register, entry in sorted(registers.items()):
        condition = "1'b1"
        part = f"{args.scope}.{register}"
        reason = "must be known"
        if entry["reset"]:
            reason = "has a reset, must be known"
        else:
            for owner, pattern, when, judged, why in UNUSED_WHILE:
                match = re.search(rf"(^|\.){pattern}$", register)
                if owner == entry["module"] and match:
                    index = match.groups()[1:]
                    places = {"instance": register[: match.start()], "scope": register.rsplit(".", 1)[0]}
                    scoped = {key: ".".join(filter(None, [args.scope, value])) for key, value in places.items()}
                    condition = when.format(*index, **scoped)
                    if judged:
                        part = judged.format(*index, **scoped)
                    reason = (f"judged while {when.format(*index, **places)}"
                              f"{', in part' if judged else ''}: {why}")
                    excused += 1
                    break
        lines.append(f'    gated_register("{register}", $isunknown({part}), {condition}, when);')
        listing.append(f"{register} {entry['width']} bits, gate {entry['gate']}, {reason}")

    out.write_text(f"localparam GATED_REGISTERS = {len(registers)};\n\n"
                   "task automatic check_gated_registers(input string when);\n"
                   + "\n".join(lines) + "\nendtask\n\n"
                   "task automatic unknown_gated_registers;\n"
                   + "\n".join(f"    {args.scope}.{register} = 'x;" for register in sorted(registers))
                   + "\nendtask\n")
    (work / "gated_registers.txt").write_text("\n".join(listing) + "\n")
    with_reset = sum(entry["reset"] for entry in registers.values())
    print(f"gated_registers: {len(gates)} clock gates, {len(registers)} registers behind them "
          f"({sum(entry['width'] for entry in registers.values())} bits), {with_reset} with a reset, "
          f"{excused} allowed unknown while unused, list {work / 'gated_registers.txt'}")


if __name__ == "__main__":
    main()
