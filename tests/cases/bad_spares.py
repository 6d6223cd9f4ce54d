#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out-def", required=True)
parser.add_argument("--out-netlist", required=True)
args = parser.parse_args()

# FAULTS
# One gate goes to RVT, one inverter loses its tie, one tie net gets a wire on M1, and one whole cluster
# is deleted.
swapped = "spare_4_6_nand2_0"
untied = "spare_4_7_inv_0"
m1_net = "spare_4_8_tielo"
deleted = "spare_0_0_"

in_m1_net = False
with open(args.def_path) as source, open(args.out_def, "w") as target:
    for line in source:
        words = line.split()
        if words[:2] == ["-", swapped]:
            line = line.replace("NAND2x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_R")
        if len(words) > 1 and words[0] == "-" and words[1].startswith(deleted):
            while not line.rstrip().endswith(";"):
                line = next(source)
            continue
        line = line.replace(f"( {untied} A )", "")
        if words[:2] == ["-", m1_net]:
            in_m1_net = True
        target.write(line)
        if in_m1_net and words[:2] == ["+", "ROUTED"]:
            x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line).groups()
            target.write(f"      NEW M1 ( {x} {y} ) ( {int(x) + 54} * )\n")
            in_m1_net = False

with open(args.netlist) as source, open(args.out_netlist, "w") as target:
    for line in source:
        if re.match(rf"\s*\w+\s+{swapped}\s*\(", line):
            line = line.replace("NAND2x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_R")
        target.write(line)
