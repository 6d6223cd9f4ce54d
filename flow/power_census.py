#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"power_census: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# CELL NAMES
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fakeram7_")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PLAIN_BUFFER = re.compile(r"^(BUF|HB\d)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDFH|DFFH|DFFL|SDFL)[A-Z]*(x\d+)_ASAP7_75t_(R|L|SL)$")
VTS = ["R", "L", "SL"]
CLOCK_PORTS = ["core_clk", "cfg_clk"]
SCAN_ENABLE_PORT = "scan_en"

# The SRAM abstracts carry no power data, so the specification takes each macro at 2 mW.
MACRO_ESTIMATE_MW = 2.0

# Pin directions of the ASAP7 cells and the SRAM abstracts. A pin outside both sets stops the
# census, because a wrong direction would silently cut the cone walk.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INPUT_PIN = re.compile(r"^([ABCDE]\d?|CI|CLK|SE|SI|ENA|RESETN|SETN|clk|ce_in|we_in|wd_in|addr_in|w_mask_in)$")

# POWER TABLE
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
power = {}
table_master = {}
try:
    handle = open(arguments.instances)
except OSError as error:
    fail(f"cannot read {arguments.instances}: {error.strerror}")
with handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != COLUMNS:
        fail(f"{arguments.instances}: header is {header}, expected {COLUMNS}")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{arguments.instances} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
        instance, master = fields[0], fields[1]
        if not instance or not master:
            fail(f"{arguments.instances} line {number}: empty instance or cell")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{arguments.instances} line {number}: numeric field unreadable in {fields[2:]}")
        if not all(math.isfinite(value) and value >= 0.0 for value in values):
            fail(f"{arguments.instances} line {number}: numeric field not a finite non-negative number in {fields[2:]}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            fail(f"{arguments.instances} line {number}: total_w {total:.6e} is not the sum of its parts "
                 f"{internal + switching + leakage:.6e}")
        if instance in power:
            fail(f"{arguments.instances} line {number}: instance {instance} listed twice")
        power[instance] = (internal, switching, leakage)
        table_master[instance] = master
if not power:
    fail(f"{arguments.instances}: no rows")

# REPORT FIGURES
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
try:
    figures = json.load(open(arguments.report))["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the figures of {arguments.report}: {error}")
missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
if missing:
    fail(f"{arguments.report}: figures missing {', '.join(missing)}")

# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[][(){}.,;:#=]|\S")
try:
    text = open(arguments.netlist).read()
except OSError as error:
    fail(f"cannot read {arguments.netlist}: {error.strerror}")
text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
tokens = TOKEN.findall(text)
position = 0


def peek():
    if position >= len(tokens):
        fail(f"{arguments.netlist}: ends inside a statement")
    return tokens[position]


def take(expected=None):
    global position
    token = peek()
    if expected is not None and token != expected:
        fail(f"{arguments.netlist}: expected '{expected}' but read '{token}' near token {position}")
    position += 1
    return token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def net_name():
    name = identifier(take())
    if peek() == "[":
        take("[")
        bit = take()
        if not bit.isdigit():
            fail(f"{arguments.netlist}: part select of {name} is not supported")
        take("]")
        name = f"{name}[{bit}]"
    return name


master = {}
pins = {}
port_direction = {}
take("module")
take()
while take() != ";":
    pass
