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
# One gate goes to RVT, one inverter loses its tie, and one whole cluster is deleted.
swapped = "spare_4_6_nand2_0"
untied = "spare_4_7_inv_0"
deleted = "spare_0_0_"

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
        target.write(line)

with open(args.netlist) as source, open(args.out_netlist, "w") as target:
    for line in source:
        if re.match(rf"\s*\w+\s+{swapped}\s*\(", line):
            line = line.replace("NAND2x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_R")
        target.write(line)
