#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"FAIL reset_data: {message}")
    sys.exit(1)


# LIBERTY
# Only what the trace needs: pin directions, output functions, and for sequential cells
# which inputs are clocks, which are asynchronous clear or preset, and which are data.
class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}            # pin: function text, None where the pin holds state
        self.clocks = set()
        self.asyncs = set()
        self.data = set()
        self.sequential = False


GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?')
NAMES = re.compile(r"[A-Za-z_]\w*")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        depth = 0
        cell = None
        cell_depth = 0
        group = None
        group_depth = 0
        for line in lines:
            opens = line.count("{")
            closes = line.count("}")
            if opens and (match := GROUP.match(line)):
                kind, name = match[1], match[2].strip()
                if kind == "cell":
                    cell = CellType(name) if name in wanted else None
                    cell_depth = depth
                    if cell:
                        cells[name] = cell
                elif cell and depth == cell_depth + 1:
                    group = (kind, name, {})
                    group_depth = depth
            elif cell and group and depth == group_depth + 1 and (match := ATTRIBUTE.match(line)):
                group[2][match[1]] = match[2].strip()
            depth += opens - closes
            if cell and group and depth <= group_depth:
                close_group(cell, group)
                group = None
            if cell and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        if cell.sequential:
            cell.outputs = dict.fromkeys(cell.outputs)
    return cells


def close_group(cell, group):
    kind, name, attributes = group
    if kind in ("pin", "bus"):
        direction = attributes.get("direction")
        if direction == "input":
            cell.inputs.append(name)
            if attributes.get("clock") == "true":
                cell.clocks.add(name)
            if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                cell.data.add(name)
                cell.sequential = True
        elif direction == "output":
            cell.outputs[name] = attributes.get("function")
            if "state_function" in attributes:
                cell.outputs[name] = None
    elif kind in ("ff", "latch"):
        cell.sequential = True
        for key in ("clocked_on", "enable"):
            cell.clocks.update(NAMES.findall(attributes.get(key, "")))
        for key in ("clear", "preset"):
            cell.asyncs.update(NAMES.findall(attributes.get(key, "")))
        for key in ("next_state", "data_in"):
            cell.data.update(NAMES.findall(attributes.get(key, "")))
    elif kind == "statetable":
        cell.sequential = True


def compile_function(text):
    """A Liberty function of !, *, + and parentheses as a Python function of a pin dict."""
    if text is None:
        return None
    if re.search(r"[\^'|&]", text):
        fail(f"unsupported operator in function {text}")
    expression = re.sub(r"!", " not ", text)
    expression = expression.replace("*", " and ").replace("+", " or ")
    expression = NAMES.sub(lambda match: match[0] if match[0] in ("not", "and", "or") else f"v['{match[0]}']",
                           expression)
    code = compile(expression.strip(), text, "eval")
    return lambda v: int(bool(eval(code, {}, {"v": v})))


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # (direction, name)
        self.widths = {}             # name: (msb, lsb)
        self.instances = []          # (type, name, {pin: [bits]})


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no netlist {path}")
        words = tokens(Path(path).read_text())
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            end = words.index("endmodule", position)
            module = parse_module(words[position + 1:end])
            modules[module.name] = module
            position = end + 1
    return modules


def statements(words):
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)


def parse_module(words):
    module = Module(words[0])
    body = iter(statements(words))
    next(body)                       # header
    for statement in body:
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            msb = lsb = None
            if rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in (word for word in rest if word != ","):
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if head != "wire":
                    module.ports.append((head, name))
        elif head == "assign":
            fail(f"assign statements are not read ({module.name})")
        else:
            module.instances.append(parse_instance(module, statement))
    return module


def parse_instance(module, words):
    cell_type = words[0]
    position = 1
    if words[position] == "#":
        fail(f"instance parameters are not read ({module.name} {words[2:4]})")
    name = words[position]
    pins = {}
    position += 2                    # name and (
    while position < len(words) and words[position] != ")":
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            fail(f"{module.name}/{name}: connections by position are not read")
        pin = words[position + 1]
        depth = 0
        start = position + 3
        position = start
        while True:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                if depth == 0:
                    break
                depth -= 1
            position += 1
        pins[pin] = expression_bits(module, words[start:position])
        position += 1
    return cell_type, name, pins


