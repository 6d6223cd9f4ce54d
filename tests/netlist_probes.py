#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
CHAIN_LINE = re.compile(r"^chain (\d+) (core_clk|cfg_clk) (\d+) (.+)$")
ISOLATION = re.compile(r"^u_buffer\.u_(circle_a|circle_b|z_a|z_b)\.rdata_q\[(\d+)\]")
MEMORIES = ["circle_a", "circle_b", "z_a", "z_b"]


def fail(message):
    sys.exit(f"netlist_probes: {message}")


def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def read_chains(path, count, cells):
    if not path.is_file():
        fail(f"no chain list {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood")
        index, clock, length, names = match.groups()
        # The layout tool escapes brackets in instance names.
        names = [re.sub(r"\\(.)", r"\1", name) for name in names.split()]
        if int(index) != len(chains) or int(length) != len(names):
            fail(f"{path}:{number}: chain {index} should be chain {len(chains)} with {length} flops, has {len(names)}")
        chains.append((clock, names))
    if len(chains) != count:
        fail(f"{path}: {len(chains)} chains, {count} expected")

    # Every scan flop of the netlist sits in exactly one chain.
    listed = [name for _, names in chains for name in names]
    flops = {name for name, cell in cells.items() if cell.startswith("SDFH")}
    repeated = len(listed) - len(set(listed))
    missing = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    if repeated or missing or unknown:
        fail(f"{repeated} flops listed twice, {len(missing)} scan flops in no chain {missing[:3]}, "
             f"{len(unknown)} listed names that are no scan flop {unknown[:3]}")
    return chains


def chain_section(chains):
    longest = max(len(names) for _, names in chains)
    lines = [
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(names)) for _, names in chains) + "};",
        "localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{" + ", ".join(f'"{clock}"' for clock, _ in chains) + "};",
        "wire [LONGEST-1:0] chain_state [CHAIN_COUNT];",
    ]
    isolation = []
    for index, (_, names) in enumerate(chains):
        for position, name in enumerate(names):
            lines.append(f"assign chain_state[{index}][{position}] = {reference(name, 'QN')};")
            match = ISOLATION.match(name)
            if match:
                isolation.append((MEMORIES.index(match.group(1)), int(match.group(2)), index, position))
        for position in range(len(names), longest):
            lines.append(f"assign chain_state[{index}][{position}] = 1'b0;")

    # MEMORY ISOLATION REGISTERS
    for memory, name in enumerate(MEMORIES):
        if not any(entry[0] == memory for entry in isolation):
            fail(f"no isolation register of u_buffer.u_{name} in the chains")
    lines.append(f"localparam int ISOLATION_COUNT = {len(isolation)};")
    for field, column in (("MEMORY", 0), ("BIT", 1), ("CHAIN", 2), ("POSITION", 3)):
        values = ", ".join(str(entry[column]) for entry in isolation)
        lines.append(f"localparam int ISOLATION_{field} [ISOLATION_COUNT] = '{{{values}}};")
    return lines


def gate_section(cells):
    gates = sorted(name for name, cell in cells.items() if cell.startswith("ICG"))
    if not gates:
        fail("no clock gates in the netlist")
    lines = [
        "`define GATE_PROBES",
        f"localparam int GATE_COUNT = {len(gates)};",
        "localparam string GATE_NAME [GATE_COUNT] = '{" + ", ".join(f'"{name}"' for name in gates) + "};",
        "wire [GATE_COUNT-1:0] gate_clock;",
    ]
    for index, name in enumerate(gates):
        lines.append(f"assign gate_clock[{index}] = {reference(name, 'GCLK')};")
    return lines


def main():
    parser = argparse.ArgumentParser(description="hierarchical probes into a flat netlist for the test benches")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, help="chain list written by scan stitching")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    cells = {}
    for match in INSTANCE.finditer(args.netlist.read_text()):
        cells[match.group(2).lstrip("\\")] = match.group(1)

    lines = gate_section(cells)
    if args.chains:
        chains = read_chains(args.chains, args.chain_count, cells)
        lines += chain_section(chains)
        for index, (clock, names) in enumerate(chains):
            print(f"chain {index}: {len(names)} flops on {clock}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
