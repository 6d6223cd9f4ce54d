#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np


class PatchError(Exception):
    pass


# LIBERTY
# Only what the simulation needs is read: pin directions and functions, flip-flop groups, clock gates
# and the widths of the macros' buses.
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path).replace("\\\n", " ")
        types = {}
        stack = []
        cell = None
        for number, line in enumerate(text.split("\n"), 1):
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "ff": None, "clock_gate": False, "buses": {}}
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and stack[-2][0] == "cell":
                    cell["pins" if kind == "pin" else "buses"][name] = {}
                elif kind in ("ff", "latch") and cell is not None:
                    cell[kind] = {"variables": [item.strip() for item in name.split(",")]}
                elif kind == "type":
                    types[name] = {}
                elif kind == "statetable" and cell is not None:
                    cell["statetable"] = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if cell is not None and kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                        target = cell["pins" if kind == "pin" else "buses"][name]
                        if key in ("direction", "function", "bus_type", "state_function"):
                            target[key] = value
                    elif cell is not None and kind in ("ff", "latch"):
                        cell[kind][key] = value
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                    elif kind == "type" and key in ("bit_from", "bit_to", "bit_width"):
                        types[name][key] = int(value)
            opened = line.count("{") - (1 if group else 0)
            closed = line.count("}")
            if opened:
                stack.extend([("", "")] * opened)
            for _ in range(closed):
                if not stack:
                    raise PatchError(f"{path}:{number}: unbalanced braces")
                kind, name = stack.pop()
                if kind == "cell":
                    cell = None
        if stack:
            raise PatchError(f"{path}: {len(stack)} groups left open at the end")
        for cell_value in cells.values():
            for bus in cell_value["buses"].values():
                if "bus_type" in bus and bus["bus_type"] in types and "width" not in bus:
                    bus["width"] = types[bus["bus_type"]].get("bit_width")
    return cells


# FUNCTIONS
# A Liberty function is turned into a Python expression over numpy words: ! and ' negate, * & and
# juxtaposition are AND, + | are OR, ^ is XOR.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(.))")


