#!/usr/bin/env python3
# Functional patch of the frozen netlist from the revision's synthesis:
# eco_patch.py [--verify] FROZEN.v REVISION.v LIBERTY_DIR PATCH.txt [KEPT_WIRE...]
# --verify: FROZEN.v is the patched netlist, and anything left to patch is an error.

import fnmatch
import gzip
import itertools
import random
import re
import sys

WIDTH = 3 * 2048
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# Liberty: the output function of every combinational cell, and which cells hold state
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as lib:
            for line in lib:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    cell = SUFFIX.sub("", match.group(1))
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line) and cell:
                    sequential.add(cell)
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
    return names, compile(f"({expression}) & MASK", text, "eval")


# Structural Verilog as written by Yosys and OpenROAD, one flat module
TOKEN = re.compile(r"\\(\S+)\s|(\(\*.*?\*\))|(//[^\n]*)|(/\*.*?\*/)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|"
                   r"([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, attribute, line_comment, block_comment, constant, name, number, symbol = match.groups()
        if attribute or line_comment or block_comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif constant:
            yield ("const", constant)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return ["1'b1" if (number >> i) & 1 else "1'b0" for i in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        with open(path) as source:
            self.stream = list(tokens(source.read()))
        self.position = 0
        self.parse()

    def next(self):
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position]

    def expect(self, symbol):
        token = self.next()
        if token[1] != symbol:
            raise SyntaxError(f"expected {symbol}, found {token[1]} at token {self.position}")

    def bits_of(self):
        """One expression of a connection or an assignment, as a list of bits, MSB first."""
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.bits_of()
                kind, value = self.next()
                if value == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "name":
            raise SyntaxError(f"unexpected {value}")
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            low = high
            if self.peek()[1] == ":":
                self.next()
                low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        if value in self.ranges:
            high, low = self.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return [value]

    def parse(self):
        while self.position < len(self.stream):
            kind, value = self.next()
            if value == "module":
                while self.next()[1] != ";":
                    pass
            elif value in ("input", "output", "wire", "inout"):
                span = None
                if self.peek()[1] == "[":
                    self.next()
                    high = int(self.next()[1])
                    self.expect(":")
                    low = int(self.next()[1])
                    self.expect("]")
                    span = (high, low)
                while True:
                    name = self.next()[1]
                    if span:
                        self.ranges[name] = span
                    if value in ("input", "output"):
                        bits = [f"{name}[{i}]" for i in range(min(span), max(span) + 1)] if span else [name]
                        (self.inputs if value == "input" else self.outputs).extend(bits)
                    if self.next()[1] == ";":
                        break
            elif value == "assign":
                left = self.bits_of()
                self.expect("=")
                right = self.bits_of()
                self.expect(";")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif value == "endmodule":
                pass
            elif kind == "name":
                master = value
                name = self.next()[1]
                self.expect("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.expect(".")
                    pin = self.next()[1]
                    self.expect("(")
                    pins[pin] = self.bits_of() if self.peek()[1] != ")" else []
                    self.expect(")")
                    if self.peek()[1] == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.cells[name] = (master, pins)
            else:
                raise SyntaxError(f"unexpected {value} at token {self.position}")

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


class Design:
    """A netlist with its drivers, loads, registers and the evaluation order."""

    def __init__(self, netlist, functions, sequential, kept=()):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.flops = {}
        self.cuts = {}
        self.gates = {}
        for name, (master, pins) in netlist.cells.items():
            base = SUFFIX.sub("", master)
            outputs = functions.get(base)
            if outputs is None:
                # macros: outputs end in _out
                for pin, bits in pins.items():
                    for index, bit in enumerate(reversed(bits)):
                        bit = netlist.resolve(bit)
                        if pin.endswith("_out"):
                            self.driver[bit] = (name, pin)
                            self.cuts[bit] = f"{name}/{pin}[{index}]"
                        else:
                            self.loads.setdefault(bit, []).append((name, pin))
                continue
            for pin, bits in pins.items():
                if not bits:
                    continue
                bit = netlist.resolve(bits[0])
                if pin in outputs:
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
            if base in sequential:
                if base.startswith(("DFF", "SDF")):
                    self.flops[name] = base
                for pin in outputs:
                    if pins.get(pin):
                        self.cuts[netlist.resolve(pins[pin][0])] = (name, pin)
            else:
                self.gates[name] = base
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
            self.cuts[port] = port

        # A kept net is cut like a register output: its loads read the cut, and its driver
        # writes the net's own cone under another name.
        self.cone = {}
        for net in sorted(kept):
            self.cone[net] = "cone:" + net
            self.driver[self.cone[net]] = self.driver[net]
            self.driver[net] = ("kept", net)
            self.cuts[net] = "kept:" + net
        self.order = self.topological()

    def output_pin(self, cell):
        pins = self.netlist.cells[cell][1]
        return next(pin for pin in self.functions[self.gates[cell]] if pins.get(pin))

    def net(self, cell, pin):
        bits = self.netlist.cells[cell][1].get(pin)
        return self.netlist.resolve(bits[0]) if bits else None

    def topological(self):
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                cell, done = stack.pop()
                if done:
                    state[cell] = 2
                    order.append(cell)
                    continue
                if state.get(cell) is not None:
                    continue
                state[cell] = 1
                stack.append((cell, True))
                master, pins = self.netlist.cells[cell]
                outputs = self.functions[self.gates[cell]]
                for pin, bits in pins.items():
                    if pin in outputs or not bits:
                        continue
                    driver = self.driver.get(self.netlist.resolve(bits[0]))
                    if driver and driver[0] in self.gates and state.get(driver[0]) is None:
                        stack.append((driver[0], False))
        return order

    def simulate(self, values, compiled):
        """values: cut key -> int; returns net -> int"""
        nets = {"1'b0": 0, "1'b1": MASK}
        for net, cut in self.cuts.items():
            if isinstance(cut, tuple):
                cell, pin = cut
                if cell in self.flops:
                    state = values[self.flop_key(cell)]
                    nets[net] = state if pin == "Q" else state ^ MASK
                else:
                    nets[net] = values.get(("clock", cell), 0)
            else:
                nets[net] = values[cut]
        for cell in self.order:
            master, pins = self.netlist.cells[cell]
            base = self.gates[cell]
            for pin, (names, code) in compiled[base].items():
                if not pins.get(pin):
                    continue
                scope = {"MASK": MASK}
                for name in names:
                    scope[name] = nets.get(self.netlist.resolve(pins[name][0]), 0) if pins.get(name) else 0
                output = self.netlist.resolve(pins[pin][0])
                nets[self.cone.get(output, output)] = eval(code, scope)
        return nets

    def flop_key(self, cell):
        return ("flop", self.keys.get(cell, cell))

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        order = []
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in memo:
                continue
            seen.add(current)
            order.append(current)
            driver = self.driver.get(current)
            if driver and driver[0] in self.gates:
                for input_net in self.inputs_of(driver[0]):
                    stack.append(input_net)
        for current in reversed(order):
            if current in memo:
                continue
            driver = self.driver.get(current)
            if current in self.cuts:
                cut = self.cuts[current]
                if isinstance(cut, tuple):
                    memo[current] = frozenset([self.flop_key(cut[0]) if cut[0] in self.flops else ("clock", cut[0])])
                else:
                    memo[current] = frozenset([cut])
            elif driver and driver[0] in self.gates:
                result = frozenset()
                for input_net in self.inputs_of(driver[0]):
                    result = result | memo.get(input_net, frozenset())
                memo[current] = result
            else:
                memo[current] = frozenset()
        return memo[net]

    def inputs_of(self, cell):
        master, pins = self.netlist.cells[cell]
        outputs = self.functions[self.gates[cell]]
        return [self.netlist.resolve(bits[0]) for pin, bits in pins.items() if pin not in outputs and bits]


def kept_nets(netlist, functions, sequential, wires):
    """Nets that a combinational cell drives and whose own wire name (the last part of the
    hierarchical name, without a bit index) matches one of WIRES"""
    nets = set()
    for name, (master, pins) in netlist.cells.items():
        base = SUFFIX.sub("", master)
        if base in sequential or base not in functions:
            continue
        for pin in functions[base]:
            if not pins.get(pin):
                continue
            net = netlist.resolve(pins[pin][0])
            wire = re.sub(r"\[\d+\]$", "", net.rsplit(".", 1)[-1])
            if "." in net and any(fnmatch.fnmatchcase(wire, pattern) for pattern in wires):
                nets.add(net)
    return nets


def stimulus(keys, seed):
    """A third uniform, a third sparse ones and a third sparse zeros, so that equality
    compares of wide fields hit often enough to tell their nets apart."""
    generator = random.Random(seed)
    third = WIDTH // 3
    values = {}
    for key in sorted(keys, key=str):
        uniform = generator.getrandbits(third)
        sparse = MASK
        for _ in range(5):
            sparse &= generator.getrandbits(third)
        sparse_zero = (~(generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
                         & generator.getrandbits(third) & generator.getrandbits(third))) & ((1 << third) - 1)
        values[key] = uniform | (sparse << third) | (sparse_zero << (2 * third))
    return values


def endpoints(design):
    """Register inputs, clock gate enables, macro inputs and output ports"""
    points = {}
    for cell, base in design.flops.items():
        points[("D", cell)] = design.net(cell, "D")
    for cell, (master, pins) in design.netlist.cells.items():
        base = SUFFIX.sub("", master)
        if base.startswith("ICG"):
            points[("ENA", cell)] = design.net(cell, "ENA")
        elif base not in design.functions:
            for pin, bits in pins.items():
                if not pin.endswith("_out") and pin != "clk":
                    for index, bit in enumerate(reversed(bits)):
                        points[(f"{pin}[{index}]", cell)] = design.netlist.resolve(bit)
    # Scan outputs are tied low until the chains are stitched in layout.
    for port in design.netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = design.netlist.resolve(port)
    for net, cone in design.cone.items():
        points[("kept", net)] = cone
    return points


def clocked_cells(design):
    """Each clock gate with the registers and macros that it clocks, through clock buffers
    and inverters"""
    gate_of = {}
    for cell, (master, pins) in design.netlist.cells.items():
        if SUFFIX.sub("", master).startswith("ICG") and pins.get("GCLK"):
            gate_of[design.netlist.resolve(pins["GCLK"][0])] = cell
    gated = {}
    for cell, (master, pins) in design.netlist.cells.items():
        bits = pins.get("CLK") if cell in design.flops else pins.get("clk")
        if not bits or (cell not in design.flops and SUFFIX.sub("", master) in design.functions):
            continue
        net = design.netlist.resolve(bits[0])
        for _ in range(64):
            if net in gate_of:
                gated.setdefault(gate_of[net], set()).add(cell)
                break
            driver = design.driver.get(net)
            sources = design.inputs_of(driver[0]) if driver and driver[0] in design.gates else []
            if len(sources) != 1:
                break
            net = sources[0]
    return gated


def all_keys(designs):
    keys = set()
    for design in designs:
        for net, cut in design.cuts.items():
            if isinstance(cut, tuple):
                keys.add(design.flop_key(cut[0]) if cut[0] in design.flops else ("clock", cut[0]))
            else:
                keys.add(cut)
    return keys


def informative(value, least=64):
    ones = bin(value).count("1")
    return least <= ones <= WIDTH - least


class Builder:
    """Copies revision nets into the frozen netlist, down to the frozen nets with the same
    signature over the same cuts. REFERENCE names a frozen net in the patch, or is None for
    a net that the patch may not use."""

    def __init__(self, frozen, frozen_nets, revision, revision_nets, functions, new_flops, cells, made, reference):
        self.frozen = frozen
        self.revision = revision
        self.revision_nets = revision_nets
        self.functions = functions
        self.new_flops = new_flops
        self.cells = cells
        self.made = made
        self.reference = reference
        self.redirect = {}
        self.frozen_memo = {}
        self.revision_memo = {}
        self.by_signature = {}
        for net, value in frozen_nets.items():
            if net in frozen.driver and not net.startswith("1'b") and reference(net):
                self.by_signature.setdefault(value, []).append(net)

    def build(self, net):
        made = self.made
        if net in made:
            return made[net]
        if net in self.redirect:
            made[net] = self.build(self.redirect[net])
            return made[net]
        revision = self.revision
        cut = revision.cuts.get(net)
        if isinstance(cut, tuple) and cut[0] in self.new_flops:
            made[net] = f"new:{cut[0]}/{cut[1]}"
            return made[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_patch: a constant input is not handled")
        # A signature that random values seldom move, such as a register address decode,
        # tells nets apart too poorly to stand for the net, so the gate is copied instead.
        value = self.revision_nets.get(net, 0)
        support = revision.support(net, self.revision_memo)
        candidates = self.by_signature.get(value, []) if informative(value) else []
        for candidate in candidates[:64]:
            if self.frozen.support(candidate, self.frozen_memo) == support:
                made[net] = self.reference(candidate)
                return made[net]
        # The frozen netlist may hold the complement, which costs one inverter.
        candidates = self.by_signature.get(value ^ MASK, []) if informative(value) else []
        for candidate in candidates[:64]:
            if self.frozen.support(candidate, self.frozen_memo) == support:
                made[net] = self.add("INVx1_ASAP7_75t_R", "Y", {"A": self.reference(candidate)})
                return made[net]
        driver = revision.driver.get(net)
        if not driver or driver[0] not in revision.gates:
            raise SystemExit(f"eco_patch: {net} has no counterpart and no gate to copy")
        cell = driver[0]
        master, pins = revision.netlist.cells[cell]
        outputs = self.functions[revision.gates[cell]]
        # Buffers of the revision are left out: the copy drives what the frozen netlist
        # drove, or a few new loads.
        if revision.gates[cell].startswith(("BUF", "HB")):
            source = [bits for pin, bits in pins.items() if pin not in outputs and bits]
            made[net] = self.build(revision.netlist.resolve(source[0][0]))
            return made[net]
        connections = {}
        for pin, bits in pins.items():
            if pin not in outputs and bits:
                connections[pin] = self.build(revision.netlist.resolve(bits[0]))
        made[net] = self.add(master, driver[1], connections)
        return made[net]

    def add(self, master, output, connections):
        name = f"eco_{len(self.cells)}"
        self.cells.append((name, master, output, connections))
        return f"new:{name}/{output}"

    def cost(self, net):
        """Gates that a copy of NET would add, with nothing kept"""
        cells = len(self.cells)
        made = dict(self.made)
        try:
            self.build(net)
            added = len(self.cells) - cells
        except SystemExit:
            added = len(self.revision.gates)
        del self.cells[cells:]
        self.made.clear()
        self.made.update(made)
        return added


def cone(design, net, limit):
    """The gates between NET and the cuts, or None past LIMIT gates; and the nets on the way"""
    gates = set()
    nets = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if current in design.cuts:
            continue
        driver = design.driver.get(current)
        if driver and driver[0] in design.gates:
            gates.add(driver[0])
            if len(gates) > limit:
                return None, nets
            stack.extend(design.inputs_of(driver[0]))
    return gates, nets


def outputs_of(design, cell):
    master, pins = design.netlist.cells[cell]
    outputs = design.functions[design.gates[cell]]
    return [design.netlist.resolve(bits[0]) for pin, bits in pins.items() if pin in outputs and bits]


def sinks(design, cell, limit=64):
    """Register, clock gate, macro and port pins that CELL's output reaches through gates"""
    found = set()
    seen = set()
    ports = set(design.netlist.resolve(port) for port in design.netlist.outputs)
    stack = outputs_of(design, cell)
    while stack and len(found) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.cuts:
            found.add(("kept", net))
            continue
        if net in ports:
            found.add(("port", net))
        for load, pin in design.loads.get(net, []):
            if load in design.gates:
                stack.extend(outputs_of(design, load))
            else:
                found.add((load, pin))
    return found


def forced(design, compiled, order, nets, cell, pin, value, target):
    """TARGET's value with CELL's input PIN held at VALUE; ORDER is the cone from CELL on"""
    local = {}
    for gate in order:
        master, pins = design.netlist.cells[gate]
        for output, (names, code) in compiled[design.gates[gate]].items():
            if not pins.get(output):
                continue
            scope = {"MASK": MASK}
            for name in names:
                if gate == cell and name == pin:
                    scope[name] = value
                elif pins.get(name):
                    source = design.netlist.resolve(pins[name][0])
                    scope[name] = local.get(source, nets.get(source, 0))
                else:
                    scope[name] = 0
            net = design.netlist.resolve(pins[output][0])
            local[design.cone.get(net, net)] = eval(code, scope)
    return local.get(target, nets.get(target, 0))


def freed(design, net):
    """Gates that go when NET loses one load: its driver, if that was the last, and so on"""
    loads = len(design.loads.get(net, []))
    driver = design.driver.get(net)
    if loads != 1 or net in design.cuts or not driver or driver[0] not in design.gates:
        return 0
    return 1 + sum(freed(design, source) for source in design.inputs_of(driver[0]))


# Truth tables of single cells, one lane for each combination of the named inputs
def lanes(count):
    width = 1 << count
    variables = [sum(1 << lane for lane in range(width) if lane >> index & 1) for index in range(count)]
    return variables, (1 << width) - 1


def evaluate(function, values, full):
    names, code = function
    scope = {"MASK": MASK}
    for name in names:
        scope[name] = values.get(name, 0)
    return eval(code, scope) & full


def product_term(function, pin):
    """(the value of PIN that turns the term off, the inputs whose AND with PIN's literal is
    the term), such that the cell is its output with PIN at that value OR the term"""
    names = function[0]
    others = [name for name in names if name != pin]
    variables, full = lanes(len(names))
    values = dict(zip(names, variables))
    output = evaluate(function, values, full)
    for off in (0, 1):
        rest = evaluate(function, dict(values, **{pin: full if off else 0}), full)
        literal = values[pin] ^ full if off else values[pin]
        for size in range(min(len(others), 4) + 1):
            for group in itertools.combinations(others, size):
                term = literal
                for other in group:
                    term &= values[other]
                if rest | term == output:
                    return off, list(group)
    return None


def polarity(function, pin):
    """1 or -1 where the cell's output rises or falls with PIN alone, else 0"""
    variables, full = lanes(len(function[0]))
    values = dict(zip(function[0], variables))
    low = evaluate(function, dict(values, **{pin: 0}), full)
    high = evaluate(function, dict(values, **{pin: full}), full)
    if not low & ~high:
        return 1
    if not high & ~low:
        return -1
    return 0


def term_edits(function, operation):
    """Ways to edit the cell's inputs with a term T so that its output becomes output OP T.
    Each is {input: (operation, inverted)}, the input taking input OPERATION T, or NOT T."""
    names = function[0]
    variables, full = lanes(len(names) + 1)
    values = dict(zip(names, variables))
    term = variables[-1]
    output = evaluate(function, values, full)
    goal = output | term if operation == "or" else output & term
    choices = (None, ("and", False), ("or", False), ("and", True), ("or", True))
    found = []
    for choice in itertools.product(choices, repeat=len(names)):
        edited = dict(values)
        for name, edit in zip(names, choice):
            if edit:
                source = term ^ full if edit[1] else term
                edited[name] = values[name] & source if edit[0] == "and" else values[name] | source
        if evaluate(function, edited, full) == goal:
            found.append({name: edit for name, edit in zip(names, choice) if edit})
    return found


def main(base_path, revision_path, liberty_dir, patch_path, *kept_wires, verify=False):
    groups = ["AO", "OA", "INVBUF", "SIMPLE"]
    paths = [f"{liberty_dir}/asap7sc7p5t_{group}_RVT_SS_nldm_{'220122' if group == 'INVBUF' else '211120'}.lib.gz"
             for group in groups] + [f"{liberty_dir}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
    functions, sequential = read_liberty(paths)
    compiled = {cell: {pin: compile_function(text) for pin, text in pins.items()} for cell, pins in functions.items()}

    # Nets that both syntheses kept under one name are cut like registers, so that a change
    # to a kept net's own cone stops there and the frozen logic behind it stays.
    base_netlist = Netlist(base_path)
    revision_netlist = Netlist(revision_path)
    base_kept = kept_nets(base_netlist, functions, sequential, kept_wires)
    revision_kept = kept_nets(revision_netlist, functions, sequential, kept_wires)
    kept = base_kept & revision_kept
    if kept_wires:
        print(f"kept nets: {len(base_kept)} frozen, {len(revision_kept)} revision, {len(kept)} in both")
        for net in sorted(base_kept ^ revision_kept)[:10]:
            print(f"kept net {net} is in one netlist only")
        if not kept:
            raise SystemExit(f"eco_patch: no net of the kept wires {' '.join(kept_wires)} is in both netlists")

    base = Design(base_netlist, functions, sequential, kept)
    revision = Design(revision_netlist, functions, sequential, kept)
    base.keys = {}
    revision.keys = {}
    print(f"frozen netlist: {len(base.netlist.cells)} cells, {len(base.flops)} registers")
    print(f"revision netlist: {len(revision.netlist.cells)} cells, {len(revision.flops)} registers")

    # Registers pair up by name. Synthesis may name a register after a wire that the
    # revision added, or number one afresh, so the rest pair up by the signature of their
    # input. They all take one value here, so that a register that feeds itself still pairs.
    for cell in base.flops:
        if cell not in revision.flops:
            base.keys[cell] = "unpaired"
    for cell in revision.flops:
        if cell not in base.flops:
            revision.keys[cell] = "unpaired"
    values = stimulus(all_keys([base, revision]), 1)
    base_nets = base.simulate(values, compiled)
    revision_nets = revision.simulate(values, compiled)
    unpaired_base = {base_nets.get(base.net(cell, "D")): cell for cell in base.flops if cell not in revision.flops}
    base.keys = {}
    revision.keys = {}
    for cell in revision.flops:
        if cell in base.flops:
            continue
        partner = unpaired_base.get(revision_nets.get(revision.net(cell, "D")))
        if partner is not None:
            revision.keys[cell] = partner
            print(f"register {cell} pairs with {partner} by its input")
    new_flops = [cell for cell in revision.flops if cell not in base.flops and cell not in revision.keys]
    new_keys = {revision.flop_key(cell) for cell in new_flops}
    print(f"new registers: {len(new_flops)}")
    for point in endpoints(base):
        kind, cell = point
        if kind == "D" and cell not in revision.flops and cell not in revision.keys.values():
            raise SystemExit(f"eco_patch: register {cell} is gone from the revision")

    # The clock tree may replace a clock gate of the netlist by leaf gates of its own, so a
    # clock gate of the revision stands for the frozen gates of the registers it clocks.
    frozen_gates = {cell for cell in base.netlist.cells if SUFFIX.sub("", base.netlist.cells[cell][0]).startswith("ICG")}
    frozen_gate_of = {cell: gate for gate, cells in clocked_cells(base).items() for cell in cells}
    clones = {}
    for gate, cells in clocked_cells(revision).items():
        if gate not in frozen_gates:
            names = {revision.keys.get(cell, cell) for cell in cells}
            clones[gate] = sorted({frozen_gate_of[name] for name in names if name in frozen_gate_of})
    if clones:
        print(f"clock gates standing for frozen leaf gates: {len(clones)}, "
              f"{sum(len(gates) for gates in clones.values())} frozen gates")

    def counterparts(kind, cell):
        """The frozen endpoints of a revision endpoint, as (kind, name)"""
        if kind == "D":
            return [(kind, revision.keys.get(cell, cell))]
        if kind == "ENA" and cell in clones:
            return [(kind, gate) for gate in clones[cell]]
        return [(kind, cell)]

    # Changed kept nets
    # Both netlists take the same random values at every register, kept net, macro output
    # and input port, so each net gets a signature. A kept net has changed when its own
    # cone's signature differs or a new register lies in it.
    values = stimulus(all_keys([base, revision]), 2)
    base_nets = base.simulate(values, compiled)
    revision_nets = revision.simulate(values, compiled)
    revision_memo = {}
    changed_kept = set()
    for net in kept:
        if revision_nets.get(revision.cone[net]) != base_nets.get(base.cone[net]) or \
                revision.support(revision.cone[net], revision_memo) & new_keys:
            changed_kept.add(net)
    unloaded = {net for net in changed_kept if not base.loads.get(net)}
    print(f"changed kept nets: {len(changed_kept)} of {len(kept)}, {len(unloaded)} of them without loads")

    # A changed kept net is driven by a copy of the revision's cone, in place of its frozen
    # driver, so the frozen logic behind it stays. One that drives nothing in the frozen
    # netlist keeps its driver and its old function, since replacing the driver would only
    # remove a placed cell. A revision net has a frozen counterpart when the signatures agree
    # over the same cuts; the cone of an unchanged kept net is the kept net itself.
    def frozen_reference(net):
        kept_net = net[5:] if net.startswith("cone:") else net
        if kept_net in unloaded or (net.startswith("cone:") and kept_net in changed_kept):
            return None
        return "net:" + kept_net

    cells = []
    made = {}
    builder = Builder(base, base_nets, revision, revision_nets, functions, new_flops, cells, made, frozen_reference)
    for net in unloaded:
        builder.redirect[net] = revision.cone[net]
    drives = {}
    for net in sorted(changed_kept - unloaded):
        reference = builder.build(revision.cone[net])
        kind, rest = reference.split(":", 1)
        owned = kind == "new" and rest.split("/")[0].startswith("eco_") and reference not in drives.values()
        if not owned:
            reference = builder.add("BUFx2_ASAP7_75t_R", "Y", {"A": reference})
        drives[net] = reference

    def patched_design(rewires, cut):
        """The frozen netlist with the patch so far, cut at the kept nets CUT"""
        driven = {reference.split(":", 1)[1]: net for net, reference in drives.items()}

        def patched_net(reference):
            kind, rest = reference.split(":", 1)
            return rest if kind == "net" else driven.get(rest, "eco_net:" + rest)

        patched = Netlist.__new__(Netlist)
        patched.cells = dict(base.netlist.cells)
        patched.ranges = base.netlist.ranges
        patched.inputs = list(base.netlist.inputs)
        patched.outputs = base.netlist.outputs
        patched.alias = base.netlist.alias
        for net in drives:
            cell, pin = base.driver[base.cone[net]]
            master, pins = patched.cells[cell]
            patched.cells[cell] = (master, dict(pins, **{pin: ["eco_dead:" + net]}))
        for name, master, output, connections in cells:
            pins = {pin: [patched_net(source)] for pin, source in connections.items()}
            pins[output] = [patched_net(f"new:{name}/{output}")]
            patched.cells[name] = (master, pins)
        for cell in new_flops:
            master = revision.netlist.cells[cell][0]
            patched.cells[cell] = (master, {"D": ["eco_float:" + cell], "QN": [f"eco_net:{cell}/QN"]})
        for (cell, pin), source in rewires.items():
            master, pins = patched.cells[cell]
            patched.cells[cell] = (master, dict(pins, **{pin: [patched_net(source)]}))
        design = Design(patched, functions, sequential, cut)
        design.keys = {}
        return design

    # Changed endpoints
    # The frozen netlist with the kept nets driven anew is compared with the revision, cut
    # only at the unchanged kept nets with no kept net behind them. Logic that computes a
    # changed kept net's function without reading the net then shows up, and logic that
    # reads a match and its page hit side by side is not taken as changed.
    base_memo = {}

    def leaf(design, memo, net):
        return not any(isinstance(key, str) and key.startswith("kept:") for key in design.support(design.cone[net], memo))

    unchanged = {net for net in kept - changed_kept if leaf(base, base_memo, net) and leaf(revision, revision_memo, net)}
    print(f"cut points for the endpoints: {len(unchanged)} unchanged kept nets")
    first = patched_design({}, unchanged)
    whole = Design(revision.netlist, functions, sequential, unchanged)
    whole.keys = revision.keys
    values = stimulus(all_keys([first, whole]), 2)
    first_nets = first.simulate(values, compiled)
    whole_nets = whole.simulate(values, compiled)
    first_memo = {}
    whole_memo = {}
    first_points = endpoints(first)
    whole_points = endpoints(whole)
    changed = []
    for point, net in whole_points.items():
        kind, cell = point
        if cell in new_flops:
            changed.append(point)
            continue
        targets = counterparts(kind, cell)
        if not targets or any(target not in first_points for target in targets):
            raise SystemExit(f"eco_patch: {kind} {cell} of the revision has no counterpart in the frozen netlist")
        # A difference that the random values miss still shows as a new register in the
        # input's fan-in.
        for target in targets:
            first_net = first_points[target]
            if whole_nets.get(net) != first_nets.get(first_net) or \
                    whole.support(net, whole_memo) & new_keys - first.support(first_net, first_memo):
                changed.append(point)
                break
    if any(kind not in ("D", "ENA") for kind, cell in changed):
        raise SystemExit("eco_patch: changed ports or macro pins are not handled")
    print(f"changed endpoints: {len(changed)}")

    def first_reference(net):
        if net.startswith(("eco_dead:", "eco_float:")):
            return None
        if net.startswith("eco_net:"):
            return "new:" + net[8:]
        return "net:" + (net[5:] if net.startswith("cone:") else net)

    builder = Builder(first, first_nets, whole, whole_nets, functions, new_flops, cells, made, first_reference)
    position = {cell: index for index, cell in enumerate(first.order)}
    values = stimulus(all_keys([first, whole]), 4)
    first_spare = first.simulate(values, compiled)
    whole_spare = whole.simulate(values, compiled)

    # Split of a changed input by its new registers
    # A change behind a register address decode seldom shows on random values, so no pin move
    # can be judged there, and a copy of the revision's cone puts the frozen input's late logic
    # behind the revision's gates. Such an input keeps its frozen cone where the revision's
    # cone splits at the gate that the new registers enter: that gate is its output with their
    # pin off OR a product term, the gates after it are unate, and with the pin off the
    # revision's input equals the frozen one on random values. The input is then the frozen
    # one OR (or AND) the gates after the split fed by the product term alone, and that term
    # enters the frozen gates on their earliest pins, down the single-load chain. The cells'
    # truth tables make each step exact but the equality, which sign-off's equivalence proves.
    levels = {}
    for gate in first.order:
        level = 1 + max([levels.get(net, 0) for net in first.inputs_of(gate)], default=0)
        for net in outputs_of(first, gate):
            levels[net] = level
    def split_plan(target_net, first_net):
        frozen = (first_nets.get(first_net, 0), first_spare.get(first_net, 0))
        if not informative(frozen[0]):
            return None
        chain = []
        walked = []
        net = target_net
        while True:
            driver = whole.driver.get(net)
            if not driver or driver[0] not in whole.gates or net in whole.cuts:
                return None
            gate, output = driver
            function = compiled[whole.gates[gate]][output]
            pins = whole.netlist.cells[gate][1]
            inputs = {pin: whole.netlist.resolve(pins[pin][0]) for pin in function[0] if pins.get(pin)}
            walked.append(gate)
            if whole.gates[gate].startswith(("BUF", "HB")):
                net = next(iter(inputs.values()))
                continue
            dependent = [pin for pin, source in inputs.items()
                         if whole.support(source, whole_memo) & new_keys]
            if len(dependent) != 1 or len(inputs) != len(function[0]):
                return None
            pin = dependent[0]
            product = product_term(function, pin)
            if product:
                off = MASK if product[0] else 0
                order = list(reversed(walked))
                if forced(whole, compiled, order, whole_nets, gate, pin, off, target_net) == frozen[0] and \
                        forced(whole, compiled, order, whole_spare, gate, pin, off, target_net) == frozen[1]:
                    sign = 1
                    for other, other_pin in chain:
                        sign *= polarity(compiled[whole.gates[other]][whole.output_pin(other)], other_pin)
                    if sign:
                        return gate, pin, product, list(reversed(chain)), "or" if sign > 0 else "and"
            chain.append((gate, pin))
            net = inputs[pin]

    def push_term(net, operation, inverted, limit):
        """Pin edits that turn the frozen NET into NET OPERATION T (NOT T if INVERTED)"""
        driver = first.driver.get(net)
        if not driver or driver[0] not in first.gates or driver[0] not in base.netlist.cells \
                or net in first.cuts or len(first.loads.get(net, [])) != 1:
            return None
        gate, output = driver
        function = compiled[first.gates[gate]][output]
        pins = first.netlist.cells[gate][1]
        if any(not pins.get(name) for name in function[0]):
            return None
        inputs = {name: first.netlist.resolve(pins[name][0]) for name in function[0]}
        latest = max(inputs, key=lambda name: levels.get(inputs[name], 0))
        options = sorted(term_edits(function, operation),
                         key=lambda edits: (latest in edits, len(edits), sum(levels.get(inputs[name], 0) for name in edits)))
        for edits in options:
            result = []
            for name, (pin_operation, pin_inverted) in sorted(edits.items()):
                if name == latest:
                    deeper = push_term(inputs[name], pin_operation, inverted ^ pin_inverted, limit - 1) if limit else None
                    if deeper is None:
                        result = None
                        break
                    result += deeper
                else:
                    result.append((gate, name, inputs[name], pin_operation, inverted ^ pin_inverted))
            if result is not None:
                return result
        return None

    and_cells = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R", 5: "AND5x1_ASAP7_75t_R"}

    def build_split(plan, first_net, key):
        """The rewires of a split: the term's gates, and T into the frozen cone"""
        gate, pin, (off, group), chain, operation = plan
        pins = whole.netlist.cells[gate][1]
        source = whole.netlist.resolve(pins[pin][0])
        driver = whole.driver.get(source)
        if not off:
            literal = builder.build(source)
        elif driver and driver[0] in whole.gates and whole.gates[driver[0]].startswith("INV"):
            literal = builder.build(whole.inputs_of(driver[0])[0])
        else:
            literal = builder.add("INVx1_ASAP7_75t_R", "Y", {"A": builder.build(source)})
        term = literal
        if group:
            connections = {"A": literal}
            for letter, other in zip("BCDE", group):
                connections[letter] = builder.build(whole.netlist.resolve(pins[other][0]))
            term = builder.add(and_cells[len(group) + 1], "Y", connections)
        for other, other_pin in chain:
            master, other_pins = whole.netlist.cells[other]
            output = whole.output_pin(other)
            connections = {}
            for name in compiled[whole.gates[other]][output][0]:
                connections[name] = term if name == other_pin else \
                    builder.build(whole.netlist.resolve(other_pins[name][0]))
            term = builder.add(master, output, connections)
        edits = push_term(first_net, operation, False, 3)
        if edits is None:
            cell = "AND2x2_ASAP7_75t_R" if operation == "and" else "OR2x2_ASAP7_75t_R"
            return {key: builder.add(cell, "Y", {"A": first_reference(first_net), "B": term})}
        rewires = {}
        inverse = None
        for cell, cell_pin, net, pin_operation, inverted in edits:
            source = term
            if inverted:
                inverse = inverse or builder.add("INVx1_ASAP7_75t_R", "Y", {"A": term})
                source = inverse
            master = "AND2x2_ASAP7_75t_R" if pin_operation == "and" else "OR2x2_ASAP7_75t_R"
            rewires[(cell, cell_pin)] = builder.add(master, "Y", {"A": first_reference(net), "B": source})
        return rewires

    def trial(action):
        count = len(cells)
        kept_made = dict(made)
        try:
            action()
            added = len(cells) - count
        except SystemExit:
            added = None
        del cells[count:]
        made.clear()
        made.update(kept_made)
        return added

    # Each changed input takes the cheapest of a copy of the revision's cone, one input pin of
    # its frozen cone moved onto a revision net, and the split above where random values don't
    # show the change. A pin qualifies when the gate feeds this input alone and the revision
    # net gives the input's new value wherever the pin matters, on two sets of random values.
    # Removed gates count as much as added ones.
    def patch_endpoints(barred):
        rewires = {}
        moved = {}
        for kind, cell in changed:
            targets = counterparts(kind, cell)
            name = targets[0][1]
            target_net = whole_points[(kind, cell)]
            target = whole_nets.get(target_net)
            required = whole.support(target_net, whole_memo) & new_keys
            best = (builder.cost(target_net), (name, kind), target_net, False)
            first_net = first_points.get((kind, name)) if len(targets) == 1 else None
            gates = None
            # A pin moves only where the change shows on enough random values.
            shown = first_net is not None and bin(target ^ first_nets.get(first_net, 0)).count("1") >= 64
            if shown and (kind, cell) not in barred:
                best = (best[0] + freed(first, first_net),) + best[1:]
                gates = cone(first, first_net, 400)[0]
                candidates = sorted(net for net in cone(whole, target_net, 400)[1] if not net.startswith("1'b"))
            for gate in sorted(gates or (), key=position.get):
                if gate not in base.netlist.cells or sinks(first, gate) != {(name, kind)}:
                    continue
                order = sorted((other for other in gates if position[other] >= position[gate]), key=position.get)
                master, pins = first.netlist.cells[gate]
                outputs = functions[first.gates[gate]]
                for pin, bits in pins.items():
                    if pin in outputs or not bits:
                        continue
                    low = forced(first, compiled, order, first_nets, gate, pin, 0, first_net)
                    high = forced(first, compiled, order, first_nets, gate, pin, MASK, first_net)
                    care = low ^ high
                    if bin(care).count("1") < 64 or (target ^ low) & ~care & MASK:
                        continue
                    wanted = ~(target ^ high) & care & MASK
                    removed = freed(first, first.netlist.resolve(bits[0]))
                    for candidate in candidates:
                        value = whole_nets.get(candidate, 0)
                        if (value ^ wanted) & care == 0:
                            inverted = False
                        elif (value ^ MASK ^ wanted) & care == 0:
                            inverted = True
                        else:
                            continue
                        if required - whole.support(candidate, whole_memo) - first.support(first_net, first_memo):
                            continue
                        spare = whole_spare.get(candidate, 0) ^ (MASK if inverted else 0)
                        if forced(first, compiled, order, first_spare, gate, pin, spare, first_net) != \
                                whole_spare.get(target_net):
                            continue
                        cost = builder.cost(candidate) + inverted + removed
                        if cost < best[0]:
                            best = (cost, (gate, pin), candidate, inverted)
            plan = None
            if not shown and first_net is not None and (kind, cell) not in barred:
                plan = split_plan(target_net, first_net)
            if plan:
                cost = trial(lambda: build_split(plan, first_net, (name, kind)))
                if cost is not None and cost <= best[0] + freed(first, first_net):
                    edits = build_split(plan, first_net, (name, kind))
                    rewires.update(edits)
                    moved[(kind, cell)] = f"frozen input {plan[4].upper()} the term of {plan[0]} pin {plan[1]}, " \
                        f"{len(edits)} frozen pins reconnected"
                    continue
            cost, key, source, inverted = best
            reference = builder.build(source)
            if inverted:
                reference = builder.add("INVx1_ASAP7_75t_R", "Y", {"A": reference})
            rewires[key] = reference
            for other in targets[1:]:
                rewires[(other[1], kind)] = reference
            if key != (name, kind):
                moved[(kind, cell)] = f"pin {key[1]} of {key[0]} moves to a copy of {source}"
        return rewires, moved

    # The patched netlist against the revision on fresh values, once cut at the unchanged kept
    # nets, where the changed ones are compared too, and once whole. Random values rarely
    # reach a register address decode, so this catches slips, and sign-off's equivalence is
    # the proof. An input whose moved pin fails here takes a copy of its cone instead.
    def mismatches(rewires):
        found = {}
        for cut in ([unchanged] if unchanged else []) + [set()]:
            check = patched_design(rewires, cut)
            reference = Design(revision.netlist, functions, sequential, cut)
            reference.keys = revision.keys
            values = stimulus(all_keys([check, reference]), 3)
            check_nets = check.simulate(values, compiled)
            reference_nets = reference.simulate(values, compiled)
            check_points = endpoints(check)
            reference_points = endpoints(reference)
            for net in changed_kept - unloaded:
                reference_points[("net", net)] = net
                check_points[("net", net)] = net
            state = "unchanged kept nets cut" if cut else "whole"
            for point, net in reference_points.items():
                kind, cell = point
                for target in counterparts(kind, cell):
                    if reference_nets.get(net) != check_nets.get(check_points.get(target)):
                        found[point] = state
            if not found:
                print(f"patched netlist agrees with the revision at {len(reference_points)} endpoints on fresh values ({state})")
        return found, check

    start = (len(cells), dict(made))
    barred = set()
    while True:
        rewires, moved = patch_endpoints(barred)
        found, check = mismatches(rewires)
        if not found:
            break
        for (kind, cell), state in sorted(found.items())[:10]:
            print(f"mismatch at {kind} of {cell} ({state}){' after a moved pin' if (kind, cell) in moved else ''}")
        if not set(found) <= set(moved):
            raise SystemExit(f"eco_patch: the patched netlist differs from the revision at {len(found)} endpoints")
        barred |= set(found)
        del cells[start[0]:]
        made.clear()
        made.update(start[1])
    for (kind, cell), text in sorted(moved.items()):
        print(f"{kind} of {cell}: {text}")
    print(f"changed endpoints patched in their frozen cone: {len(moved)} of {len(changed)}, "
          f"{len(barred)} taken back after the check")

    # neighbours of each new register: paired registers on the same clock net, those that
    # share most of its input's support first
    neighbours = {}
    for cell in new_flops:
        clock = revision.net(cell, "CLK")
        support = revision.support(revision.net(cell, "D"), revision_memo)
        ranked = []
        for other in revision.flops:
            if other in new_flops or revision.net(other, "CLK") != clock:
                continue
            other_support = revision.support(revision.net(other, "D"), revision_memo)
            ranked.append((-len(support & other_support), other))
        ranked.sort()
        neighbours[cell] = [revision.keys.get(other, other) for score, other in ranked[:8]]

    # Frozen gates that the patch leaves without loads, as the database sweep will find them
    gone = set()
    left = [first.netlist.resolve(first.netlist.cells[cell][1][pin][0])
            for cell, pin in rewires if cell in base.netlist.cells and first.netlist.cells[cell][1].get(pin)]
    left += ["eco_dead:" + net for net in drives]
    loads = {net: len(items) for net, items in check.loads.items()}
    while left:
        net = left.pop()
        driver = check.driver.get(net)
        if loads.get(net, 0) or not driver or driver[0] not in check.gates or driver[0] in gone \
                or driver[0] not in base.netlist.cells:
            continue
        gone.add(driver[0])
        for source in check.inputs_of(driver[0]):
            loads[source] = loads.get(source, 0) - 1
            left.append(source)

    with open(patch_path, "w") as out:
        out.write(f"# Generated by flow/lib/eco_patch.py from {base_path} and {revision_path}\n")
        for cell in new_flops:
            master = revision.netlist.cells[cell][0]
            out.write(f"flop {cell} {master} {' '.join(neighbours[cell])}\n")
        for name, master, output, connections in cells:
            pins = " ".join(f"{pin}={source}" for pin, source in sorted(connections.items()))
            out.write(f"cell {name} {master} {output} {pins}\n")
        for net, source in sorted(drives.items()):
            out.write(f"drive {net} {source}\n")
        for (cell, pin), source in sorted(rewires.items()):
            out.write(f"connect {cell} {pin} {source}\n")
    summary = f"{len(new_flops)} registers, {len(cells)} gates, {len(drives)} kept nets driven anew, " \
        f"{len(rewires)} pins reconnected, {len(gone)} frozen gates left without loads"
    if verify and (new_flops or cells or drives or rewires):
        raise SystemExit(f"eco_patch: the patched netlist still differs from the revision: {summary}")
    print(f"patch: {summary}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    main(*[argument for argument in arguments if argument != "--verify"], verify="--verify" in arguments)