while True:
    keyword = take()
    if keyword == "endmodule":
        break
    if keyword in ("input", "output", "inout", "wire"):
        width = None
        if peek() == "[":
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
            width = range(min(msb, lsb), max(msb, lsb) + 1)
        names = [identifier(take())]
        while peek() == ",":
            take(",")
            names.append(identifier(take()))
        take(";")
        if keyword != "wire":
            for name in names:
                bits = [f"{name}[{bit}]" for bit in width] if width is not None else [name]
                for bit in bits:
                    port_direction[bit] = keyword
        continue
    if keyword in ("assign", "module") or not re.match(r"^[A-Za-z_]", keyword):
        fail(f"{arguments.netlist}: statement '{keyword}' is not a cell of a flat netlist")
    cell = identifier(take())
    if cell in master:
        fail(f"{arguments.netlist}: instance {cell} appears twice")
    master[cell] = keyword
    connections = []
    take("(")
    while peek() != ")":
        take(".")
        pin = take()
        take("(")
        nets = []
        if peek() == "{":
            take("{")
            nets.append(net_name())
            while peek() == ",":
                take(",")
                nets.append(net_name())
            take("}")
        elif peek() != ")":
            nets.append(net_name())
        take(")")
        connections += [(pin, net) for net in nets if "'" not in net]
        if peek() == ",":
            take(",")
    take(")")
    take(";")
    pins[cell] = connections
if position != len(tokens):
    fail(f"{arguments.netlist}: text after endmodule")
if not master:
    fail(f"{arguments.netlist}: no cells read")

# CONNECTIVITY
driver = {}
loads = defaultdict(list)
outputs = defaultdict(list)
for cell, connections in pins.items():
    for pin, net in connections:
        if pin in OUTPUT_PINS:
            if net in driver:
                fail(f"{arguments.netlist}: net {net} has two drivers, {driver[net]} and {cell}")
            driver[net] = cell
            outputs[cell].append(net)
        elif INPUT_PIN.match(pin):
            loads[net].append((cell, pin))
        else:
            fail(f"{arguments.netlist}: pin {pin} of {master[cell]} ({cell}) has no known direction")

# TABLE AGAINST NETLIST
absent = sorted(name for name in power if name not in master and not PHYSICAL.match(table_master[name]))
if absent:
    fail(f"{len(absent)} instances of the power table are not in the netlist, first {absent[0]}")
unlisted = sorted(name for name in master if name not in power)
if unlisted:
    fail(f"{len(unlisted)} netlist cells have no row in the power table, first {unlisted[0]}")
swapped = sorted(name for name in master if table_master[name] != master[name])
if swapped:
    fail(f"{len(swapped)} cells have another master in the power table, first {swapped[0]} "
         f"({table_master[swapped[0]]} against {master[swapped[0]]})")

macro_count = sum(1 for name in master.values() if MACRO.match(name))
estimate_mw = macro_count * MACRO_ESTIMATE_MW
table_mw = sum(sum(values) for values in power.values()) * 1e3
expected_mw = figures["power_mw"] - estimate_mw
if abs(table_mw - expected_mw) > 0.005 * expected_mw:
    fail(f"table total {table_mw:.3f} mW differs from the report's power {figures['power_mw']:.3f} mW "
         f"less the {estimate_mw:.0f} mW macro estimate ({expected_mw:.3f} mW) by more than 0.5%")

# CLOCK NETWORK
clock_cells = set()
clock_root = {}
clock_sinks = set()
clock_other_loads = set()
for port in CLOCK_PORTS:
    if port_direction.get(port) != "input":
        fail(f"{arguments.netlist}: no input port {port}")
    frontier = [port]
    while frontier:
        net = frontier.pop()
        for cell, pin in loads.get(net, []):
            name = master[cell]
            if (BUFFER.match(name) and pin == "A") or (CLOCK_GATE.match(name) and pin == "CLK"):
                if cell not in clock_cells:
                    clock_cells.add(cell)
                    clock_root[cell] = port
                    frontier += outputs[cell]
            elif (REGISTER.match(name) and pin == "CLK") or (MACRO.match(name) and pin == "clk"):
                clock_sinks.add(cell)
            else:
                clock_other_loads.add(cell)
registers = {cell for cell, name in master.items() if REGISTER.match(name)}
macros = {cell for cell, name in master.items() if MACRO.match(name)}
unclocked = sorted(registers - clock_sinks)
if unclocked:
    fail(f"{len(unclocked)} registers are not reached from {' or '.join(CLOCK_PORTS)}, first {unclocked[0]}")

