# Gate netlists as combinational graphs

import gzip
import hashlib
import random
import re
from pathlib import Path

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|next_state|clocked_on|clock_gating_integrated_cell)\s*:\s*"?([^";]*?)"?\s*;'
    r'|(\{)|(\})')

VERILOG_ATTRIBUTE = re.compile(r'\(\*.*?\*\)', re.S)
VERILOG_COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")

REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9]+_[A-Z0-9]*_?$')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.next_state = None
        self.state = None
        self.clock = None
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.next_state is not None:
            return "flop"
        if not self.inputs and not self.outputs:
            return "physical"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "gate"
        return "macro"


def read_liberty(paths, cells=None):
    """Read pins, functions and flip-flop groups of every cell in the files."""
    cells = {} if cells is None else cells
    for path in paths:
        path = Path(path)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, key, value, opening, closing = match.groups()
            if group:
                if group == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    stack.append(("cell", cell))
                else:
                    stack.append((group, name))
            elif opening:
                stack.append((None, None))
            elif closing:
                stack.pop()
            elif key and stack:
                cell = next((item for kind, item in stack if kind == "cell"), None)
                kind, name = stack[-1]
                if cell is None:
                    continue
                if key == "clock_gating_integrated_cell" and kind == "cell":
                    cell.clock_gate = True
                elif key == "direction" and kind in ("pin", "bus") and stack[-2][0] == "cell":
                    record_direction(cell, kind, name, value)
                elif key == "function" and kind == "pin" and name in cell.outputs:
                    cell.outputs[name] = value
                elif key in ("next_state", "clocked_on") and kind == "ff":
                    cell.state = name.split(",")[0].strip()
                    if key == "next_state":
                        cell.next_state = value
                    else:
                        cell.clock = value
    return cells


def record_direction(cell, kind, name, direction):
    if kind == "bus":
        cell.buses[name] = direction
    elif direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        cell.outputs[name] = None


def compile_function(text):
    """Turn a Liberty function into a Python expression over its pin names."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![A-Za-z0-9_])([01])(?![A-Za-z0-9_])", lambda m: "ONE" if m.group(1) == "1" else "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"ONE"})
    return compile(expression, text, "eval"), names


def truth_table(function, pins):
    """Truth table of a function over the pins in order: bit m is the output when pin j is bit j of m."""
    code, names = compile_function(function)
    size = 1 << len(pins)
    mask = (1 << size) - 1
    values = {"ONE": mask}
    for j, pin in enumerate(pins):
        values[pin] = sum(1 << m for m in range(size) if (m >> j) & 1)
    missing = set(names) - set(values)
    if missing:
        raise ValueError(f"function {function} names unknown pins {sorted(missing)}")
    return eval(code, {"__builtins__": {}}, values) & mask


class Netlist:
    """One module of a gate netlist, with every net named bit by bit."""

    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.assigns = []
        self.widths = {}
        self.escaped = set()
        self.parse(self.path.read_text())

    def database_name(self, name):
        """The name as OpenDB keeps it: brackets of an escaped identifier carry a backslash."""
        if name in self.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def parse(self, text):
        text = VERILOG_COMMENT.sub(" ", VERILOG_ATTRIBUTE.sub(" ", text))
        for statement in text.split(";"):
            tokens = VERILOG_TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                self.name = unescape(tokens[1])
            elif head in ("input", "output", "inout", "wire"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                position = tokens.index("=")
                left = self.expression(tokens[1:position])
                right = self.expression(tokens[position + 1:])
                self.assigns.extend(zip(left, right))
            elif head == "endmodule":
                continue
            else:
                self.instance(tokens)

    def declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[close + 1:]
        for name in (unescape(token) for token in tokens if token != ","):
            if width:
                self.widths[name] = width
            if direction != "wire":
                self.ports[name] = direction
                self.port_bits[name] = self.bits(name)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def instance(self, tokens):
        cell, name = unescape(tokens[0]), unescape(tokens[1])
        if tokens[1].startswith("\\"):
            self.escaped.add(name)
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    token = tokens[end]
                    if token in "({":
                        depth += 1
                    elif token in ")}":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.expression(tokens[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def expression(self, tokens):
        """Bits of a net expression, most significant first; constants read as 1'b0 and 1'b1."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                bits.extend(f"1'b{(number >> i) & 1}" for i in reversed(range(int(size))))
                position += 1
                continue
            name = unescape(token)
            if token.startswith("\\"):
                self.escaped.add(name)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                inside = tokens[position + 2:close]
                if len(inside) == 1:
                    bits.append(f"{name}[{inside[0]}]")
                else:
                    msb, lsb = int(inside[0]), int(inside[2])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
                position = close + 1
            else:
                bits.extend(self.bits(name))
                position += 1
        return bits


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def escape(name):
    return "\\" + name + " "


