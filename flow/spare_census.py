#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

KINDS = ["inv", "nand2", "nor2", "aoi22", "oai22", "xor2", "buf", "flop", "tielo", "tiehi"]
CLUSTER_CELLS = {"inv": 2, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1, "xor2": 1, "buf": 1, "flop": 1,
                 "tielo": 1, "tiehi": 1}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
UNITS = ["u_conditioner", "u_buffer", "u_pair_gen", "gen_lane[0]", "gen_lane[1]", "u_merge", "u_control", "u_regs"]
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def statements(lines):
    """DEF statements of a section, each from its '-' to its ';'."""
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and statement:
            yield statement
            statement = []
        statement.extend(words)
        if words[-1] == ";":
            yield statement
            statement = []
    if statement:
        yield statement


def read_def(path):
    sections = collections.defaultdict(list)
    section = None
    units = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section:
                sections[section].append(line)
    if units is None:
        raise SystemExit(f"FAIL census: no UNITS DISTANCE in {path}")
    components = {}
    for words in statements(sections["COMPONENTS"]):
        name = words[1].replace("\\", "")
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)
    nets = {}
    for words in statements(sections["NETS"]):
        name = words[1].replace("\\", "")
        pins = []
        layers = set()
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        # Layers that carry a wire or a patch. A segment with one point and a via name is a via, which
        # lands on the pin shape of the layer that it names first.
        segments = []
        current = None
        for word in words[index:]:
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                current = []
                segments.append(current)
            elif word in ("+", ";"):
                current = None
            elif current is not None:
                current.append(word)
        for segment in segments:
            if segment and (segment.count("(") >= 2 or "RECT" in segment):
                layers.add(segment[0])
        nets[name] = (pins, layers)
    return components, nets