def compile_function(text, names):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", match.group(2)))
        elif match.group(3):
            if not match.group(3).isspace():
                tokens.append(("operator", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "operator" and value == "!":
            result = f"(~{primary()})"
        elif kind == "operator" and value == "(":
            result = expression()
            if take() != ("operator", ")"):
                raise PatchError(f"function '{text}': no closing parenthesis")
        elif kind == "name":
            if value not in names:
                raise PatchError(f"function '{text}': unknown pin {value}")
            result = f"v[{names.index(value)}]"
        elif kind == "constant":
            result = "ONES" if value == "1" else "ZEROS"
        else:
            raise PatchError(f"function '{text}': unexpected '{value}'")
        while peek() == ("operator", "'"):
            take()
            result = f"(~{result})"
        return result

    def term():
        result = primary()
        while True:
            kind, value = peek()
            if kind == "operator" and value in "*&":
                take()
                result = f"({result} & {primary()})"
            elif kind in ("name", "constant") or (kind == "operator" and value in "!("):
                result = f"({result} & {primary()})"
            else:
                return result

    def exclusive():
        result = term()
        while peek() == ("operator", "^"):
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = exclusive()
        while peek()[0] == "operator" and peek()[1] in "+|":
            take()
            result = f"({result} | {exclusive()})"
        return result

    result = expression()
    if position != len(tokens):
        raise PatchError(f"function '{text}': text left after position {position}")
    return result


# One Liberty cell as logic, flip-flop, clock gate or macro.
class CellModel:
    def __init__(self, name, liberty):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.kind = "logic"
        pins = liberty["pins"]
        for pin, data in pins.items():
            direction = data.get("direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs.append(pin)
            elif direction != "internal":
                raise PatchError(f"{name}: pin {pin} has direction {direction}")
        for bus, data in liberty["buses"].items():
            width = data.get("width")
            if width is None:
                raise PatchError(f"{name}: bus {bus} has no width")
            bits = [f"{bus}[{index}]" for index in range(width)]
            if data.get("direction") == "input":
                self.inputs.extend(bits)
            elif data.get("direction") == "output":
                self.outputs.extend(bits)
            else:
                raise PatchError(f"{name}: bus {bus} has direction {data.get('direction')}")
        if liberty["buses"]:
            self.kind = "macro"
        elif liberty["clock_gate"]:
            self.kind = "clock_gate"
            self.enable = [pin for pin in self.inputs if pin in ("ENA", "EN", "E", "GATE")]
            if len(self.enable) != 1:
                raise PatchError(f"{name}: no single enable pin among {self.inputs}")
        elif liberty.get("latch") or liberty.get("statetable"):
            raise PatchError(f"{name}: latches are not modelled")
        elif liberty["ff"]:
            self.kind = "flop"
            ff = liberty["ff"]
            variables = ff["variables"]
            if "next_state" not in ff or len(variables) != 2:
                raise PatchError(f"{name}: flip-flop group without next_state")
            if "clear" in ff or "preset" in ff:
                raise PatchError(f"{name}: flip-flops with set or reset are not modelled")
            if len(self.outputs) != 1:
                raise PatchError(f"{name}: flip-flop with outputs {self.outputs}")
            self.clock = ff.get("clocked_on", "").strip()
            if self.clock not in self.inputs:
                raise PatchError(f"{name}: clocked_on '{self.clock}' is not a plain pin")
            # The output's next value: its function with the state variables replaced by the next state.
            output_function = pins[self.outputs[0]].get("function", "")
            next_state = compile_function(ff["next_state"], self.inputs)
            state_names = list(variables)
            state = compile_function(output_function, state_names)
            state = state.replace("v[0]", "(NEXT)").replace("v[1]", "(~NEXT)").replace("NEXT", next_state)
            self.next_output = eval(f"lambda v, ONES, ZEROS: {state}")
            self.data_inputs = [pin for pin in self.inputs if pin != self.clock]
        if self.kind == "logic":
            self.functions = {}
            for pin in self.outputs:
                function = pins[pin].get("function")
                if function is None:
                    raise PatchError(f"{name}: output {pin} has no function")
                self.functions[pin] = eval(f"lambda v, ONES, ZEROS: {compile_function(function, self.inputs)}")


# Cells are modelled when a netlist first uses them, so that cells outside the model's reach fail only if used.
class Models(dict):
    def __init__(self, liberty):
        super().__init__()
        self.liberty = liberty

    def __contains__(self, name):
        return name in self.liberty

    def __missing__(self, name):
        if name not in self.liberty:
            raise PatchError(f"cell {name} is not in the Liberty files")
        self[name] = CellModel(name, self.liberty[name])
        return self[name]


# VERILOG
# Flat structural netlists as synthesis and the layout tool write them. Names are kept as the layout
# database spells them: an escaped name has its brackets escaped, a bit of a vector does not.
VERILOG_TOKEN = re.compile(r"\s*(\\\S+\s|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S)")


def database_name(token):
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}             # bit name -> direction
        self.port_order = []
        self.vectors = {}           # vector name -> list of bit names, most significant first
        self.instances = {}         # name -> [cell, {pin: net}]
        self.order = []
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [match.group(1) for match in VERILOG_TOKEN.finditer(text)]
        self.position = 0
        self.parse()

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
        raise PatchError(f"{self.path}: {message} near '{context}'")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token.strip() != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        return token.strip() if not token.startswith("\\") else token

    def peek(self):
        return self.tokens[self.position].strip() if self.position < len(self.tokens) else ""

    def parse(self):
        self.take("module")
        self.module = self.take()
        if self.peek() == "(":
            self.take()
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            else:
                self.instance(token)
        if self.position != len(self.tokens):
            self.fail("text after endmodule")

    def range_bits(self, name):
        if self.peek() != "[":
            return [name]
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declaration(self, kind):
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            indices = list(range(high, low + step, step))
        else:
            indices = None
        while True:
            name = database_name(self.take())
            bits = [f"{name}[{index}]" for index in indices] if indices is not None else [name]
            if indices is not None:
                self.vectors[name] = bits
            if kind in ("input", "output"):
                for bit in bits:
                    self.ports[bit] = kind
                    self.port_order.append(bit)
            elif kind == "inout":
                self.fail("inout ports are not modelled")
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"unexpected '{separator}' in a declaration")

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"unexpected '{separator}' in a concatenation")
        if re.fullmatch(r"\d+'[bB][01]+", token):
            width, value = token.split("'")
            value = value[1:]
            if len(value) != int(width):
                self.fail(f"constant {token} of unexpected width")
            return [f"1'b{bit}" for bit in value]
        if re.fullmatch(r"\d+'.*", token):
            self.fail(f"constant {token} is not binary")
        name = database_name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            return list(self.vectors[name])
        return [name]

    def assignment(self):
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            self.fail("assignment of unequal widths")
        for bit_target, bit_source in zip(target, source):
            name = f"assign:{bit_target}"
            self.instances[name] = ["=", {"A": bit_source, "Y": bit_target}]
            self.order.append(name)

    def instance(self, cell):
        name = database_name(self.take())
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = [cell, pins]
        self.order.append(name)


