#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.MULTILINE | re.DOTALL)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="cell models for a netlist simulation")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="folder of the kit's RVT cell models")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # CELLS OF THE NETLIST
    if not args.netlist.is_file():
        sys.exit(f"gate_models: no netlist {args.netlist}")
    text = args.netlist.read_text()
    used = sorted({match.group(1) for match in INSTANCE.finditer(text) if CELL.match(match.group(1))})
    if not used:
        sys.exit(f"gate_models: no kit cells found in {args.netlist}")

    # KIT MODELS BY NAME
    # The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions.
    modules = {}
    primitives = {}
    for path in sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v")):
        source = path.read_text()
        for match in MODULE.finditer(source):
            modules[match.group(1)] = match.group(0)
        for match in PRIMITIVE.finditer(source):
            primitives[match.group(1)] = match.group(0)
    if not modules:
        sys.exit(f"gate_models: no cell models in {args.kit}")

    # ONE MODEL FOR EACH CELL AND VT
    models = ["`timescale 1ns/10ps"] + list(primitives.values())
    missing = []
    for name in used:
        base = CELL.match(name).group(1) + "_ASAP7_75t_R"
        if base in modules:
            models.append(re.sub(r"^module\s+\w+", f"module {name}", modules[base], count=1))
        elif PHYSICAL.match(name):
            models.append(f"module {name};\nendmodule")
        else:
            missing.append(name)
    if missing:
        sys.exit("gate_models: no model for " + " ".join(missing))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n\n".join(models) + "\n")
    print(f"gate_models: {len(used)} cells written to {args.output}")


if __name__ == "__main__":
    main()