# SCAN ENABLE TREE
if port_direction.get(SCAN_ENABLE_PORT) != "input":
    fail(f"{arguments.netlist}: no input port {SCAN_ENABLE_PORT}")
scan_cells = set()
scan_pins = 0
frontier = [SCAN_ENABLE_PORT]
while frontier:
    net = frontier.pop()
    for cell, pin in loads.get(net, []):
        if BUFFER.match(master[cell]) and pin == "A" and cell not in clock_cells:
            if cell not in scan_cells:
                scan_cells.add(cell)
                frontier += outputs[cell]
        elif pin == "SE":
            scan_pins += 1

# CLASSES
# The report's clock group is matched below against the tree cells with and without the gates.
clock_gates = {cell for cell in clock_cells if CLOCK_GATE.match(master[cell])}
cell_class = {}
for cell, name in master.items():
    if PHYSICAL.match(name):
        continue
    if cell in clock_cells:
        cell_class[cell] = "clock gates" if cell in clock_gates else "clock tree"
    elif cell in registers:
        cell_class[cell] = "registers"
    elif cell in macros:
        cell_class[cell] = "SRAM"
    else:
        cell_class[cell] = "combinational"


def add(total, cell):
    internal, switching, leakage = power[cell]
    total[0] += 1
    total[1] += internal * 1e3
    total[2] += switching * 1e3
    total[3] += leakage * 1e3


class_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for cell, group in cell_class.items():
    add(class_power[group], cell)

# PORT BUFFERS
# A port's buffers are the run of buffers next to it, each net of the run with one load. Hold
# buffers and rebuffers in that run are left to the cone walk like those anywhere else.
def port_buffer(cell):
    return cell not in clock_cells and cell not in scan_cells and PLAIN_BUFFER.match(master[cell])


port_cells = set()
for port, direction in port_direction.items():
    if direction == "input" and port not in CLOCK_PORTS and port != SCAN_ENABLE_PORT:
        run = [cell for cell, pin in loads.get(port, []) if pin == "A" and port_buffer(cell)]
        while run:
            cell = run.pop()
            port_cells.add(cell)
            for net in outputs[cell]:
                following = loads.get(net, [])
                if len(following) == 1 and following[0][1] == "A" and port_buffer(following[0][0]):
                    run.append(following[0][0])
    elif direction == "output":
        cell = driver.get(port)
        while cell is not None and port_buffer(cell):
            port_cells.add(cell)
            inputs = [net for pin, net in pins[cell] if pin == "A"]
            cell = driver.get(inputs[0]) if len(inputs) == 1 and len(loads[inputs[0]]) == 1 else None
port_cells = {cell for cell in port_cells if not cell.startswith(("hold", "rebuffer"))}

# UNITS OF NAMED CELLS
TOP = "top level"
PORTS = "port buffers"
SCAN = "scan enable"
UNREACHED = "no endpoint"
prefixes = {cell.split(".", 1)[0] for cell in registers if "." in cell}


def name_unit(cell):
    prefix = cell.split(".", 1)[0]
    if "." in cell and prefix in prefixes:
        return prefix
    if cell in registers or cell in macros or CLOCK_GATE.match(master[cell]):
        return TOP
    return None


unit = {}
for cell in cell_class:
    if cell in clock_cells:
        unit[cell] = f"{clock_root[cell]} tree"
    elif cell in scan_cells:
        unit[cell] = SCAN
    elif cell in port_cells:
        unit[cell] = PORTS
    elif name_unit(cell) is not None:
        unit[cell] = name_unit(cell)

# CONE WALK
# Each combinational cell keeps the set of endpoints that its output reaches as a bit mask, built
# in depth-first post-order, so a cone is walked once whatever its fan-out.
walked = [cell for cell, group in cell_class.items() if group == "combinational" and cell not in scan_cells]
endpoint_bit = {}
endpoint_unit = []


def endpoint(key, owner):
    if key not in endpoint_bit:
        endpoint_bit[key] = 1 << len(endpoint_unit)
        endpoint_unit.append(owner)
    return endpoint_bit[key]