def expression_bits(module, words):
    """The bits of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        for word in words[1:-1]:
            if word == ",":
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(word)
        return bits + expression_bits(module, part)
    if re.match(r"\d+'", words[0]):
        width, value = re.match(r"(\d+)'b([01]+)", words[0]).groups()
        return [f"1'b{bit}" for bit in value.zfill(int(width))]
    name = words[0]
    if len(words) == 1:
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    fail(f"unread connection {' '.join(words)} in {module.name}")


def port_bits(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


# FLAT DESIGN
# Modules with a netlist of their own are flattened under their instance path, so a trace
# that enters a hardened block goes on inside it and comes out at its outputs.
class Design:
    def __init__(self, modules, top, libraries):
        self.modules = modules
        self.libraries = libraries
        self.cells = {}              # path: (type, {pin: [net]})
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = {}            # net: port bit
        self.boxes = {}              # path: module without a netlist
        self.box_loads = defaultdict(list)
        top_module = modules[top]
        aliases = {}
        for direction, name in top_module.ports:
            for bit in port_bits(top_module, name):
                aliases[bit] = bit
                if direction == "input":
                    self.inputs.append(bit)
                else:
                    self.outputs.setdefault(bit, []).append(bit)
        self.flatten(top_module, "", aliases)
        for path, (cell_type, pins) in self.cells.items():
            library = libraries[cell_type]
            for pin, nets in pins.items():
                if pin_base(pin) in library.inputs:
                    for net in nets:
                        self.loads[net].append((path, pin))

    def flatten(self, module, prefix, aliases):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return aliases.setdefault(bit, prefix + bit)

        for cell_type, name, pins in module.instances:
            path = prefix + name
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_aliases = {}
                for pin, bits in pins.items():
                    expected = port_bits(child, pin)
                    if len(expected) != len(bits):
                        fail(f"{path}.{pin}: {len(bits)} bits connected to a port of {len(expected)}")
                    for port_bit, bit in zip(expected, bits):
                        child_aliases[port_bit] = net(bit)
                self.flatten(child, path + "/", child_aliases)
            elif cell_type in self.libraries:
                connected = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connected[pin] = [net(bits[0])]
                    else:
                        high = len(bits) - 1
                        for index, bit in enumerate(bits):
                            connected[f"{pin}[{high - index}]"] = [net(bit)]
                self.cells[path] = (cell_type, connected)
            else:
                self.boxes[path] = cell_type
                for pin, bits in pins.items():
                    for bit in bits:
                        self.box_loads[net(bit)].append((path, pin))


def pin_base(pin):
    return pin.split("[", 1)[0]


# CONSTANTS
def propagate_constants(design, functions, fixed):
    values = {"1'b0": 0, "1'b1": 1}
    values.update(fixed)
    pending = [path for path, (cell_type, _) in design.cells.items() if not design.libraries[cell_type].inputs]
    pending += [path for net in values for path, _ in design.loads.get(net, [])]
    while pending:
        path = pending.pop()
        cell_type, pins = design.cells[path]
        library = design.libraries[cell_type]
        if library.sequential:
            continue
        classes = signature(library, pins, values)
        for pin, function in functions[cell_type].items():
            if function is None or pin not in pins or pins[pin][0] in values:
                continue
            value = constant_of(cell_type, pin, function, library.inputs, classes)
            if value is not None:
                net = pins[pin][0]
                values[net] = value
                pending += [load for load, _ in design.loads.get(net, [])]
    return values


# Pins on one net take one value, so a mux whose select and data share a net (the
# consensus term of a hazard-free mux) is judged by its function, not its pins.
def signature(library, pins, values, toggled=None):
    labels = {}
    classes = []
    for pin in library.inputs:
        net = pins[pin][0] if pin in pins else None
        if net is not None and net in values:
            classes.append(values[net])
        elif net is not None and net == toggled:
            classes.append("toggled")
        else:
            classes.append(labels.setdefault(net if net is not None else pin, f"free{len(labels)}"))
    return tuple(classes)


def outcomes(function, inputs, classes, toggled_value=None):
    free = sorted({label for label in classes if isinstance(label, str) and label != "toggled"})
    for combination in itertools.product((0, 1), repeat=len(free)):
        choice = dict(zip(free, combination))
        choice["toggled"] = toggled_value
        yield choice, function({pin: choice.get(label, label) if isinstance(label, str) else label
                                for pin, label in zip(inputs, classes)})


_constant = {}


def constant_of(cell_type, output, function, inputs, classes):
    key = (cell_type, output, classes)
    if key not in _constant:
        seen = {value for _, value in outcomes(function, inputs, classes)}
        _constant[key] = seen.pop() if len(seen) == 1 else None
    return _constant[key]


_sensitive = {}


def sensitive(cell_type, output, function, inputs, classes):
    """Whether toggling the traced net can change an output while the constants hold."""
    key = (cell_type, output, classes)
    if key not in _sensitive:
        low = [value for _, value in outcomes(function, inputs, classes, 0)]
        high = [value for _, value in outcomes(function, inputs, classes, 1)]
        _sensitive[key] = low != high
    return _sensitive[key]


# NAMES
def register_name(path):
    """A register's name from its cell path, without the suffix that synthesis adds."""
    return re.sub(r"\$_\w+$", "", path)


