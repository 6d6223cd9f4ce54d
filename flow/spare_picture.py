#!/usr/bin/env python3
import argparse
import gzip
import re

# Colours of the spare flops' clocks, and of the rest
CLOCK_COLOURS = [
    (r"gen_lane\[0\]", "#1f5fbf", "lane 0 gated clock"),
    (r"gen_lane\[1\]", "#1f9f3f", "lane 1 gated clock"),
    (r"^core_clk$", "#e08000", "core_clk"),
    (r"^cfg_clk$", "#d01010", "cfg_clk"),
]
CELL_COLOUR = "#d8d8d8"
MACRO_COLOUR = "#707070"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=720)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# LEF SIZES
sizes = {}
for path in args.lef:
    macro = None
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# DEF PLACEMENT
units = None
die = None
cells = []
with open(args.def_path) as handle:
    in_components = False
    text = ""
    for line in handle:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            text += line
            if line.rstrip().endswith(";"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
                text = ""
if die is None or not cells:
    raise SystemExit("spare picture: no die area or no placed cells in the DEF")

# PLAN
clocks = {}
with open(args.plan) as plan:
    for line in plan:
        words = line.split()
        if words[0] == "cluster":
            clocks[f"spare_{words[1]}_{words[2]}_"] = words[6].replace("\\", "")


def colour_of(clock):
    for pattern, colour, _ in CLOCK_COLOURS:
        if re.search(pattern, clock):
            return colour
    raise SystemExit(f"spare picture: no colour for clock {clock}")


# DRAWING
# The die is drawn with north up. Spare clusters are drawn as squares of 7 pixels, so that they show at
# this scale, in the colour of their flop's clock.
scale = args.width / die[0]
height = round(die[1] * scale)
legend = 22
lines = [f"viewbox 0 0 {args.width} {height + legend}", "fill white", f"rectangle 0,0 {args.width},{height + legend}"]


def box(x, y, width, high, colour):
    x0 = x * scale
    y0 = height - (y + high) * scale
    return f"fill {colour} rectangle {x0:.1f},{y0:.1f} {x0 + max(width * scale, 1):.1f},{y0 + max(high * scale, 1):.1f}"


clusters = {}
for name, master, x, y in cells:
    if master not in sizes:
        continue
    width, high = sizes[master]
    if name.startswith("spare_"):
        prefix = re.match(r"(spare_\d+_\d+_)", name).group(1)
        clusters.setdefault(prefix, []).append((x, y, width, high))
    elif master.startswith("fakeram"):
        lines.append(box(x, y, width, high, MACRO_COLOUR))
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        lines.append(box(x, y, width, high, CELL_COLOUR))
for prefix, parts in sorted(clusters.items()):
    x = (min(part[0] for part in parts) + max(part[0] + part[2] for part in parts)) / 2 * scale
    y = height - (min(part[1] for part in parts) + max(part[1] + part[3] for part in parts)) / 2 * scale
    lines.append(f"fill {colour_of(clocks[prefix])} stroke black stroke-width 0.5 "
                 f"rectangle {x - 3.5:.1f},{y - 3.5:.1f} {x + 3.5:.1f},{y + 3.5:.1f}")
    lines.append("stroke none")
lines.append(f"fill none stroke black stroke-width 1 rectangle 0.5,0.5 {args.width - 0.5},{height - 0.5}")
lines.append("stroke none")

# LEGEND
x = 6
for _, colour, label in CLOCK_COLOURS:
    lines.append(f"fill {colour} stroke black stroke-width 0.5 rectangle {x},{height + 7} {x + 8},{height + 15}")
    lines.append(f"stroke none fill black font DejaVu-Sans font-size 12 text {x + 12},{height + 16} '{label}'")
    x += 20 + 8 * len(label)
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"spare picture: {len(clusters)} clusters on a {die[0]:.1f} x {die[1]:.1f} um die")