def register_name(instance):
    """The register's name without the suffix that synthesis gives its flop type."""
    return REGISTER_SUFFIX.sub("", instance)


class Nodes:
    """Functions shared by every circuit, each node a constant, a leaf or a canonical gate."""

    NOT = 0b01

    def __init__(self):
        self.nodes = [("const", 0), ("const", 1)]
        self.index = {}

    def leaf(self, name):
        key = ("leaf", name)
        if key not in self.index:
            self.index[key] = len(self.nodes)
            self.nodes.append(key)
        return self.index[key]

    def invert(self, node):
        return self.gate(self.NOT, [node])

    def gate(self, table, inputs):
        table, inputs = reduce_gate(table, list(inputs))
        count = len(inputs)
        if count == 0:
            return table & 1
        if count == 1 and table == 0b10:
            return inputs[0]
        if count == 1 and table == self.NOT:
            inner = self.nodes[inputs[0]]
            if inner[0] == self.NOT and len(inner[1]) == 1:
                return inner[1][0]
        key = (table, tuple(inputs))
        if key not in self.index:
            self.index[key] = len(self.nodes)
            self.nodes.append(key)
        return self.index[key]


def reduce_gate(table, inputs):
    """Fold constants, merge repeated inputs, drop inputs without effect and order the rest."""
    changed = True
    while changed:
        changed = False
        for j, node in enumerate(inputs):
            if node in (0, 1):
                table = restrict(table, len(inputs), {j: node})
                del inputs[j]
                changed = True
                break
        if changed:
            continue
        for i in range(len(inputs)):
            for j in range(i + 1, len(inputs)):
                if inputs[i] == inputs[j]:
                    table = restrict(table, len(inputs), {j: ("same", i)})
                    del inputs[j]
                    changed = True
                    break
            if changed:
                break
        if changed:
            continue
        for j in range(len(inputs)):
            if restrict(table, len(inputs), {j: 0}) == restrict(table, len(inputs), {j: 1}):
                table = restrict(table, len(inputs), {j: 0})
                del inputs[j]
                changed = True
                break
    order = sorted(range(len(inputs)), key=lambda j: inputs[j])
    if order != list(range(len(inputs))):
        table = permute(table, order)
        inputs = [inputs[j] for j in order]
    return table, inputs


def restrict(table, count, fixed):
    """Table over the inputs left after fixing some to a constant or to another input."""
    kept = [j for j in range(count) if j not in fixed]
    result = 0
    for m in range(1 << len(kept)):
        old = 0
        for position, j in enumerate(kept):
            if (m >> position) & 1:
                old |= 1 << j
        for j, value in fixed.items():
            if isinstance(value, tuple):
                source = value[1]
                bit = (m >> kept.index(source)) & 1
            else:
                bit = value
            if bit:
                old |= 1 << j
        if (table >> old) & 1:
            result |= 1 << m
    return result


def permute(table, order):
    """Table with new input position p taking old input order[p]."""
    count = len(order)
    result = 0
    for m in range(1 << count):
        old = 0
        for position, j in enumerate(order):
            if (m >> position) & 1:
                old |= 1 << j
        if (table >> old) & 1:
            result |= 1 << m
    return result