walked_set = set(walked)


def fanout(cell):
    successors = []
    bits = 0
    for net in outputs[cell]:
        if port_direction.get(net) == "output":
            bits |= endpoint(net, PORTS)
        for load, pin in loads.get(net, []):
            if load in walked_set:
                successors.append(load)
            elif (load in clock_cells and load not in clock_gates) or load in scan_cells:
                bits |= endpoint(load, unit[load])
            elif load in cell_class:
                bits |= endpoint(load, name_unit(load) or TOP)
    return successors, bits


reach = {}
expanded = set()
loop_edges = 0
for start in walked:
    if start in reach:
        continue
    stack = [start]
    while stack:
        cell = stack[-1]
        if cell in reach:
            stack.pop()
            continue
        successors, bits = fanout(cell)
        if cell not in expanded:
            expanded.add(cell)
            stack += [successor for successor in successors if successor not in reach and successor not in expanded]
            continue
        for successor in successors:
            if successor in reach:
                bits |= reach[successor]
            else:
                loop_edges += 1
        reach[cell] = bits
        stack.pop()

unit_order = sorted(set(endpoint_unit))
unit_mask = {owner: 0 for owner in unit_order}
for index, owner in enumerate(endpoint_unit):
    unit_mask[owner] |= 1 << index


# A cell whose output reaches output ports alone (an inverter or tie ahead of a port buffer) takes
# the unit of the registers that drive it, found by a backward walk of at most 16 levels.
def source_unit(start):
    counts = defaultdict(int)
    seen = {start}
    frontier = [start]
    for _ in range(16):
        following = []
        for cell in frontier:
            for pin, net in pins[cell]:
                source = driver.get(net)
                if pin in OUTPUT_PINS or source is None or source in seen:
                    continue
                seen.add(source)
                if source in walked_set:
                    following.append(source)
                elif source in registers or source in macros:
                    counts[name_unit(source)] += 1
        frontier = following
    return max(sorted(counts), key=lambda owner: counts[owner]) if counts else PORTS


by_cone = set()
by_source = set()
for cell in walked:
    if cell in unit:
        continue
    counts = [((reach[cell] & unit_mask[owner]).bit_count(), owner) for owner in unit_order if owner != PORTS]
    best = max(counts, key=lambda count: count[0]) if counts else (0, UNREACHED)
    if best[0] > 0:
        unit[cell] = best[1]
    elif reach[cell] & unit_mask.get(PORTS, 0):
        unit[cell] = source_unit(cell)
        by_source.add(cell)
    else:
        unit[cell] = UNREACHED
    by_cone.add(cell)

unit_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
cone_count = defaultdict(int)
for cell, owner in unit.items():
    add(unit_power[owner], cell)
    cone_count[owner] += cell in by_cone
if set(unit) != set(cell_class):
    fail(f"{len(set(cell_class) - set(unit))} cells were given no unit")

# REPORT
lines = []


def heading(title):
    if lines:
        lines.append("")
    lines.append(title)
    lines.append("-" * len(title))


def row(label, total):
    count, internal, switching, leakage = total
    return (f"{label:<28}{count:>7}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}"
            f"{internal + switching + leakage:>10.3f}")


def header(label):
    return f"{label:<28}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}"


def combine(*totals):
    return [sum(total[index] for total in totals) for index in range(4)]


def mw(total):
    return total[1] + total[2] + total[3]


def vt_of(cell):
    match = VT.search(master[cell])
    if match is None and not MACRO.match(master[cell]):
        fail(f"master {master[cell]} ({cell}) has no Vt in its name")
    return match.group(1) if match else "none"