# SIMULATION
# Bit-parallel, one numpy word carries 64 vectors. Sources take random words, seeded by their names, so
# that a register or macro output has the same values in both netlists. Half of the vectors are drawn
# with each source at one half, the rest in groups in which each source has its own bias, so that wide
# decodes are hit too.
class Source:
    def __init__(self, words, seed, groups=16):
        self.words = words
        self.seed = seed
        self.groups = groups
        self.index = {}
        generator = np.random.default_rng(seed)
        self.group_bias = generator.uniform(0.03, 0.97, size=(groups, 1))

    def value(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
        half = self.words // 2
        uniform = generator.integers(0, 2**64, size=half, dtype=np.uint64)
        per_group = (self.words - half) // self.groups
        bias = generator.choice(self.group_bias[:, 0], size=self.groups)
        biased = generator.random((self.groups, per_group * 64)) < bias[:, None]
        packed = np.packbits(biased.reshape(-1, 8)[:, ::-1], axis=1).reshape(-1).view(np.uint64)
        return np.concatenate([uniform, packed])


class Simulation:
    def __init__(self, netlist, models, source, held):
        self.netlist = netlist
        self.models = models
        words = source.words
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(words, dtype=np.uint64)
        self.values = {"1'b0": self.zeros, "1'b1": self.ones}
        self.supports = {}
        self.source_index = source.index
        self.drivers = {}
        self.loads = defaultdict(list)
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name in netlist.order:
            cell, pins = netlist.instances[name]
            model = self.model(cell)
            for pin, net in pins.items():
                if pin in model.outputs:
                    if net in self.drivers:
                        raise PatchError(f"{netlist.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif pin in model.inputs:
                    self.loads[net].append((name, pin))
                else:
                    raise PatchError(f"{netlist.path}: {name} ({cell}) has no pin {pin}")

        # Sources
        for bit, direction in netlist.ports.items():
            if direction == "input":
                base = bit.split("[")[0]
                self.values[bit] = held[base] if base in held else source.value(f"port:{bit}")
        logic = []
        for name in netlist.order:
            cell, pins = netlist.instances[name]
            model = self.model(cell)
            if model.kind == "logic":
                logic.append(name)
                continue
            for pin in model.outputs:
                if pin in pins:
                    self.values[pins[pin]] = source.value(f"{model.kind}:{name}:{pin}")

        # Combinational cells in order of their inputs
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name in logic:
            cell, pins = netlist.instances[name]
            needed = {pins[pin] for pin in self.model(cell).inputs if pin in pins and pins[pin] not in self.values}
            for net in needed:
                if net not in self.drivers:
                    raise PatchError(f"{netlist.path}: input net {net} of {name} has no driver")
                users[net].append(name)
            waiting[name] = len(needed)
            if not needed:
                ready.append(name)
        self.topological = []
        while ready:
            name = ready.pop()
            self.topological.append(name)
            cell, pins = netlist.instances[name]
            model = self.model(cell)
            arguments = []
            for pin in model.inputs:
                if pin not in pins:
                    raise PatchError(f"{netlist.path}: input {pin} of {name} is unconnected")
                arguments.append(self.values[pins[pin]])
            for pin in model.outputs:
                if pin in pins:
                    net = pins[pin]
                    self.values[net] = model.functions[pin](arguments, self.ones, self.zeros)
                    for user in users.get(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(self.topological) != len(logic):
            stuck = [name for name in logic if waiting[name] > 0][:5]
            raise PatchError(f"{netlist.path}: combinational loop or undriven input at {stuck}")

    def model(self, cell):
        if cell not in self.models:
            raise PatchError(f"{self.netlist.path}: cell {cell} is not in the Liberty files")
        return self.models[cell]

    # The registers, macro outputs and ports that a net depends on through logic, as a bit set. A reused
    # net must have the same set as the net that it stands for: a match of values alone can hide a term
    # that is rarely true.
    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or current.startswith("1'b"):
                self.supports[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port" or self.model(self.netlist.instances[instance][0]).kind != "logic":
                key = f"port:{pin}" if instance == "port" else f"{instance}:{pin}"
                self.supports[current] = 1 << self.source_index.setdefault(key, len(self.source_index))
                stack.pop()
                continue
            cell, pins = self.netlist.instances[instance]
            inputs = [pins[name] for name in self.model(cell).inputs]
            waiting = [item for item in inputs if item not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            bits = 0
            for item in inputs:
                bits |= self.supports[item]
            self.supports[current] = bits
            stack.pop()
        return self.supports[net]

    def extend(self, other, words):
        for net, value in self.values.items():
            if net.startswith("1'b"):
                continue
            self.values[net] = np.concatenate([value, other.values[net][words]])
        self.ones = np.concatenate([self.ones, other.ones[words]])
        self.zeros = np.concatenate([self.zeros, other.zeros[words]])
        self.values["1'b0"] = self.zeros
        self.values["1'b1"] = self.ones

    def value(self, net):
        if net not in self.values:
            raise PatchError(f"{self.netlist.path}: net {net} has no value")
        return self.values[net]

    # Register next states, clock gate enables, macro inputs and output ports, with their values.
    def compare_points(self, skipped_ports):
        points = {}
        for name in self.netlist.order:
            cell, pins = self.netlist.instances[name]
            model = self.model(cell)
            if model.kind == "flop":
                arguments = []
                for pin in model.inputs:
                    if pin == model.clock:
                        arguments.append(self.zeros)
                    elif pin not in pins:
                        raise PatchError(f"{self.netlist.path}: input {pin} of {name} is unconnected")
                    else:
                        arguments.append(self.value(pins[pin]))
                points[("register", name)] = model.next_output(arguments, self.ones, self.zeros)
            elif model.kind == "clock_gate":
                points[("enable", name)] = self.value(pins[model.enable[0]])
            elif model.kind == "macro":
                for pin in model.inputs:
                    if pin in pins:
                        points[("macro", f"{name}/{pin}")] = self.value(pins[pin])
        for bit, direction in self.netlist.ports.items():
            if direction == "output" and bit.split("[")[0] not in skipped_ports:
                points[("port", bit)] = self.value(bit)
        return points


def ones_count(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


# UNITS
# A point's unit is the first two module instances of its path, without generate scopes.
def unit_of(point):
    kind, name = point
    if kind == "port":
        return "ports"
    parts = name.split("/")[0].split(".")
    modules = [part for part in parts[:-1] if part.startswith(("u_", "gen_"))]
    return ".".join(modules[:2]) if modules else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the start database")
    parser.add_argument("--patch", required=True, help="Tcl edits to write")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--scan-map", nargs=2, default=[r"^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$", r"SDFHx\1_ASAP7_75t_\2"])
    parser.add_argument("--vectors", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--clean", type=int, default=3, help="clean checks in a row that pass a patch")
    parser.add_argument("--renames", default=None, help="routed registers to take their patched names, one pair a line")
    parser.add_argument("--unmatched", default=None,
                        help="pattern of routed instances with no counterpart in the patched netlist (spare cells)")
    parser.add_argument("--rare", type=float, default=0.004,
                        help="share of vectors that each value of a reused net must reach")
    arguments = parser.parse_args()
    if arguments.vectors % 2048:
        raise PatchError("--vectors must be a multiple of 2048")

    liberty = read_liberty(arguments.liberty)
    liberty["="] = {"pins": {"A": {"direction": "input"}, "Y": {"direction": "output", "function": "A"}},
                    "buses": {}, "ff": None, "clock_gate": False}
    models = Models(liberty)
    patched = Netlist(arguments.patched)
    routed = Netlist(arguments.routed)
    print(f"liberty: {len(liberty)} cells from {len(arguments.liberty)} files")
    print(f"patched: {len(patched.instances)} cells, routed: {len(routed.instances)} cells")

    for bit, direction in patched.ports.items():
        if routed.ports.get(bit) != direction:
            raise PatchError(f"port {bit} is {direction} in the patched netlist and {routed.ports.get(bit)} in the routed one")
    for bit in routed.ports:
        if bit not in patched.ports:
            raise PatchError(f"port {bit} of the routed netlist is missing from the patched one")

    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    words = arguments.vectors // 64
    source = Source(words, arguments.seed)
    zeros = np.zeros(words, dtype=np.uint64)
    ones = ~zeros
    held_values = {port: (ones if value else zeros) for port, value in held.items()}

    # REGISTERS BY NAME
    def registers(netlist):
        return {name: cell for name, (cell, pins) in netlist.instances.items()
                if cell in models and models[cell].kind in ("flop", "clock_gate", "macro")}

    # Synthesis names a flop after its register and its own type ($_DFF_P_, $_DFFE_PP_), so a register whose
    # enable the change takes away or adds comes back under a new name. A new register whose stem is that of
    # exactly one register missing from the patched netlist is taken as that register.
    def stem(name):
        return name.split("$_")[0]

    patched_only = [name for name in registers(patched) if name not in routed.instances]
    renames = []
    for name in registers(routed):
        if name in patched.instances:
            continue
        matches = [candidate for candidate in patched_only if stem(candidate) == stem(name)]
        if len(matches) == 1 and models[patched.instances[matches[0]][0]].kind == "flop":
            patched.instances[name] = patched.instances.pop(matches[0])
            patched.order[patched.order.index(matches[0])] = name
            patched_only.remove(matches[0])
            renames.append((name, matches[0]))
            print(f"renamed: {matches[0]} is {name} of the routed netlist")
    if arguments.renames:
        with open(arguments.renames, "w") as handle:
            handle.writelines(f"{old} {new}\n" for old, new in renames)
    elif renames:
        raise PatchError("registers change their names, and no --renames file is given")

    # Spare cells stand in the routed netlist alone. They are simulated with the rest, and are neither
    # compared nor reused.
    unmatched = set()
    if arguments.unmatched:
        unmatched = {name for name in routed.instances if re.match(arguments.unmatched, name)}
        print(f"unmatched: {len(unmatched)} routed cells match {arguments.unmatched}")
        if not unmatched:
            raise PatchError(f"no routed cell matches {arguments.unmatched}")
        for name in unmatched:
            if name in patched.instances:
                raise PatchError(f"{name} matches {arguments.unmatched} but stands in the patched netlist")

    patched_registers = registers(patched)
    routed_registers = {name: cell for name, cell in registers(routed).items() if name not in unmatched}
    missing = sorted(name for name in routed_registers if name not in patched_registers)
    if missing:
        for name in missing[:20]:
            print(f"missing from the patched netlist: {name} ({routed_registers[name]})")
        raise PatchError(f"{len(missing)} registers, clock gates or macros of the routed netlist are missing "
                         "from the patched netlist")
    for name, cell in patched_registers.items():
        if name in routed_registers and models[cell].kind != models[routed_registers[name]].kind:
            raise PatchError(f"{name} is a {models[cell].kind} in the patched netlist and a "
                             f"{models[routed_registers[name]].kind} in the routed one")
    new_registers = sorted(name for name in patched_registers if name not in routed_registers)
    for name in new_registers:
        if models[patched_registers[name]].kind != "flop":
            raise PatchError(f"new {models[patched_registers[name]].kind} {name}: only new flip-flops are handled")

    # SIMULATION
    patched_simulation = Simulation(patched, models, source, held_values)
    routed_simulation = Simulation(routed, models, source, held_values)
    for name in routed.instances:
        cell, pins = routed.instances[name]
        if models[cell].kind == "flop" and "SE" in pins:
            if routed_simulation.value(pins["SE"]).any():
                raise PatchError(f"scan enable of {name} is not held low")

    clean_rounds = 0
    for attempt in range(arguments.rounds):
        # CHANGED POINTS
        patched_points = patched_simulation.compare_points(arguments.skip_ports)
        routed_points = {point: value for point, value in routed_simulation.compare_points(arguments.skip_ports).items()
                         if point[1] not in unmatched}
        marked = []
        for point, value in patched_points.items():
            if point not in routed_points or not np.array_equal(value, routed_points[point]):
                marked.append(point)
        for point in routed_points:
            if point not in patched_points:
                raise PatchError(f"compare point {point} of the routed netlist is missing from the patched one")
        print(f"round {attempt + 1}: {len(patched_points)} compare points, {len(marked)} changed or new")

        # ROUTED NETS BY VALUE
        # Only nets whose values both appear often enough are reused, because rare and constant values
        # match by chance. A net is reused only where its support matches too.
        def rich(value):
            count = ones_count(value)
            minimum = arguments.rare * 64 * len(value)
            return minimum <= count <= 64 * len(value) - minimum

        by_value = defaultdict(list)
        for net, value in routed_simulation.values.items():
            if net.startswith("1'b") or net not in routed_simulation.drivers:
                continue
            driver = routed_simulation.drivers[net]
            if driver[0] != "port":
                kind = models[routed.instances[driver[0]][0]].kind
                if kind == "clock_gate":
                    continue
            if not rich(value):
                continue
            by_value[value.tobytes()].append(net)

        # CONE COPY
        sys.setrecursionlimit(100000)
        new_cells = {}          # patched instance -> (new name, master)
        new_nets = {}           # new net name -> True
        net_map = {}            # patched net -> routed or new net
        connections = []        # (instance, pin, net) on new cells
        unit_cells = defaultdict(int)
        counter = {"cell": 0, "net": 0}
        current_unit = [""]

        def new_net():
            counter["net"] += 1
            name = f"{arguments.prefix}net_{counter['net']}"
            new_nets[name] = True
            return name

        def copy_cell(instance):
            if instance in new_cells:
                return new_cells[instance][0]
            cell, pins = patched.instances[instance]
            counter["cell"] += 1
            name = f"{arguments.prefix}cell_{counter['cell']}"
            new_cells[instance] = (name, cell)
            unit_cells[current_unit[0]] += 1
            model = models[cell]
            for pin in model.outputs:
                if pin in pins:
                    net = pins[pin]
                    if net not in net_map:
                        net_map[net] = new_net()
                    connections.append((name, pin, net_map[net]))
            for pin in model.inputs:
                connections.append((name, pin, resolve(pins[pin])))
            return name

        # The routed ports drive one buffer each, and new loads join its output, so that no port meets
        # logic directly.
        def port_buffer_output(port):
            loads = routed_simulation.loads.get(port, [])
            if len(loads) != 1 or loads[0][0] == "port":
                raise PatchError(f"input port {port} has {len(loads)} loads in the routed netlist, not one buffer")
            instance, pin = loads[0]
            cell, pins = routed.instances[instance]
            model = models[cell]
            if model.kind != "logic" or len(model.outputs) != 1 or \
                    not np.array_equal(routed_simulation.value(pins[model.outputs[0]]), routed_simulation.value(port)):
                raise PatchError(f"input port {port} drives {instance} ({cell}), which is not a buffer")
            return pins[model.outputs[0]]

        def resolve(net):
            if net in net_map:
                return net_map[net]
            if net in ("1'b0", "1'b1"):
                raise PatchError(f"constant {net} in a copied cone: the routed netlist has only tie cells")
            if patched.ports.get(net) == "input":
                net_map[net] = port_buffer_output(net)
                return net_map[net]
            driver = patched_simulation.drivers.get(net)
            if driver is None:
                raise PatchError(f"patched net {net} has no driver")
            instance, pin = driver
            cell, pins = patched.instances[instance]
            kind = models[cell].kind
            if kind in ("flop", "macro"):
                if instance in routed.instances:
                    routed_net = routed.instances[instance][1].get(pin)
                    if routed_net is None:
                        raise PatchError(f"output {pin} of {instance} is unconnected in the routed netlist")
                    net_map[net] = routed_net
                else:
                    net_map[net] = new_net()
                return net_map[net]
            if kind == "clock_gate":
                raise PatchError(f"clock gate output {net} is read as data")
            value = patched_simulation.value(net)
            if rich(value):
                wanted = patched_simulation.support(net)
                for candidate in by_value.get(value.tobytes(), []):
                    if routed_simulation.support(candidate) == wanted:
                        net_map[net] = candidate
                        return candidate
            copy_cell(instance)
            return net_map[net]

        # Each changed point gets the net that carries its new function.
        edits = []              # (routed instance or port, pin, new net, old net)
        new_flops = []
        changed_by_unit = defaultdict(int)
        for point in sorted(marked):
            kind, name = point
            current_unit[0] = unit_of(point)
            changed_by_unit[current_unit[0]] += 1
            if kind == "register":
                cell, pins = patched.instances[name]
                model = models[cell]
                if name in new_registers:
                    scan_cell = re.sub(arguments.scan_map[0], arguments.scan_map[1], cell)
                    if scan_cell == cell:
                        raise PatchError(f"new register {name} ({cell}) has no scan twin")
                    unit_cells[current_unit[0]] += 1
                    output = model.outputs[0]
                    if pins.get(output) not in net_map:
                        net_map[pins[output]] = new_net()
                    clock_net = pins[model.clock]
                    clock_driver = patched_simulation.drivers.get(clock_net)
                    if clock_net in patched.ports:
                        clock, gate = clock_net, ""
                    elif clock_driver and models[patched.instances[clock_driver[0]][0]].kind == "clock_gate":
                        gate = clock_driver[0]
                        clock = patched.instances[gate][1].get("CLK")
                        if clock not in patched.ports:
                            raise PatchError(f"clock gate {gate} of {name} is not clocked from a port")
                    else:
                        raise PatchError(f"new register {name} is clocked from {clock_net}, neither a port nor a clock gate")
                    new_flops.append((name, scan_cell, clock, gate, output, net_map[pins[output]]))
                    for pin in model.data_inputs:
                        edits.append((name, pin, resolve(pins[pin]), None))
                else:
                    routed_cell, routed_pins = routed.instances[name]
                    if model.data_inputs != ["D"] or "D" not in models[routed_cell].data_inputs:
                        raise PatchError(f"register {name}: only the D input of a changed register is rewired")
                    edits.append((name, "D", resolve(pins["D"]), routed_pins["D"]))
            elif kind == "enable":
                cell, pins = patched.instances[name]
                pin = models[cell].enable[0]
                edits.append((name, pin, resolve(pins[pin]), routed.instances[name][1][pin]))
            elif kind == "macro":
                instance, pin = name.split("/")
                edits.append((instance, pin, resolve(patched.instances[instance][1][pin]), routed.instances[instance][1].get(pin)))
            elif kind == "port":
                raise PatchError(f"output port {name} changes function: moving a port's driver is not handled")
        released = [old for instance, pin, net, old in edits if old is not None]

        # DEAD CELLS
        # Loads left on each routed net once the changed pins have moved; a cell whose outputs are all
        # unloaded is dead, and so are the cells that drove only it.
        remaining = {net: len(loads) for net, loads in routed_simulation.loads.items()}
        for instance, pin, net, old in edits:
            if old is not None:
                remaining[old] -= 1
            remaining[net] = remaining.get(net, 0) + 1
        for instance, pin, net in connections:
            if net in routed_simulation.drivers:
                remaining[net] = remaining.get(net, 0) + 1
        dead = set()
        dead_by_unit = defaultdict(int)
        pending = [(old, unit_of(("register", instance))) for instance, pin, net, old in edits if old is not None]
        while pending:
            net, unit = pending.pop()
            driver = routed_simulation.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in dead:
                continue
            instance = driver[0]
            cell, pins = routed.instances[instance]
            model = models[cell]
            if model.kind != "logic":
                continue
            outputs = [pins[pin] for pin in model.outputs if pin in pins]
            if any(remaining.get(output, 0) > 0 or output in routed.ports for output in outputs):
                continue
            dead.add(instance)
            dead_by_unit[unit] += 1
            for pin in model.inputs:
                if pin in pins:
                    remaining[pins[pin]] -= 1
                    pending.append((pins[pin], unit))

        # CHECK
        # The edited routed netlist is simulated again on other vectors and must match the patched netlist at
        # every compare point. The words of vectors on which anything differs join the values that nets are
        # matched on, and the patch is derived again.
        edited = Netlist.__new__(Netlist)
        edited.path = "edited routed netlist"
        edited.ports = dict(routed.ports)
        edited.vectors = routed.vectors
        edited.instances = {name: [cell, dict(pins)] for name, (cell, pins) in routed.instances.items() if name not in dead}
        edited.order = [name for name in routed.order if name not in dead]
        for instance, (name, cell) in new_cells.items():
            edited.instances[name] = [cell, {}]
            edited.order.append(name)
        for name, scan_cell, clock, gate, output, net in new_flops:
            edited.instances[name] = [patched.instances[name][0], {output: net, "CLK": clock}]
            edited.order.append(name)
        for instance, pin, net in connections:
            edited.instances[instance][1][pin] = net
        for instance, pin, net, old in edits:
            edited.instances[instance][1][pin] = net
        check_source = Source(words, arguments.seed + 1 + attempt)
        check_patched_simulation = Simulation(patched, models, check_source, held_values)
        check_routed_simulation = Simulation(routed, models, check_source, held_values)
        check_patched = check_patched_simulation.compare_points(arguments.skip_ports)
        check_edited = Simulation(edited, models, check_source, held_values).compare_points(arguments.skip_ports)
        differences = {}
        for point, value in check_patched.items():
            other = check_edited.get(point, ~value)
            if not np.array_equal(value, other):
                differences[point] = value ^ other

        # Every reused net must also keep its match on the new vectors, which finds a false match even
        # where its difference does not reach a compare point.
        for net, routed_net in net_map.items():
            if routed_net in new_nets:
                continue
            value = check_patched_simulation.value(net) ^ check_routed_simulation.value(routed_net)
            if value.any():
                differences[("net", net)] = value
        if not differences:
            clean_rounds += 1
            if clean_rounds == arguments.clean:
                break
            continue
        clean_rounds = 0
        for point in list(differences)[:10]:
            print(f"round {attempt + 1}: differs after the patch: {point}")
        failing_words = sorted(set(np.nonzero(np.bitwise_or.reduce(list(differences.values())))[0].tolist()))
        patched_simulation.extend(check_patched_simulation, failing_words)
        routed_simulation.extend(check_routed_simulation, failing_words)
        print(f"round {attempt + 1}: {len(differences)} points and reused nets differ, "
              f"{len(failing_words)} words of vectors added")
    else:
        raise PatchError(f"the patch is not clean after {arguments.rounds} rounds")

    # PATCH
    def quoted(name):
        return "{" + name + "}"

    with open(arguments.patch, "w") as patch:
        patch.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
        patch.write("proc patch_inst {name} {\n    set inst [$::block findInst $name]\n"
                    "    if {$inst eq \"NULL\"} {\n        error \"patch: no instance $name\"\n    }\n    return $inst\n}\n\n")
        patch.write("proc patch_net {name} {\n    set net [$::block findNet $name]\n"
                    "    if {$net eq \"NULL\"} {\n        error \"patch: no net $name\"\n    }\n    return $net\n}\n\n")
        patch.write("proc patch_master {name} {\n    set master [$::db findMaster $name]\n"
                    "    if {$master eq \"NULL\"} {\n        error \"patch: no master $name\"\n    }\n    return $master\n}\n\n")
        patch.write("proc patch_connect {inst pin net} {\n    set iterm [[patch_inst $inst] findITerm $pin]\n"
                    "    if {$iterm eq \"NULL\"} {\n        error \"patch: no pin $pin on $inst\"\n    }\n"
                    "    if {[$iterm getNet] ne \"NULL\"} {\n        $iterm disconnect\n    }\n"
                    "    $iterm connect [patch_net $net]\n}\n\n")
        patch.write("# NETS\n")
        for net in new_nets:
            patch.write(f"odb::dbNet_create $block {quoted(net)}\n")
        patch.write("\n# CELLS\n")
        for instance, (name, cell) in new_cells.items():
            patch.write(f"odb::dbInst_create $block [patch_master {cell}] {quoted(name)}\n")
        patch.write("\n# REGISTERS\n")
        patch.write("set patch_flops {}\n")
        for name, scan_cell, clock, gate, output, net in new_flops:
            patch.write(f"odb::dbInst_create $block [patch_master {scan_cell}] {quoted(name)}\n")
            patch.write(f"patch_connect {quoted(name)} {output} {quoted(net)}\n")
            patch.write(f"lappend patch_flops [list {quoted(name)} {clock} {quoted(gate)}]\n")
        patch.write("\n# CONNECTIONS\n")
        for instance, pin, net in connections:
            patch.write(f"patch_connect {quoted(instance)} {pin} {quoted(net)}\n")
        patch.write("\n# CHANGED POINTS\n")
        for instance, pin, net, old in edits:
            patch.write(f"patch_connect {quoted(instance)} {pin} {quoted(net)}\n")
        patch.write("\n# RELEASED NETS\n")
        patch.write(f"set patch_released [list {' '.join(quoted(net) for net in sorted(set(released)))}]\n")
        patch.write(f"set patch_dead_cells {len(dead)}\n")
        patch.write(f"set patch_new_cells {len(new_cells) + len(new_flops)}\n")

    # SUMMARY
    units = sorted(set(unit_cells) | set(changed_by_unit) | set(dead_by_unit))
    with open(arguments.summary, "w") as summary:
        summary.write(f"{'unit':<24} {'points changed':>15} {'cells added':>12} {'cells dead':>11}\n")
        for unit in units:
            summary.write(f"{unit:<24} {changed_by_unit[unit]:>15} {unit_cells[unit]:>12} {dead_by_unit[unit]:>11}\n")
        summary.write(f"{'total':<24} {len(marked):>15} {sum(unit_cells.values()):>12} {len(dead):>11}\n")
        summary.write("\n")
        summary.write(f"new registers: {len(new_flops)}\n")
        for name, scan_cell, clock, gate, output, net in new_flops:
            summary.write(f"  {name} {scan_cell} {clock}{' behind ' + gate if gate else ''}\n")
        summary.write(f"nets reused from the routed netlist: {len(set(v for v in net_map.values() if v not in new_nets))}\n")
        summary.write(f"new nets: {len(new_nets)}\n")
        summary.write("changed points:\n")
        for kind, name in sorted(marked):
            summary.write(f"  {kind} {name}\n")

    print(open(arguments.summary).read())
    print(f"check: {len(check_patched)} compare points and {len(net_map)} mapped nets equal after the patch "
          f"on {arguments.clean} sets of {arguments.vectors} new vectors, {attempt + 1} rounds")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"FAIL eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
