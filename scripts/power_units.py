#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# UNITS BY INSTANCE NAME
# First match wins. Synthesis keeps the hierarchy in the names of registers, clock gates
# and macros, and Design.place() puts the other cells by their connections.
UNIT_PREFIXES = [
    (r"u_(index|record)/u_way[01]/u_sram/", "macros"),
    (r"u_history/u_ring_(even|odd)/u_sram/", "macros"),
    (r"u_(index|record)/u_way[01]/", "SRAM collars"),
    (r"u_history/u_ring_(even|odd)/", "SRAM collars"),
    (r"u_close/u_(buffer|queue)/", "drop queues"),
    (r"u_index/u_(coarse|fine|feedback)_queue/", "drop queues"),
    (r"u_history/gen_close\[\d+\]\.u_close_buffer/", "link buffers"),
    (r"u_issue/gen_input\[\d+\]\.u_input_buffer/", "link buffers"),
    (r"u_history/gen_walker\[\d+\]\.u_walker/", "walkers"),
    (r"u_page_table/", "page table"),
    (r"u_replay/", "replay streams"),
    (r"u_index/", "index"),
    (r"u_record/", "record"),
    (r"u_close/", "close"),
    (r"u_intake/", "intake"),
    (r"u_history/", "history sequencer"),
    (r"u_issue/", "issue"),
    (r"u_bist/", "BIST"),
    (r"bist_(start|busy|seen)_q\$", "BIST"),
    (r"u_ahb/", "AHB registers"),
    (r"u_core_regs/", "core registers"),
    (r"(drops_q\[\d+\]|pos_ready_q)\$", "other"),
    (r"u_(core|ahb)_reset_(sync|in_core|in_hclk)/", "other"),
    (r"core_rst_n\$", "other"),
    (r"u_slice[0-3]$", "macros"),
]

# An SRAM's address, data and enable logic is charged to the unit that owns the bank.
MACRO_OWNERS = [
    (r"u_index/", "index"),
    (r"u_record/", "record"),
    (r"u_history/", "history sequencer"),
]

UNITS = ["page table", "replay streams", "index", "record", "close", "drop queues",
         "link buffers", "intake", "walkers", "history sequencer", "issue", "BIST",
         "SRAM collars", "AHB registers", "core registers", "clock tree", "other"]

PHYSICAL_CELLS = r"(FILLER|TAPCELL|DECAP)"


def fail(message):
    print(f"FAIL power_units: {message}")
    sys.exit(1)


def unit_of(name):
    for pattern, unit in UNIT_PREFIXES:
        if re.match(pattern, name):
            return unit
    return None


def owner_of(name):
    for pattern, unit in MACRO_OWNERS:
        if re.match(pattern, name):
            return unit
    return None


# LIBERTY
# Only what placing a cell needs: pin directions, clock pins, and whether the cell is a
# register, a clock gate or a macro.
def read_liberty(path, cells, macro):
    opener = gzip.open if str(path).endswith(".gz") else open
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            text = line.split("/*")[0]
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if found:
                cell = {"pins": {}, "clocks": set(), "kind": "macro" if macro else "comb"}
                cells[found.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)', text)
                if found:
                    pin = found.group(2)
                    cell["pins"].setdefault(pin, None)
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", text)
                if found and pin is not None:
                    cell["pins"][pin] = found.group(1)
                if re.match(r"\s*clock\s*:\s*\"?true", text) and pin is not None:
                    cell["clocks"].add(pin)
                if not macro and re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                    cell["kind"] = "gate"
                if not macro and cell["kind"] == "comb" and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    cell["kind"] = "register"
            depth += text.count("{") - text.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None


def liberty_files(run):
    script = run / "power" / "power.tcl"
    if not script.is_file():
        fail(f"no {script}")
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", script.read_text())
    if not found:
        fail(f"no Liberty list in {script}")
    paths = []
    for path in [Path(p) for p in re.findall(r'"([^"]+)"', found.group(1))]:
        # The macros' Liberty is the run's own copy in power/, even in a moved run folder.
        if path.parent.name == "power" and (run / "power" / path.name).is_file():
            path = run / "power" / path.name
        if not path.is_file():
            fail(f"no Liberty file {path}")
        paths.append(path)
    return paths


# NETLIST
def net_key(token):
    return re.sub(r"\s+", "", token).lstrip("\\")


def split_nets(value):
    value = value.strip()
    if value.startswith("{"):
        return [net_key(part) for part in value[1:-1].split(",") if part.strip()]
    return [net_key(value)] if value else []