# POWER BY CLASS
heading("POWER BY CLASS (mW)")
lines.append(header("class"))
tree = class_power["clock tree"]
gates = class_power["clock gates"]
clock = combine(tree, gates)
sequential = class_power["registers"]
logic = class_power["combinational"]
sram = class_power["SRAM"]
instances = combine(clock, sequential, logic, sram)
lines.append(row("clock tree buffers", tree))
lines.append(row("clock gates", gates))
lines.append(row("clock network", clock))
lines.append(row("registers", sequential))
lines.append(row("combinational", logic))
lines.append(row("SRAM, Liberty", sram))
report_estimate_mw = figures["macro_power_mw"] - mw(sram)
total_mw = mw(instances) + report_estimate_mw
lines.append(f"{'SRAM, estimate':<28}{macro_count:>7}{'':>30}{report_estimate_mw:>10.3f}")
lines.append(row("instances", instances))
lines.append(f"{'total':<28}{instances[0]:>7}{'':>30}{total_mw:>10.3f}")
lines.append(f"leakage total {instances[3]:.3f} mW ({instances[3] * 1e3:.1f} uW), "
             f"report {figures['leakage_power_mw']:.3f} mW")
lines.append(f"SRAM estimate is the report's macro group less the table's Liberty figures, "
             f"against {macro_count} x {MACRO_ESTIMATE_MW:.0f} mW = {estimate_mw:.3f} mW")
lines.append(f"clock sinks {len(clock_sinks)} ({len(registers)} registers, {len(clock_sinks) - len(registers)} SRAMs), "
             f"other loads of clock nets {len(clock_other_loads)}")
lines.append(f"scan-enable tree {len(scan_cells)} buffers to {scan_pins} SE pins")

