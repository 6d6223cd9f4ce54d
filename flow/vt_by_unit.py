#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description="Cells of a netlist by unit and Vt, and what holds the others from RVT.")
parser.add_argument("netlist")
arguments = parser.parse_args()

# PIN DIRECTIONS
# The outputs of the ASAP7 cells and of the SRAM abstracts. Every other pin is taken as an input.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|ICG|fakeram7_)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

try:
    text = open(arguments.netlist).read()
except OSError as error:
    sys.exit(f"vt_by_unit: cannot read {arguments.netlist}: {error.strerror}")
text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)

master = {}
outputs = defaultdict(list)
loads = defaultdict(list)
for statement in text.split(";"):
    match = re.match(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if match is None or match.group(1) in KEYWORDS:
        continue
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    master[name] = cell
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
        if pin in OUTPUT_PINS or pin.startswith("rd_out"):
            outputs[name].append(net.strip())
        else:
            loads[net.strip()].append(name)
if not master:
    sys.exit(f"vt_by_unit: no cell instances in {arguments.netlist}")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


# UNITS BY CONE
# A register keeps its own unit. Any other cell takes the unit of most of the registers that its output
# reaches, found by one depth-first walk in post-order, so that a cone is walked once.
reach = {}


def logic_loads(cell):
    return [load for net in outputs[cell] for load in loads[net] if not REGISTER.match(master[load])]


def reached(start):
    if start in reach:
        return reach[start]
    reach[start] = None
    stack = [(start, iter(logic_loads(start)))]
    while stack:
        cell, following = stack[-1]
        for load in following:
            if load not in reach:
                reach[load] = None
                stack.append((load, iter(logic_loads(load))))
                break
        else:
            stack.pop()
            counts = Counter()
            for net in outputs[cell]:
                for load in loads[net]:
                    if REGISTER.match(master[load]):
                        counts[unit_of(load)] += 1
                    elif reach.get(load):
                        counts.update(reach[load])
            reach[cell] = Counter(dict(counts.most_common(3)))
    return reach[start]


# HELD FROM RVT
# Clock cells keep their Vt by rule, the scan-enable tree is kept as placed, and hold buffers are judged
# on hold alone. Every other LVT or SLVT cell lacked the setup slack to move when last tried.
HELD = [("clock", re.compile(r"^(clkbuf|clkload|cfg_clk_delay)")), ("scan enable", re.compile(r"^scan_en_buffer")),
        ("hold", re.compile(r"^hold\d+$"))]
cells = Counter()
vts = defaultdict(Counter)
held = defaultdict(Counter)
for name, cell in master.items():
    if PHYSICAL.match(cell):
        continue
    if REGISTER.match(cell):
        unit = unit_of(name)
    else:
        counts = reached(name)
        unit = counts.most_common(1)[0][0] if counts else "no register"
    cells[unit] += 1
    vt = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    vt = vt.group(1) if vt else "other"
    vts[unit][vt] += 1
    if vt in ("L", "SL"):
        reason = next((label for label, pattern in HELD if pattern.match(name)), "slack")
        held[unit][reason] += 1

# REPORT
labels = [label for label, _ in HELD] + ["slack"]
print(f"{'unit':<20}{'cells':>8}{'SLVT':>8}{'share':>8}{'LVT':>8}{'RVT':>8}{'share':>8}"
      + "".join(f"{label:>13}" for label in labels))
rows = list(cells.most_common()) + [("total", sum(cells.values()))]
for unit, count in rows:
    counts = vts[unit] if unit != "total" else sum(vts.values(), Counter())
    reasons = held[unit] if unit != "total" else sum(held.values(), Counter())
    print(f"{unit:<20}{count:>8}{counts['SL']:>8}{100.0 * counts['SL'] / count:>7.1f}%{counts['L']:>8}{counts['R']:>8}"
          f"{100.0 * counts['R'] / count:>7.1f}%" + "".join(f"{reasons[label]:>13}" for label in labels))