class Circuit:
    """A netlist cut at its registers, clock gates and macros into a combinational graph.

    Leaves are input ports, register states, clock gate outputs and macro outputs. Sinks are output
    ports, register data and clock pins, clock gate pins and macro inputs. Scan flops are read in
    functional mode, with the scan enable low.
    """

    def __init__(self, netlist, cells, nodes, scan_enable_low=True):
        self.netlist = netlist
        self.cells = cells
        self.nodes = nodes
        self.drivers = {}
        self.loads = {}
        self.sinks = {}
        self.sink_pins = {}
        self.leaf_nets = {}
        self.registers = {}
        self.net_node = {}
        self.node_nets = {}
        self.scan_enable_low = scan_enable_low
        self.connect()

    def connect(self):
        netlist = self.netlist
        for name, (cell_name, pins) in netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None and not pins:
                continue
            if cell is None:
                raise ValueError(f"{netlist.path}: no Liberty cell {cell_name} for {name}")
            kind = cell.kind
            if kind == "physical":
                continue
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                for position, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and pin not in cell.buses else f"{pin}[{len(bits) - 1 - position}]"
                    if direction == "output":
                        if net in self.drivers:
                            raise ValueError(f"{netlist.path}: net {net} has two drivers")
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            if kind == "flop":
                register = register_name(name)
                if register in self.registers:
                    raise ValueError(f"{netlist.path}: two flops of register {register}")
                self.registers[register] = name
                self.add_sink(f"d:{register}", name, "D", pins)
                self.add_sink(f"c:{register}", name, cell.clock, pins)
            elif kind == "clock_gate":
                for pin in cell.inputs:
                    self.add_sink(f"g:{name}/{pin}", name, pin, pins)
            elif kind == "macro":
                for pin, bits in pins.items():
                    if self.direction(cell, pin) == "input":
                        for position, net in enumerate(bits):
                            pin_bit = pin if len(bits) == 1 and pin not in cell.buses else f"{pin}[{len(bits) - 1 - position}]"
                            self.sinks[f"m:{name}/{pin_bit}"] = net
                            self.sink_pins[f"m:{name}/{pin_bit}"] = (name, pin_bit)
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits[port]:
                if direction == "input":
                    self.drivers[bit] = ("", bit)
                else:
                    self.sinks[f"o:{bit}"] = bit
                    self.sink_pins[f"o:{bit}"] = ("", bit)
                    self.loads.setdefault(bit, []).append(("", bit))
        for left, right in netlist.assigns:
            if left in self.drivers:
                raise ValueError(f"{netlist.path}: assigned net {left} has a driver")
            self.drivers[left] = ("=", right)
            self.loads.setdefault(right, []).append(("=", left))

    def direction(self, cell, pin):
        if pin in cell.buses:
            return cell.buses[pin]
        if pin in cell.outputs:
            return "output"
        if pin in cell.inputs:
            return "input"
        raise ValueError(f"cell {cell.name} has no pin {pin}")

    def add_sink(self, sink, instance, pin, pins):
        bits = pins.get(pin)
        if not bits:
            raise ValueError(f"{self.netlist.path}: {instance} has no net on {pin}")
        self.sinks[sink] = bits[0]
        self.sink_pins[sink] = (instance, pin)

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def functional_loads(self, net):
        """Loads of a net that the function reads: every load but a flop's scan input, and but a gate
        whose outputs reach only scan inputs (a hold buffer of a scan path).

        A flop takes D while SE is low, which is the function that the netlists compare. A spare flop
        in a scan chain drives only the next flop's SI, directly or through hold buffers, so its state
        is unobservable in that mode.
        """
        if not hasattr(self, "_functional"):
            self._functional = {}
        if net in self._functional:
            return self._functional[net]
        loads = []
        for instance, pin in self.loads.get(net, []):
            if instance in self.netlist.instances:
                cell = self.cells.get(self.netlist.instances[instance][0])
                if cell is not None and cell.kind == "flop" and pin == "SI" and "SE" in cell.inputs:
                    continue
                if cell is not None and cell.kind == "gate" and self.scan_only(instance):
                    continue
            loads.append((instance, pin))
        self._functional[net] = loads
        return loads

    def scan_only(self, instance):
        """Whether a gate's outputs drive nothing that the function reads."""
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        return not any(self.functional_loads(bits[0]) for pin, bits in pins.items() if pin in cell.outputs and bits)

    def node(self, net):
        """Node of a net, from the leaves up."""
        if net in self.net_node:
            return self.net_node[net]
        on_path = {net}
        stack = [(net, self.inputs_of(net), 0)]
        while stack:
            current, inputs, position = stack[-1]
            while position < len(inputs) and inputs[position] in self.net_node:
                position += 1
            if position < len(inputs):
                bit = inputs[position]
                if bit in on_path:
                    raise ValueError(f"{self.netlist.path}: combinational loop through {bit}")
                stack[-1] = (current, inputs, position + 1)
                on_path.add(bit)
                stack.append((bit, self.inputs_of(bit), 0))
                continue
            stack.pop()
            on_path.discard(current)
            self.net_node[current] = node = self.evaluate(current, inputs)
            self.node_nets.setdefault(node, []).append(current)
        return self.net_node[net]

    def inputs_of(self, net):
        if net in ("1'b0", "1'b1"):
            return []
        driver = self.drivers.get(net)
        if driver is None:
            return []
        instance, pin = driver
        if instance == "":
            return []
        if instance == "=":
            return [pin]
        cell = self.cell_of(instance)
        if cell.kind != "gate":
            return []
        pins = self.netlist.instances[instance][1]
        return [pins[name][0] for name in cell.inputs if name in pins]

    def evaluate(self, net, inputs):
        nodes = self.nodes
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        driver = self.drivers.get(net)
        if driver is None:
            raise ValueError(f"{self.netlist.path}: net {net} has no driver")
        instance, pin = driver
        if instance == "":
            return self.leaf(net, f"i:{net}")
        if instance == "=":
            return self.net_node[pin]
        cell = self.cell_of(instance)
        if cell.kind == "gate":
            pins = self.netlist.instances[instance][1]
            names = [name for name in cell.inputs if name in pins]
            table = gate_table(cell, pin, tuple(names))
            return nodes.gate(table, [self.net_node[bit] for bit in inputs])
        if cell.kind == "flop":
            return self.leaf(net, None, flop=(instance, cell, pin))
        return self.leaf(net, f"q:{instance}/{pin}")

    def leaf(self, net, name, flop=None):
        if flop is None:
            node = self.nodes.leaf(name)
            self.leaf_nets[name] = net
            return node
        instance, cell, pin = flop
        state = f"r:{register_name(instance)}"
        node = self.nodes.leaf(state)
        self.leaf_nets.setdefault(state, net)
        return self.nodes.gate(flop_output_table(cell, pin, self.scan_enable_low), [node])

    def sink_nodes(self):
        return {sink: self.node(net) for sink, net in self.sinks.items()}


