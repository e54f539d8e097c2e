#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CLOCK_PORTS = ("clk", "ctrl_clk")

UNITS = [
    ("MAC groups", re.compile(r"^g_group\[")),
    ("conditioning array", re.compile(r"^u_cond_array\.")),
    ("gate unit", re.compile(r"^u_gate_unit\.")),
    ("mask applier", re.compile(r"^u_mask_applier\.")),
    ("embedding unit", re.compile(r"^u_embed\.")),
    ("pass-through", re.compile(r"^(u_stream_in\.(west_(valid|last|data)_q|mid_(valid|last|data))|u_stream_out\.)")),
    ("input stage", re.compile(r"^u_stream_in\.")),
    ("memories", re.compile(r"^u_(weight|act|aux)_mem\.")),
    ("sequencer and control", re.compile(r"^u_(sequencer|csr|regport|reset_sync|south_reset_sync|ctrl_reset_sync)\.")),
]
KINDS = ["clock tree", "clock gates", "registers", "combinational", "SRAMs"]


def unit_of_name(name):
    for unit, pattern in UNITS:
        if pattern.search(name):
            return unit
    return None


def kind_of(cell, name, clock_cells):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    if name in clock_cells:
        return "clock tree"
    return "combinational"


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("wire", "input", "output", "assign", "inout"):
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, connections)
    if not instances:
        sys.exit(f"no instances read from {path}")
    return instances


def connectivity(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return drivers, loads


def clock_network(instances, loads):
    cells = set()
    nets = list(CLOCK_PORTS)
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if name in cells or not re.match(r"(BUF|INV|HB|ICG)", cell):
                continue
            cells.add(name)
            nets.extend(n for p, n in instances[name][1].items() if p in OUTPUT_PINS)
    return cells


# Synthesis leaves most gates without a hierarchical name, so a gate takes
# the unit of the registers it feeds.
def assign_units(instances, loads, clock_cells):
    units = {}
    for name in instances:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
    sys.setrecursionlimit(100000)
    visiting = set()

    def fed(name):
        if name in units:
            return units[name]
        if name in visiting:
            return None
        visiting.add(name)
        votes = collections.Counter()
        for pin, net in instances[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, []):
                unit = fed(load)
                if unit:
                    votes[unit] += 1
        visiting.discard(name)
        if not votes:
            unit = "ports and scan"
        elif name in clock_cells and len(votes) > 1:
            unit = "clock tree, shared"
        else:
            unit = votes.most_common(1)[0][0]
        units[name] = unit
        return unit

    for name in instances:
        fed(name)
    return units


def read_power(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            rows.append((row["instance"].replace("\\", ""), row["cell"], float(row["internal_w"]),
                         float(row["switching_w"]), float(row["leakage_w"])))
    if not rows:
        sys.exit(f"no rows in {path}")
    return rows


# Share of time each SRAM is selected.
def duty_of_selects(activity_path):
    duty = {}
    pattern = re.compile(r'set "::so::activity\((.*u_macro)\.ce_in\)" \{(\S+) (\S+)\}')
    with open(activity_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                duty[match.group(1).replace("\\", "")] = float(match.group(3))
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="activity annotation of the same run")
    parser.add_argument("--limits", required=True, help="limits file with the macros' active estimates")
    parser.add_argument("--label", required=True)
    parser.add_argument("--json", required=True, help="totals by kind and unit, written here")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        estimates = tomllib.load(handle)["power"]["macro_mw"]
    instances = read_netlist(args.netlist)
    drivers, loads = connectivity(instances)
    clock_cells = clock_network(instances, loads)
    units = assign_units(instances, loads, clock_cells)
    duty = duty_of_selects(args.activity)

    by_kind = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = 0.0
    estimate_total = 0.0
    missing = 0
    for name, cell, internal, switching, leak in read_power(args.power):
        if re.match(r"(DECAP|FILLER|TAPCELL)", cell):
            continue
        if name not in instances:
            missing += 1
            continue
        kind = kind_of(cell, name, clock_cells)
        unit = units[name]
        dynamic = (internal + switching) * 1e3
        if cell.startswith("fakeram"):
            if name not in duty:
                sys.exit(f"no select activity for {name}")
            extra = estimates.get(cell, 0.0) * duty[name]
            estimate_total += extra
            dynamic += extra
        by_kind[kind] += dynamic
        by_unit[unit][kind] += dynamic
        by_unit[unit]["leakage"] += leak * 1e3
        leakage += leak * 1e3
    if missing:
        sys.exit(f"{missing} instances of the power table are not in the netlist")

    total = sum(by_kind.values()) + leakage
    with open(args.json, "w") as handle:
        json.dump({"total_mw": total, "leakage_mw": leakage, "estimate_mw": estimate_total,
                   "kinds": by_kind, "units": by_unit}, handle, indent=1)
    print(f"POWER {args.label}: {total:.3f} mW, of which SRAM estimates while selected {estimate_total:.3f} mW")
    print(f"{'kind':24s} {'mW':>9s}")
    for kind in KINDS:
        print(f"{kind:24s} {by_kind[kind]:9.3f}")
    print(f"{'leakage':24s} {leakage:9.3f}")
    print()
    columns = KINDS + ["leakage"]
    print(f"{'unit':24s}" + "".join(f" {column:>13s}" for column in columns) + f" {'total':>9s}")
    order = [unit for unit, _ in UNITS] + ["clock tree, shared", "ports and scan"]
    for unit in order:
        row = by_unit.get(unit)
        if not row:
            continue
        print(f"{unit:24s}" + "".join(f" {row[column]:13.3f}" for column in columns) + f" {sum(row.values()):9.3f}")


if __name__ == "__main__":
    main()
