#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description="Cells and SLVT cells of a netlist by unit.")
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


cells = Counter()
slvt = Counter()
for name, cell in master.items():
    if PHYSICAL.match(cell):
        continue
    if REGISTER.match(cell):
        unit = unit_of(name)
    else:
        counts = reached(name)
        unit = counts.most_common(1)[0][0] if counts else "no register"
    cells[unit] += 1
    slvt[unit] += cell.endswith("_ASAP7_75t_SL")

# REPORT
total = sum(cells.values())
total_slvt = sum(slvt.values())
print(f"{'unit':<20}{'cells':>8}{'SLVT':>8}{'share':>8}")
for unit, count in cells.most_common():
    print(f"{unit:<20}{count:>8}{slvt[unit]:>8}{100.0 * slvt[unit] / count:>7.1f}%")
print(f"{'total':<20}{total:>8}{total_slvt:>8}{100.0 * total_slvt / total:>7.1f}%")