GATE_TABLES = {}


def gate_table(cell, pin, names):
    key = (cell.name, pin, names)
    if key not in GATE_TABLES:
        GATE_TABLES[key] = truth_table(cell.outputs[pin], list(names))
    return GATE_TABLES[key]


def flop_output_table(cell, pin, scan_enable_low):
    """Table of a flop output over its state, the value that D had at the last edge (functional mode)."""
    values = {}
    for data in (0, 1):
        stored = evaluate_text(cell.next_state, {"D": data, "SE": 0, "SI": 0})
        output = evaluate_text(cell.outputs[pin], {cell.state: stored, f"{cell.state}N": 1 - stored})
        values[data] = output
    return values[0] | (values[1] << 1)


def evaluate_text(function, values):
    code, names = compile_function(function)
    scope = {"ONE": 1}
    scope.update({name: values.get(name, 0) for name in names})
    return eval(code, {"__builtins__": {}}, scope) & 1


def library_files(platform):
    """The kit's typical Liberty files for every flavour, and the partition's macros."""
    directory = Path(platform) / "lib" / "NLDM"
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            files.extend(sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))[:1])
    files.extend([directory / "fakeram7_64x256.lib", directory / "fakeregfile_128x64.lib"])
    return files


class Blif:
    """A flat BLIF netlist as Yosys writes it with -cname: logic covers, flops and named cells."""

    def __init__(self, path):
        self.path = Path(path)
        self.inputs = []
        self.outputs = []
        self.covers = {}
        self.flops = {}
        self.cells = {}
        lines = self.path.read_text().replace("\\\n", " ").split("\n")
        position = 0
        while position < len(lines):
            parts = lines[position].split()
            position += 1
            if not parts or parts[0].startswith("#"):
                continue
            keyword = parts[0]
            if keyword == ".inputs":
                self.inputs.extend(parts[1:])
            elif keyword == ".outputs":
                self.outputs.extend(parts[1:])
            elif keyword == ".names":
                rows = []
                while position < len(lines) and lines[position] and not lines[position].startswith("."):
                    rows.append(lines[position].split())
                    position += 1
                self.covers[parts[-1]] = (parts[1:-1], cover_table(len(parts) - 2, rows))
            elif keyword == ".latch":
                self.flops[parts[2]] = parts[1]
            elif keyword == ".subckt":
                pins = dict(pin.split("=", 1) for pin in parts[2:])
                if position >= len(lines) or not lines[position].startswith(".cname"):
                    raise ValueError(f"{self.path}: a {parts[1]} without a name")
                self.cells[lines[position].split(None, 1)[1].strip()] = (parts[1], pins)
                position += 1