def glob(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


# SOURCES
# Every register with a clear or preset that is not tied off asserts without a clock, and
# so does every input port in the fan-in of such a pin.
def find_sources(design, values):
    sources = {}
    async_nets = []
    for path, (cell_type, pins) in design.cells.items():
        library = design.libraries[cell_type]
        live = [pins[pin][0] for pin in library.asyncs if pin in pins and pins[pin][0] not in values]
        if live:
            async_nets += live
            outputs = [pins[pin][0] for pin in library.outputs if pin in pins]
            sources[register_name(path)] = outputs
    drivers = {}
    for path, (cell_type, pins) in design.cells.items():
        library = design.libraries[cell_type]
        if library.sequential:
            continue
        for pin in library.outputs:
            if pin in pins:
                drivers[pins[pin][0]] = path
    seen = set()
    pending = list(async_nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.inputs:
            sources[net] = [net]
        elif net in drivers:
            cell_type, pins = design.cells[drivers[net]]
            pending += [pins[pin][0] for pin in design.libraries[cell_type].inputs if pin in pins]
    return sources


# TRACE
def trace(design, functions, values, nets):
    """Endpoints reached from nets through logic that the constants leave sensitive."""
    reached = set()
    seen = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for port in design.outputs.get(net, []):
            reached.add((port, "port", "output"))
        for path, pin in design.box_loads.get(net, []):
            reached.add((path, "box", pin))
        for path, pin in design.loads.get(net, []):
            cell_type, pins = design.cells[path]
            library = design.libraries[cell_type]
            base = pin_base(pin)
            if library.sequential or any(function is None for function in functions[cell_type].values()):
                if base in library.asyncs:
                    kind = "async"
                elif base in library.clocks:
                    kind = "clock"
                elif not library.sequential and not library.data:
                    kind = "macro"
                else:
                    kind = "gate" if cell_type.startswith("ICG") else "data"
                reached.add((register_name(path), kind, pin))
                continue
            classes = signature(library, pins, values, net)
            for output, function in functions[cell_type].items():
                if output not in pins or pins[output][0] in values:
                    continue
                if sensitive(cell_type, output, function, library.inputs, classes):
                    following = pins[output][0]
                    if following not in seen:
                        seen.add(following)
                        pending.append(following)
    return reached


# CONFIGURATION
def read_config(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for entry in config.get("allow", []):
        if not entry.get("reason", "").strip():
            fail(f"{path}: an allowed entry for {entry.get('endpoints')} gives no reason")
    return config


def compress(names):
    """Register bits grouped by register, as name[3,5-7]."""
    groups = defaultdict(list)
    for name in sorted(names):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            groups[match[1]].append(int(match[2]))
        else:
            groups[name] = []
    text = []
    for name, indices in sorted(groups.items()):
        if not indices:
            text.append(name)
            continue
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        text.append(name + "[" + ",".join(str(low) if low == high else f"{low}-{high}" for low, high in runs) + "]")
    return text


def main():
    parser = argparse.ArgumentParser(description="Registers that take an asynchronously asserted reset as data.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    config = read_config(args.config)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    wanted = {cell_type for module in modules.values() for cell_type, _, _ in module.instances} - set(modules)
    libraries = read_liberty(args.liberty, wanted)
    design = Design(modules, args.top, libraries)
    for cell_type in sorted(set(design.boxes.values())):
        if cell_type not in config.get("black_boxes", []):
            fail(f"no Liberty cell and no netlist for {cell_type}")
        print(f"BOX {cell_type}: no netlist, so a trace that reaches its pins fails")
    functions = {name: {pin: compile_function(text) for pin, text in cell.outputs.items()}
                 for name, cell in libraries.items()}

    # Functional mode
    fixed = {}
    for port, value in config.get("constants", {}).items():
        if port not in design.inputs:
            fail(f"constant on {port}, which is no input of {args.top}")
        fixed[port] = int(value)
    values = propagate_constants(design, functions, fixed)

    # Sources against the configuration
    sources = find_sources(design, values)
    listed = config.get("sources", {})
    unlisted = sorted(set(sources) - set(listed))
    absent = sorted(set(listed) - set(sources))
    if unlisted:
        print(f"FAIL reset_data: asynchronously asserted and not in the configuration: {', '.join(unlisted)}")
    if absent:
        print(f"FAIL reset_data: in the configuration and not found in the netlist: {', '.join(absent)}")

    # Trace and judge
    allows = [(entry, [glob(pattern) for pattern in entry.get("sources", [])],
               [(pattern, glob(pattern)) for pattern in entry["endpoints"]]) for entry in config.get("allow", [])]
    used = set()
    report = []
    misses = defaultdict(set)
    for source in sorted(sources):
        reached = trace(design, functions, values, sources[source])
        counts = defaultdict(int)
        for endpoint, kind, pin in sorted(reached):
            if kind == "async":
                counts["async"] += 1
                report.append(f"{source} -> {endpoint} {pin} (asynchronous reset)")
                continue
            counts[kind] += 1
            reason = None
            for index, (entry, source_patterns, endpoint_patterns) in enumerate(allows):
                if not any(pattern.match(source) for pattern in source_patterns):
                    continue
                for text, pattern in endpoint_patterns:
                    if pattern.match(endpoint):
                        used.add((index, text))
                        reason = entry["reason"].strip()
                        break
                if reason:
                    break
            if reason:
                report.append(f"{source} -> {endpoint} {pin} ({kind}): {' '.join(reason.split())}")
            else:
                report.append(f"{source} -> {endpoint} {pin} ({kind}): NOT ALLOWED")
                misses[(source, kind, pin if kind in ("port", "macro", "box") else pin_base(pin))].add(endpoint)
        summary = ", ".join(f"{counts[kind]} {kind}" for kind in ("data", "gate", "clock", "macro", "box", "port", "async")
                            if counts[kind])
        print(f"SOURCE {source}: {summary or 'reaches nothing'}")

    stale = [(entry, text) for index, (entry, _, patterns) in enumerate(allows) for text, _ in patterns
             if (index, text) not in used]
    for entry, text in stale:
        print(f"FAIL reset_data: allowed endpoint {text} is reached from none of {', '.join(entry['sources'])}")
    for (source, kind, pin), endpoints in sorted(misses.items()):
        what = {"data": f"{pin} pin of", "gate": f"{pin} pin of clock gate", "clock": "clock pin of",
                "macro": f"{pin} pin of macro", "port": "output port", "box": f"{pin} pin of black box"}[kind]
        print(f"FAIL reset_data: {source} reaches the {what} {' '.join(compress(endpoints))}")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(report) + "\n")
    if misses or stale or unlisted or absent:
        print(f"FAIL reset_data: {sum(len(names) for names in misses.values())} endpoints not allowed, "
              f"{len(stale)} allowed endpoints unused")
        sys.exit(1)
    judged = sum(1 for line in report if not line.endswith("(asynchronous reset)"))
    print(f"PASS reset_data: {len(sources)} sources reach {judged} endpoints, each allowed with its reason, "
          f"and {len(report) - judged} asynchronous reset pins")


if __name__ == "__main__":
    main()