def read_plan(path):
    clusters = {}
    cells = {}
    with open(path) as plan:
        for line in plan:
            words = line.split()
            if words[0] == "cluster":
                row, column = int(words[1]), int(words[2])
                clusters[(row, column)] = {"x": float(words[3]), "y": float(words[4]), "kind": words[5],
                                           "clock": words[6].replace("\\", "")}
            elif words[0] == "cell":
                cells[words[1].replace("\\", "")] = words[2]
            else:
                raise SystemExit(f"FAIL census: unread plan line: {line.strip()}")
    return clusters, cells


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] != ["chain"]:
                raise SystemExit(f"FAIL census: unread chain line: {line[:80]}")
            for name in words[4:]:
                chains[name.replace("\\", "")] = (int(words[1]), words[2])
    return chains


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top"


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--neighbours", type=int, default=16)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    components, nets = read_def(args.def_path)
    plan_clusters, plan_cells = read_plan(args.plan)
    chains = read_chains(args.chains)
    if not plan_clusters or not plan_cells:
        raise SystemExit("FAIL census: the plan holds no spares")

    pins_of = collections.defaultdict(dict)
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net

    def driver(net):
        for inst, pin in nets[net][0]:
            if inst == "PIN":
                return ("port", pin)
            if pin in OUTPUT_PINS:
                return (inst, pin)
        return None

    def centre(name):
        master, place = components[name]
        if master not in sizes:
            raise SystemExit(f"FAIL census: no LEF size of {master}")
        width, height = sizes[master]
        return (place[0] + width / 2, place[1] + height / 2)

    # SPARES OF THE LAYOUT
    spares = {}
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"names: {name} does not follow spare_ROW_COLUMN_KIND")
            continue
        row, column, kind, _ = match.groups()
        spares[name] = ((int(row), int(column)), kind, master)
    print(f"spares: {len(spares)} cells in the layout, {len(plan_cells)} in the plan")

    # MASTERS AND VT
    for name, planned in sorted(plan_cells.items()):
        if name not in components:
            fail(f"missing: {name} ({planned}) is not in the layout")
        elif components[name][0] != planned:
            fail(f"master: {name} is {components[name][0]}, planned {planned}")
        elif vt_of(planned) != "LVT":
            fail(f"vt: {name} is planned as {planned}, not LVT")
    for name in sorted(set(spares) - set(plan_cells)):
        fail(f"unplanned: {name} is not in the plan")
    netlist = {}
    with open_text(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+\\?(spare_\S+)\s*\(", line)
            if match:
                netlist[match.group(2)] = match.group(1)
    for name, planned in sorted(plan_cells.items()):
        if netlist.get(name) != planned:
            fail(f"netlist: {name} is {netlist.get(name, 'missing')} in the netlist, planned {planned}")

    # WHOLE CLUSTERS
    by_cluster = collections.defaultdict(collections.Counter)
    for name, (cluster, kind, master) in spares.items():
        if components[name][0] == plan_cells.get(name):
            by_cluster[cluster][kind] += 1
    whole = {}
    for cluster, planned in plan_clusters.items():
        counts = by_cluster.get(cluster, collections.Counter())
        if all(counts[kind] == CLUSTER_CELLS[kind] for kind in KINDS):
            names = [name for name, spare in spares.items() if spare[0] == cluster]
            xs = [components[name][1][0] for name in names] + \
                [components[name][1][0] + sizes[components[name][0]][0] for name in names]
            ys = [components[name][1][1] for name in names] + \
                [components[name][1][1] + sizes[components[name][0]][1] for name in names]
            whole[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            if max(xs) - min(xs) > 10 or max(ys) - min(ys) > 2:
                fail(f"compact: cluster {cluster} spans {max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f} um")
        else:
            fail(f"cluster: {cluster[0]} {cluster[1]} is not whole ({dict(counts)})")
    print(f"clusters: {len(whole)} whole of {len(plan_clusters)} planned "
          f"({sum(1 for c in plan_clusters.values() if c['kind'] == 'grid')} on the grid, "
          f"{sum(1 for c in plan_clusters.values() if c['kind'] == 'moved')} moved off macros, "
          f"{sum(1 for c in plan_clusters.values() if c['kind'] == 'edge')} added at macro edges)")

    # TIES AND LOADS
    tie_nets = set()
    for name, (cluster, kind, master) in sorted(spares.items()):
        prefix = f"spare_{cluster[0]}_{cluster[1]}"
        pins = pins_of.get(name, {})
        if kind in ("tielo", "tiehi"):
            net = pins.get("L" if kind == "tielo" else "H")
            if net != f"{prefix}_{kind}":
                fail(f"tie: {name} drives {net}, not {prefix}_{kind}")
            else:
                tie_nets.add(net)
            continue
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                loads = [p for p in nets[net][0] if p != (name, pin)]
                if kind == "flop" and pin == "QN":
                    bad = [p for p in loads if p[1] != "SI" and not p[0].startswith(("hold", "scan_out_buffer_"))]
                    if bad:
                        fail(f"load: {name} QN drives {bad[0][0]} {bad[0][1]} outside the chain")
                elif loads:
                    fail(f"load: {name} {pin} drives {len(loads)} pins")
                continue
            if kind == "flop" and pin in ("CLK", "SI", "SE"):
                continue
            source = driver(net)
            tie = "tielo" if kind == "flop" else "tie(lo|hi)"
            if source is None or not re.fullmatch(rf"{prefix}_{tie}_0", source[0]):
                fail(f"tie: {name} {pin} is on {net}, not on its cluster's tie cells")
        expected_inputs = {"inv": 1, "nand2": 2, "nor2": 2, "aoi22": 4, "oai22": 4, "xor2": 2, "buf": 1, "flop": 4}
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
        if len(inputs) != expected_inputs[kind]:
            fail(f"tie: {name} has {len(inputs)} of {expected_inputs[kind]} inputs connected")

    # FLOP CLOCKS AND CHAINS
    def clock_source(net):
        seen = 0
        while seen < 40:
            seen += 1
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "port":
                return pin
            master = components[inst][0]
            if master.startswith("ICG"):
                return inst
            if re.match(r"^(BUF|INV|HB)", master):
                net = pins_of[inst].get("A")
                if net is None:
                    return None
                continue
            return None
        return None

    root_of = {}
    clock_table = collections.Counter()
    for cluster, planned in sorted(plan_clusters.items()):
        name = f"spare_{cluster[0]}_{cluster[1]}_flop_0"
        if name not in components:
            continue
        clock_net = pins_of.get(name, {}).get("CLK")
        source = clock_source(clock_net) if clock_net else None
        if source != planned["clock"]:
            fail(f"clock: {name} is clocked from {source}, planned {planned['clock']}")
        root = source if source in ("core_clk", "cfg_clk") else None
        if root is None and source is not None:
            gate_net = pins_of[source].get("CLK")
            root = clock_source(gate_net) if gate_net else None
        root_of[name] = root
        chain = chains.get(name)
        if chain is None:
            fail(f"chain: {name} is in no scan chain")
        elif chain[1] != root:
            fail(f"chain: {name} is on {root} but in chain {chain[0]} of {chain[1]}")
        if pins_of.get(name, {}).get("SE") is None or pins_of[name].get("SI") is None:
            fail(f"chain: {name} has no scan enable or scan input")
        clock_table[(source, root, chain[0] if chain else None)] += 1

    # M1
    spare_nets = set(tie_nets)
    for name in spares:
        spare_nets.update(pins_of.get(name, {}).values())
    m1_nets = sorted(net for net in spare_nets if "M1" in nets[net][1])
    for net in m1_nets:
        fail(f"m1: net {net} has wiring on M1")

    # REGISTERS AND REACH
    registers = [name for name, (master, place) in components.items()
                 if re.match(r"^(SDFH|DFF)", master) and not name.startswith("spare_")]
    centres = list(whole.values())
    reach = collections.defaultdict(lambda: (0.0, ""))
    for name in registers:
        x, y = centre(name)
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres) if centres else float("inf")
        unit = unit_of(name)
        if distance > reach[unit][0]:
            reach[unit] = (distance, name)
    worst = max(value[0] for value in reach.values())

    # REGIONS
    register_points = [(centre(name), unit_of(name)) for name in registers]
    region_of = {}
    for cluster, point in whole.items():
        near = sorted(register_points, key=lambda item: abs(item[0][0] - point[0]) + abs(item[0][1] - point[1]))
        region_of[cluster] = collections.Counter(unit for _, unit in near[:args.neighbours]).most_common(1)[0][0]

    # REPORT
    area = sum(sizes[master][0] * sizes[master][1] for _, _, master in spares.values())
    with open(args.output, "w") as report:
        report.write("SPARES BY KIND AND VT\n")
        kinds = collections.Counter((kind, components[name][0], vt_of(components[name][0]))
                                    for name, (_, kind, _) in spares.items())
        for (kind, master, vt), count in sorted(kinds.items()):
            report.write(f"{kind:7s} {master:24s} {vt:5s} {count:5d}\n")
        report.write(f"total   {len(spares)} cells, {area:.2f} um^2\n\n")
        report.write("SPARE FLOPS BY CLOCK AND CHAIN\n")
        for (source, root, chain), count in sorted(clock_table.items(), key=lambda item: str(item[0])):
            report.write(f"{str(source):40s} {str(root):9s} chain {chain}  {count}\n")
        report.write("\nCLUSTERS BY UNIT REGION\n")
        for unit, count in sorted(collections.Counter(region_of.values()).items()):
            report.write(f"{unit:14s} {count}\n")
        report.write(f"\nREACH TO A WHOLE CLUSTER (bound {args.reach:.1f} um)\n")
        for unit in sorted(reach):
            distance, name = reach[unit]
            report.write(f"{unit:14s} {distance:6.2f} um  {name}\n")
        report.write(f"\nnets checked for M1 wiring: {len(spare_nets)}, with M1: {len(m1_nets)}\n")
    with open(args.output) as report:
        sys.stdout.write(report.read())

    for unit, (distance, name) in sorted(reach.items()):
        if distance > args.reach:
            fail(f"reach: {unit} register {name} is {distance:.2f} um from the nearest whole cluster")
    print(f"spare area: {area:.2f} um^2 in {len(spares)} cells")
    print(f"reach: worst register {worst:.2f} um from a whole cluster, bound {args.reach:.1f} um")
    if failures:
        print(f"spare census: FAIL ({len(failures)} faults)")
        return 1
    print("spare census: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