def cover_table(count, rows):
    """Truth table of a BLIF cover: rows of input patterns with the output value they give."""
    if not rows:
        return 0
    on_set = rows[0][-1] == "1"
    table = 0
    for m in range(1 << count):
        hit = False
        for row in rows:
            pattern = row[0] if count else ""
            if all(c == "-" or int(c) == (m >> j) & 1 for j, c in enumerate(pattern)):
                hit = True
                break
        if hit == on_set:
            table |= 1 << m
    return table


class GenericCircuit:
    """An RTL-named generic netlist, with its registers named as the gate netlist names them.

    Synthesis names each flop after one of the wires that its output drives, so a register is
    found among the aliases of the flop's output.
    """

    def __init__(self, blif, cells, nodes, registers):
        self.blif = blif
        self.nodes = nodes
        self.net_node = {}
        self.sinks = {}
        self.drivers = {}
        aliases = {}
        for output, (inputs, table) in blif.covers.items():
            if len(inputs) == 1 and table == 0b10:
                aliases.setdefault(inputs[0], []).append(output)
        for net in blif.inputs:
            self.drivers[net] = ("i", f"i:{net}")
        for output, data in blif.flops.items():
            names = [output]
            for name in names:
                names.extend(aliases.get(name, []))
            register = next((name for name in names if name in registers), output)
            self.drivers[output] = ("r", f"r:{register}")
            self.sinks[f"d:{register}"] = data
        for name, (cell_name, pins) in blif.cells.items():
            cell = cells[cell_name]
            prefix = "g" if cell.kind == "clock_gate" else "m"
            for pin, net in pins.items():
                bus = pin.split("[")[0]
                direction = cell.buses.get(bus) or ("output" if bus in cell.outputs else "input")
                if direction == "output":
                    self.drivers[net] = ("q", f"q:{name}/{pin}")
                else:
                    self.sinks[f"{prefix}:{name}/{pin}"] = net
        for output, (inputs, table) in blif.covers.items():
            self.drivers[output] = ("cover", inputs, table)
        for net in blif.outputs:
            self.sinks[f"o:{net}"] = net

    def inputs_of(self, net):
        driver = self.drivers.get(net)
        return driver[1] if driver and driver[0] == "cover" else []

    def node(self, net):
        if net in self.net_node:
            return self.net_node[net]
        stack = [(net, self.inputs_of(net), 0)]
        while stack:
            current, inputs, position = stack[-1]
            while position < len(inputs) and inputs[position] in self.net_node:
                position += 1
            if position < len(inputs):
                stack[-1] = (current, inputs, position + 1)
                stack.append((inputs[position], self.inputs_of(inputs[position]), 0))
                continue
            stack.pop()
            self.net_node[current] = self.evaluate(current)
        return self.net_node[net]

    def evaluate(self, net):
        if net in ("$false", "$undef"):
            return 0
        if net == "$true":
            return 1
        driver = self.drivers.get(net)
        if driver is None:
            return self.nodes.leaf(f"u:{net}")
        if driver[0] in ("i", "r", "q"):
            return self.nodes.leaf(driver[1])
        return self.nodes.gate(driver[2], [self.net_node[bit] for bit in driver[1]])

    def named_nets(self):
        """Every net with an RTL name, with its node."""
        for net in list(self.drivers):
            if not net.startswith("$"):
                yield net, self.node(net)