# AGAINST THE REPORT
heading("AGAINST THE REPORT (mW)")
report_groups = [("clock", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
                 ("combinational", figures["combinational_power_mw"]), ("macro", figures["macro_power_mw"]),
                 ("power", figures["power_mw"])]
# The census's macro and total take the specification's estimate, so that they test the report's own.
macro_mw = mw(sram) + estimate_mw
census_mw = mw(instances) + estimate_mw
readings = [("tree and gates", [mw(clock), mw(sequential), mw(logic), macro_mw, census_mw]),
            ("tree only", [mw(tree), mw(sequential) + mw(gates), mw(logic), macro_mw, census_mw])]
misses = {name: [group for (group, figure), value in zip(report_groups, census) if abs(value - figure) > 0.01 * figure]
          for name, census in readings}
lines.append(f"{'group':<16}{'report':>10}" + "".join(f"{name:>16}{'difference':>12}" for name, _ in readings))
for index, (group, figure) in enumerate(report_groups):
    entry = f"{group:<16}{figure:>10.3f}"
    for name, census in readings:
        flag = "*" if group in misses[name] else " "
        entry += f"{census[index]:>16.3f}{census[index] - figure:>+11.3f}{flag}"
    lines.append(entry)
lines.append("* more than 1% from the report")
if not misses["tree and gates"]:
    lines.append("Every group is within 1% of the report, whose clock group holds the tree buffers and the "
                 "clock gates.")
elif not misses["tree only"]:
    lines.append(f"With the clock gates in the clock network, {', '.join(misses['tree and gates'])} differ from the "
                 f"report by more than 1%.")
    lines.append("The report seems to count the clock gates as sequential cells, because the tree alone matches it.")
else:
    for name, census in readings:
        lines.append(f"Counting the clock network as {name}, {', '.join(misses[name])} differ from the report by "
                     f"more than 1%.")

# POWER BY UNIT
heading("POWER BY UNIT (mW)")
lines.append(f"{'unit':<16}{'cells':>7}{'by cone':>9}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}"
             f"{'share':>8}")
special = [TOP, PORTS] + [f"{port} tree" for port in CLOCK_PORTS] + [SCAN, UNREACHED]
named = sorted((owner for owner in unit_power if owner not in special), key=lambda owner: -mw(unit_power[owner]))
for owner in named + [owner for owner in special if owner in unit_power]:
    count, internal, switching, leakage = unit_power[owner]
    lines.append(f"{owner:<16}{count:>7}{cone_count[owner]:>9}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}"
                 f"{mw(unit_power[owner]):>10.3f}{100 * mw(unit_power[owner]) / total_mw:>7.1f}%")
lines.append(f"{'SRAM estimate':<16}{'':>16}{'':>30}{report_estimate_mw:>10.3f}"
             f"{100 * report_estimate_mw / total_mw:>7.1f}%")
lines.append(f"{'total':<16}{instances[0]:>7}{len(by_cone):>9}{instances[1]:>10.3f}{instances[2]:>10.3f}"
             f"{instances[3]:>10.3f}{total_mw:>10.3f}{100.0:>7.1f}%")
lines.append(f"u_buffer holds the {macro_count} SRAMs at their Liberty figures. "
             f"Shares are of the total with the estimate.")
lines.append("Cells by cone take the unit of most of the registers, SRAMs and clock gates that their output reaches,")
lines.append(f"or, for the {len(by_source)} that reach output ports alone, of the registers that drive them.")
if loop_edges:
    lines.append(f"{loop_edges} edges of combinational loops were cut in the cone walk.")

# TARGET GROUPS
heading("TARGET GROUPS (mW)")
lines.append(header("group"))
holds = [0, 0.0, 0.0, 0.0]
for cell in cell_class:
    if cell.startswith("hold"):
        add(holds, cell)
lines.append(row("hold buffers", holds))
scan_tree = [0, 0.0, 0.0, 0.0]
for cell in sorted(scan_cells):
    add(scan_tree, cell)
lines.append(row("scan-enable tree", scan_tree))
slvt = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for cell, group in cell_class.items():
    if group in ("registers", "combinational") and vt_of(cell) == "SL":
        add(slvt[group], cell)
lines.append(row("SLVT registers", slvt["registers"]))
lines.append(row("SLVT combinational", slvt["combinational"]))
lines.append(row("SLVT outside clock network", combine(slvt["registers"], slvt["combinational"])))

lines.append("")
lines.append(header("register flops"))
flops = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for cell in registers:
    match = FLOP.match(master[cell])
    if match is None:
        fail(f"register master {master[cell]} ({cell}) has no drive strength and Vt in its name")
    add(flops[match.groups()], cell)
for family, drive in sorted({key[:2] for key in flops}, key=lambda key: (key[0], int(key[1][1:]))):
    for vt in VTS:
        lines.append(row(f"{family}{drive} {vt}", flops[(family, drive, vt)]))
lines.append(row("all register flops", combine(*flops.values())))

lines.append("")
lines.append(header("clock network by master"))
clock_masters = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for cell in sorted(clock_cells):
    add(clock_masters[master[cell]], cell)
for name in sorted(clock_masters, key=lambda name: -mw(clock_masters[name])):
    lines.append(row(name, clock_masters[name]))

# LEAKAGE BY VT
heading("LEAKAGE BY VT (uW)")
lines.append(f"{'class':<20}" + "".join(f"{vt:>12}" for vt in VTS) + f"{'none':>12}{'total':>12}")
leakage_table = defaultdict(float)
vt_cells = defaultdict(int)
for cell, group in cell_class.items():
    vt = vt_of(cell)
    row_name = "clock network" if group in ("clock tree", "clock gates") else group
    leakage_table[(row_name, vt)] += power[cell][2] * 1e6
    leakage_table[("total", vt)] += power[cell][2] * 1e6
    vt_cells[vt] += 1
for row_name in ["clock network", "registers", "combinational", "SRAM", "total"]:
    values = [leakage_table[(row_name, vt)] for vt in VTS + ["none"]]
    lines.append(f"{row_name:<20}" + "".join(f"{value:>12.2f}" for value in values) + f"{sum(values):>12.2f}")
counts = [vt_cells[vt] for vt in VTS + ["none"]]
lines.append(f"{'cells':<20}" + "".join(f"{count:>12}" for count in counts) + f"{sum(counts):>12}")
lines.append(f"{'share of cells':<20}" + "".join(f"{100 * count / sum(counts):>11.1f}%" for count in counts))

report = "\n".join(lines) + "\n"
with open(arguments.output, "w") as handle:
    handle.write(report)
print(report, end="")