def read_netlist(path):
    if not path.is_file():
        fail(f"no {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "wire", "assign", "supply0", "supply1"):
            if head == "assign":
                fail(f"{path}: assign statements are not read ({statement[:60]})")
            continue
        if head in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = net_key(found.group(5))
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = found.group(1)
            ports[name] = found.group(1)
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not found:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, body = found.group(1), net_key(found.group(2)), found.group(3)
        pins = {}
        for pin, value in re.findall(r"(?:^|[\s,])\.([\w$]+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", body):
            pins[pin] = split_nets(value)
        expected = len(re.findall(r"(?:^|[\s,])\.[\w$]+\s*\(", body))
        if len(pins) != expected:
            fail(f"{path}: read {len(pins)} of {expected} pins of {name}")
        instances[name] = {"cell": cell, "pins": pins}
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


# POWER TABLE
def read_instances(path):
    if not path.is_file():
        fail(f"no {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                values = [float(v) * 1000.0 for v in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed number")
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(run):
    path = run / "report.json" if run.is_dir() else run
    if not path.is_file():
        fail(f"no {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        fail(f"{path}: the power check says {status}")
    return report


def figure(report, name):
    value = report["figures"][name]
    return value["value"] if isinstance(value, dict) else value


# CONNECTIVITY
class Design:
    def __init__(self, run):
        self.run = run
        self.report = read_report(run)
        self.rows = read_instances(run / "power" / "instances.tsv")
        self.instances, self.ports = read_netlist(run / "layout" / "final.v")
        self.cells = {}
        macro_libs = {path.resolve() for path in (run / "power").glob("macro*.lib")}
        for path in liberty_files(run):
            read_liberty(path, self.cells, path.resolve() in macro_libs)

        # The netlist leaves out fill cells, which draw nothing.
        unknown = sorted(set(self.instances) - set(self.rows))
        if unknown:
            fail(f"{len(unknown)} instances of final.v are not in instances.tsv, such as {unknown[0]}")
        for name in set(self.rows) - set(self.instances):
            row = self.rows[name]
            if not re.match(PHYSICAL_CELLS, row["cell"]) or row["total"] != 0.0:
                fail(f"instance {name} ({row['cell']}) of instances.tsv is not in final.v")
            self.instances[name] = {"cell": row["cell"], "pins": {}}

        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            if port == "input":
                self.driver[name] = ("<port>", name)
            else:
                self.loads[name].append(("<port>", name))
        for name, instance in self.instances.items():
            cell = self.cells.get(instance["cell"])
            if cell is None:
                if re.match(PHYSICAL_CELLS, instance["cell"]) or not instance["pins"]:
                    instance["kind"] = "physical"
                    continue
                fail(f"no Liberty cell {instance['cell']} for {name}")
            instance["kind"] = cell["kind"]
            inputs = outputs = 0
            for pin, nets in instance["pins"].items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail(f"{instance['cell']} has no pin {pin} in Liberty ({name})")
                for net in nets:
                    if re.match(r"\d+'[bh]", net):
                        continue
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                inputs += direction == "input"
                outputs += direction == "output"
            if instance["kind"] == "comb" and inputs == 1 and outputs == 1:
                instance["kind"] = "buffer"
            if instance["kind"] == "physical" and self.rows[name]["total"] != 0.0:
                fail(f"physical cell {name} draws power")

        self.mark_clock_tree()
        self.place()

    def output_nets(self, name):
        cell = self.cells[self.instances[name]["cell"]]
        return [net for pin, nets in self.instances[name]["pins"].items()
                if cell["pins"][pin] == "output" for net in nets]

    def input_nets(self, name):
        cell = self.cells[self.instances[name]["cell"]]
        return [net for pin, nets in self.instances[name]["pins"].items()
                if cell["pins"][pin] != "output" and pin not in cell["clocks"] for net in nets]

    def clock_pin_nets(self, name):
        cell = self.cells[self.instances[name]["cell"]]
        return [net for pin in cell["clocks"] for net in self.instances[name]["pins"].get(pin, [])]

    # CLOCK TREE
    # Clock nets are found backwards from every clock pin (Liberty 'clock : true') of a
    # register, clock gate or macro, through buffers and inverters and through the clock
    # gates' outputs. The buffers and inverters met on the way and every integrated clock
    # gate are the clock tree. A register is gated when a clock gate lies on its clock path.
    def mark_clock_tree(self):
        self.clock_cells = set()
        self.clock_nets = set()
        pending = []
        for name, instance in self.instances.items():
            if instance["kind"] in ("register", "gate", "macro"):
                pending += self.clock_pin_nets(name)
            if instance["kind"] == "gate":
                self.clock_cells.add(name)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            source, pin = self.driver.get(net, ("<none>", None))
            if source in self.instances:
                kind = self.instances[source]["kind"]
                if kind == "buffer":
                    self.clock_cells.add(source)
                    pending += self.input_nets(source)
                elif kind == "gate":
                    pending += self.clock_pin_nets(source)

        self.gated_nets = set()
        pending = [net for name in self.clock_cells if self.instances[name]["kind"] == "gate"
                   for net in self.output_nets(name)]
        while pending:
            net = pending.pop()
            if net in self.gated_nets:
                continue
            self.gated_nets.add(net)
            for load, pin in self.loads.get(net, []):
                if load in self.clock_cells and self.instances[load]["kind"] == "buffer":
                    pending += self.output_nets(load)

    def gated(self, name):
        return any(net in self.gated_nets for net in self.clock_pin_nets(name))

    def leaf_clock_power(self):
        # The power of a clock buffer that drives registers directly, shared among them
        charge = defaultdict(float)
        for name in self.clock_cells:
            if self.instances[name]["kind"] != "buffer":
                continue
            sinks = [load for net in self.output_nets(name) for load, pin in self.loads.get(net, [])
                     if load in self.instances and self.instances[load]["kind"] == "register"]
            if sinks:
                for sink in sinks:
                    charge[sink] += self.rows[name]["total"] / len(sinks)
        return charge

    # PLACING CELLS IN UNITS
    # Registers, clock gates, macros and any other cell with a hierarchical name go by the
    # name (UNIT_PREFIXES), clock buffers and inverters to the clock tree, physical cells to
    # 'other'. Every other cell is shared among the units of the registers, clock gates and
    # macros that its output reaches through logic, evenly at each fan-out. Where the output
    # reaches a port or a hardened block instead, that part goes back along the inputs to
    # the registers that drive the cell. What reaches neither goes to 'other'.
    def endpoint(self, name):
        instance = self.instances[name]
        if instance["kind"] == "macro":
            return owner_of(name)
        return unit_of(name)

    def forward(self, name):
        if name in self.forward_memo:
            return self.forward_memo[name]
        self.forward_memo[name] = None
        shares = defaultdict(float)
        loads = [load for net in self.output_nets(name) for load in self.loads.get(net, [])]
        for load, pin in loads:
            if load == "<port>":
                part = {"<back>": 1.0}
            else:
                kind = self.instances[load]["kind"]
                unit = self.endpoint(load)
                if kind == "physical":
                    continue
                if unit is not None:
                    part = {unit: 1.0}
                elif kind == "macro":
                    part = {"<back>": 1.0}
                elif load in self.clock_cells:
                    part = {"clock tree": 1.0}
                else:
                    part = self.forward(load) or {"<back>": 1.0}
            for unit, share in part.items():
                shares[unit] += share / len(loads)
        if not loads:
            shares["<back>"] = 1.0
        self.forward_memo[name] = dict(shares)
        return self.forward_memo[name]

    def backward(self, name):
        if name in self.backward_memo:
            return self.backward_memo[name]
        self.backward_memo[name] = {"other": 1.0}
        shares = defaultdict(float)
        nets = self.input_nets(name)
        for net in nets:
            source, pin = self.driver.get(net, ("<none>", None))
            if source not in self.instances:
                part = {"other": 1.0}
            else:
                kind = self.instances[source]["kind"]
                unit = self.endpoint(source)
                if unit is not None:
                    part = {unit: 1.0}
                elif kind in ("macro", "physical") or source in self.clock_cells:
                    part = {"other": 1.0}
                else:
                    part = self.backward(source)
            for unit, share in part.items():
                shares[unit] += share / len(nets)
        if not nets:
            shares["other"] = 1.0
        self.backward_memo[name] = dict(shares)
        return self.backward_memo[name]

    def place(self):
        sys.setrecursionlimit(100000)
        self.forward_memo = {}
        self.backward_memo = {}
        self.placement = {}
        self.rules = defaultdict(lambda: [0, 0.0])
        for name, instance in self.instances.items():
            kind = instance["kind"]
            power = self.rows[name]["total"]
            if kind == "physical":
                self.placement[name] = {"other": 1.0}
                self.rules["physical cells (fill, taps, decap)"][0] += 1
                continue
            if kind == "macro":
                self.placement[name] = {"macros": 1.0}
                continue
            if name in self.clock_cells:
                self.placement[name] = {"clock tree": 1.0}
                continue
            unit = unit_of(name)
            if unit == "macros":
                unit = owner_of(name)
            if unit is not None:
                self.placement[name] = {unit: 1.0}
                if unit == "other":
                    self.rules["named: reset synchronizers and slice glue registers"][0] += 1
                    self.rules["named: reset synchronizers and slice glue registers"][1] += power
                continue
            if "/" in name or kind in ("register", "gate"):
                fail(f"no unit for instance {name} ({instance['cell']}); add its prefix to UNIT_PREFIXES")
            shares = dict(self.forward(name) or {"<back>": 1.0})
            back = shares.pop("<back>", 0.0)
            if back > 0.0:
                for unit, share in self.backward(name).items():
                    shares[unit] = shares.get(unit, 0.0) + back * share
            if "other" in shares:
                self.rules["logic reaching no unit from ports or slices, or with no load"][0] += 1
                self.rules["logic reaching no unit from ports or slices, or with no load"][1] += power * shares["other"]
            self.placement[name] = shares


# TABLES
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


FIGURES = [("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
           ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
           ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro")]


def window_of(report):
    for note in report["checks"]["power"].get("notes", []):
        found = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if found:
            return f"{found.group(1)} to {found.group(2)} ns"
    return "whole run"


def standard_cells(report):
    return figure(report, "power_mw") - figure(report, "macro_power_mw")


def figures_table(design, slice_report, baseline, baseline_slice):
    name = design.report.get("name", design.run.name)
    reports = [(window_of(design.report), design.report, slice_report)]
    if baseline is not None:
        reports.append((window_of(baseline), baseline, baseline_slice))
    rows = []
    for key, label in FIGURES:
        rows.append([label] + [mw(figure(report, key)) for _, report, _ in reports])
    rows.append(["standard cells (total less macro)"] + [mw(standard_cells(report)) for _, report, _ in reports])
    if slice_report is not None:
        engine = []
        for _, report, slices in reports:
            engine.append(mw(standard_cells(report) + 4 * standard_cells(slices)) if slices else "")
        rows.append(["engine standard cells (top plus four slices)"] + engine)
    rows.append(["workload_ns (span averaged)"] + [f"{figure(report, 'workload_ns'):.1f}" for _, report, _ in reports])
    header = ["figure (mW)"] + [f"{report.get('name', '')}, {label}" for label, report, _ in reports]
    return list_table(f"Sign-off power figures of {name}", header, rows)


def unit_tables(design, slice_report):
    split = defaultdict(lambda: defaultdict(float))
    for name, shares in design.placement.items():
        instance = design.instances[name]
        kind = instance["kind"]
        column = "flops" if kind == "register" else "clock gates" if kind == "gate" else "rest"
        for unit, share in shares.items():
            split[unit][column] += design.rows[name]["total"] * share
    standard = sum(sum(columns.values()) for unit, columns in split.items() if unit != "macros")

    rows = []
    for unit in UNITS:
        if unit not in split:
            continue
        columns = split.pop(unit)
        total = sum(columns.values())
        rows.append([unit, mw(columns.get("flops", 0.0)), mw(columns.get("clock gates", 0.0)),
                     mw(columns.get("rest", 0.0)), mw(total), f"{100.0 * total / standard:.1f}"])
    split.pop("macros", None)
    if split:
        fail(f"cells placed in unknown units {sorted(split)}")
    rows.append(["standard cells", "", "", "", mw(standard), "100.0"])
    units = list_table("Standard-cell power by unit (mW)",
                       ["unit", "flops", "clock gates", "rest", "total", "% of standard cells"], rows)

    # MACROS
    macros = defaultdict(lambda: [0, 0.0])
    for name, instance in design.instances.items():
        if instance["kind"] == "macro":
            macros[instance["cell"]][0] += 1
            macros[instance["cell"]][1] += design.rows[name]["total"]
    reported = figure(design.report, "macro_power_mw")
    slices = macros.pop("tpf_slice", None)
    rows = [[cell, str(count), mw(power), mw(power / count)] for cell, (count, power) in sorted(macros.items())]
    sram = sum(power for count, power in macros.values())
    slice_power = 0.0
    if slices is not None:
        if slice_report is None:
            fail("a top needs --slice-run, the slice run whose power its report charges to each slice")
        each = figure(slice_report, "power_mw")
        noted = [float(n) for note in design.report["checks"]["power"].get("notes", [])
                 for n in re.findall(r"each tpf_slice counts with the ([\d.]+) mW", note)]
        if noted and abs(noted[0] - each) > 0.051:
            fail(f"the top's report charges {noted[0]} mW a slice, the slice run says {each:.3f} mW")
        slice_power = slices[0] * each
        source = "its own run's power_mw" if noted else "power.macro_mw, the slice run's power_mw"
        rows.append([f"tpf_slice ({source})", str(slices[0]), mw(slice_power), mw(each)])
    adders = reported - sram - slice_power
    if adders < -0.001:
        fail(f"macro_power_mw {reported:.3f} mW is less than the SRAMs' Liberty power and the slices' "
             f"{sram + slice_power:.3f} mW: the report did not charge the slice run's power to the slices")
    rows.append(["SRAM adders of power.macro_mw", "", mw(adders), ""])
    rows.append(["macro_power_mw", "", mw(reported), ""])
    macro_table = list_table("Macro power (mW); the SRAM rows are the Liberty figure",
                             ["macro", "count", "total", "each"], rows)

    total = standard + sram + adders + slice_power
    reported_total = figure(design.report, "power_mw")
    if abs(total - reported_total) > 0.005 * reported_total:
        fail(f"units and macros add up to {total:.3f} mW, the report says {reported_total:.3f} mW")
    rules = [[rule, str(count), mw(power)] for rule, (count, power) in sorted(design.rules.items())]
    rule_table = list_table("Cells put in 'other' by rule", ["rule", "cells", "mW"], rules)
    check = (f"Check: units {standard:.3f} mW, SRAMs {sram + adders:.3f} mW, slices {slice_power:.3f} mW, "
             f"sum {total:.3f} mW against power_mw {reported_total:.3f} mW.\n")
    return units + "\n" + macro_table + "\n" + rule_table + "\n" + check


def gating_table(design):
    leaf = design.leaf_clock_power()
    per_unit = defaultdict(lambda: defaultdict(float))
    for name, instance in design.instances.items():
        unit = unit_of(name) if instance["kind"] in ("register", "gate") else None
        if instance["kind"] == "register":
            state = "gated" if design.gated(name) else "free"
            per_unit[unit][f"{state} count"] += 1
            per_unit[unit][f"{state} internal"] += design.rows[name]["internal"]
            per_unit[unit][f"{state} leaf"] += leaf.get(name, 0.0)
        elif instance["kind"] == "gate":
            per_unit[unit]["gate count"] += 1
            per_unit[unit]["gate power"] += design.rows[name]["total"]
    rows = []
    totals = defaultdict(float)
    for unit in UNITS:
        values = per_unit.pop(unit, None)
        if not values:
            continue
        for key, value in values.items():
            totals[key] += value
        rows.append([unit] + gating_cells(values))
    if per_unit:
        fail(f"registers in unknown units {sorted(per_unit)}")
    rows.append(["all"] + gating_cells(totals))
    table = list_table("Flops on free-running and gated clocks: count, internal power (mW) and the leaf clock "
                       "buffers' power shared among them (mW); clock gates and their own power (mW)",
                       ["unit", "free flops", "free internal", "free leaf clock", "gated flops", "gated internal",
                        "gated leaf clock", "gates", "gate power"], rows)
    free = totals["free internal"] / max(totals["free count"], 1) * 1000.0
    gated = totals["gated internal"] / max(totals["gated count"], 1) * 1000.0
    gate = totals["gate power"] / max(totals["gate count"], 1) * 1000.0
    note = (f"Mean internal power of a flop: {free:.2f} uW on a free-running clock, {gated:.2f} uW on a gated one. "
            f"Mean power of a clock gate: {gate:.2f} uW.\n")
    return table + "\n" + note


def gating_cells(values):
    return [f"{values['free count']:.0f}", mw(values["free internal"]), mw(values["free leaf"]),
            f"{values['gated count']:.0f}", mw(values["gated internal"]), mw(values["gated leaf"]),
            f"{values['gate count']:.0f}", mw(values["gate power"])]


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit")
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/, layout/)")
    parser.add_argument("--slice-run", type=Path, help="the slice run whose power a top run charges to each slice")
    parser.add_argument("--baseline", type=Path, help="another run of the same level, for its figures")
    parser.add_argument("--baseline-slice", type=Path, help="the slice run that goes with --baseline")
    args = parser.parse_args()

    if not args.run.is_dir():
        fail(f"no run folder {args.run}")
    design = Design(args.run)
    slice_report = read_report(args.slice_run) if args.slice_run else None
    baseline = read_report(args.baseline) if args.baseline else None
    baseline_slice = read_report(args.baseline_slice) if args.baseline_slice else None

    print(figures_table(design, slice_report, baseline, baseline_slice))
    print(unit_tables(design, slice_report))
    print(gating_table(design))


if __name__ == "__main__":
    main()