INDEX = re.compile(r"\[(\d+)\](?!.*\[)")


class Patterns:
    """Bit-parallel simulation of every node on the same input patterns.

    Uniform patterns leave equal comparisons and one-hot selects almost never true, so some blocks
    of 64 patterns draw each leaf from a word shared by all leaves of its bit index, with a little
    noise, and others draw sparse or dense values. Each counterexample of the proof adds a block
    that holds the leaves it names and draws the rest at random.
    """

    def __init__(self, nodes, blocks, seed, counterexamples=()):
        self.nodes = nodes
        self.counterexamples = list(counterexamples)
        self.width = 64 * (blocks + len(self.counterexamples))
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.blocks = blocks
        self.shared = [{} for _ in range(blocks)]
        self.values = []

    def leaf_value(self, name):
        # Seed each leaf from its name, so that every circuit sees the same patterns in any order
        digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
        self.random = random.Random(digest)
        match = INDEX.search(name)
        index = int(match.group(1)) if match else None
        value = 0
        for block in range(self.blocks):
            kind = block % 8
            if kind in (0, 1):
                word = self.random.getrandbits(64)
            elif kind in (2, 3):
                density = 0.05 if kind == 2 else 0.95
                word = self.word(density)
            else:
                noise = (0.0, 0.01, 0.03, 0.1)[kind - 4]
                if index is None:
                    word = self.word(0.5 if kind % 2 else 0.1)
                else:
                    shared = self.shared_word(block, index)
                    word = shared ^ self.word(noise)
            value |= word << (64 * block)

        # Hold the leaves that a counterexample names, and draw the others at random
        for position, counterexample in enumerate(self.counterexamples):
            if name in counterexample:
                word = (1 << 64) - 1 if counterexample[name] else 0
            else:
                word = self.random.getrandbits(64)
            value |= word << (64 * (self.blocks + position))
        return value

    def shared_word(self, block, index):
        if index not in self.shared[block]:
            digest = hashlib.sha256(f"{self.seed}:{block}:{index}".encode()).digest()
            self.shared[block][index] = random.Random(digest).getrandbits(64)
        return self.shared[block][index]

    def word(self, density):
        word = 0
        for bit in range(64):
            if self.random.random() < density:
                word |= 1 << bit
        return word

    def signature(self, node):
        nodes = self.nodes.nodes
        while len(self.values) <= node:
            key = nodes[len(self.values)]
            if key[0] == "const":
                self.values.append(self.mask if key[1] else 0)
            elif key[0] == "leaf":
                self.values.append(self.leaf_value(key[1]))
            else:
                table, inputs = key
                self.values.append(self.evaluate(table, [self.values[i] for i in inputs]))
        return self.values[node]

    def evaluate(self, table, values):
        """Value of a truth table over bit-parallel inputs, by Shannon expansion on the last input."""
        count = len(values)
        if table == 0:
            return 0
        if table == (1 << (1 << count)) - 1:
            return self.mask
        half = 1 << (count - 1)
        last = values[-1]
        high = self.evaluate(table >> half, values[:-1])
        low = self.evaluate(table & ((1 << half) - 1), values[:-1])
        return (last & high) | (~last & self.mask & low)
