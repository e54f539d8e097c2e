#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DOMAINS = ("clk", "ctrl_clk")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(L|R|SL)$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_R$")
FLAVOURED_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


# NETLIST
def read_netlist(path):
    text = read_text(path, "netlist")
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        fail(f"{path} has no scan_in port")
    if not re.search(r"^\s*output\s+\[\d+:0\]\s+scan_out\s*;", text, re.M):
        fail(f"{path} has no scan_out port")
    cells = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "macromodule"):
            continue
        cells[name.lstrip("\\")] = cell
    if not cells:
        fail(f"{path} has no cell instances")
    return cells, int(width.group(1)) + 1


# CHAIN FILE
def read_chains(path):
    chains = defaultdict(list)
    domains = {}
    for number, line in enumerate(read_text(path, "chain file").splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, position, domain, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if domain not in DOMAINS:
            fail(f"{path}:{number}: unknown domain {domain}")
        if position != len(chains[chain]):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        if domains.setdefault(chain, domain) != domain:
            fail(f"{path}:{number}: chain {chain} mixes {domains[chain]} and {domain}")
        chains[chain].append(name.replace("\\", ""))
    if not chains:
        fail(f"{path} lists no flops")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} numbers its chains {sorted(chains)}")
    return [chains[index] for index in range(len(chains))], [domains[index] for index in range(len(chains))]


# CELL MODELS
# A module with its ports declared in the header is taken as defined, and
# only the kit's cells, which declare them in the body, get wrappers.
def module_ports(paths):
    ports = {}
    for path in paths:
        text = read_text(path, "cell model")
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            header = match.group(2) or ""
            if re.search(r"\b(input|output)\b", header):
                ports[match.group(1)] = None
                continue
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", match.group(3), re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in header.split(",") if port.strip()]
            if any(port not in directions for port in order):
                fail(f"module {match.group(1)} in {path} has a port without direction")
            ports[match.group(1)] = [(port, directions[port]) for port in order]
    return ports


def flavour_wrappers(used, defined):
    lines = ["`timescale 1ns / 1ps"]
    for cell in sorted(used):
        if cell in defined:
            continue
        match = FLAVOURED_CELL.match(cell)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base not in defined or defined[base] is None:
            fail(f"no model for cell {cell}")
        ports = defined[base]
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        lines += [f"  {direction} {port};" for port, direction in ports]
        lines.append(f"  {base} kit ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="*")
    args = parser.parse_args()

    cells, width = read_netlist(args.netlist)
    chains, domains = read_chains(args.chains)
    defined = module_ports(args.models)
    if not any(KIT_CELL.match(name) for name in defined):
        fail("no kit cell models given")

    # Chain flops against the netlist
    if len(chains) != width:
        fail(f"chain file has {len(chains)} chains for {width} scan ports")
    listed = set()
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            if name not in cells:
                fail(f"chain {index} position {position}: {name} is not in the netlist")
            if not SCAN_FLOP.match(cells[name]):
                fail(f"chain {index} position {position}: {name} is a {cells[name]}")
            if name in listed:
                fail(f"chain {index} position {position}: {name} is listed twice")
            listed.add(name)
    unlisted = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell) and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops are in no chain, first {unlisted[0]}")

    # Bench inputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text(flavour_wrappers(set(cells.values()), defined))

    longest = max(len(chain) for chain in chains)
    lines = [
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int LONGEST_CHAIN = {longest};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(len(chain)) for chain in chains)}}};",
        f"localparam bit CHAIN_ON_CTRL [CHAIN_COUNT] = '{{{', '.join(str(int(domain == 'ctrl_clk')) for domain in domains)}}};",
        "logic flop_state [CHAIN_COUNT][LONGEST_CHAIN];",
        "",
        "task automatic read_flops();",
    ]
    for index, chain in enumerate(chains):
        lines += [f"  flop_state[{index}][{position}] = dut.{verilog_name(name)}.QN;" for position, name in enumerate(chain)]
    lines.append("endtask")
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    for index, chain in enumerate(chains):
        print(f"SCAN chain {index} on {domains[index]}: {len(chain)} flops, first {chain[0]}, last {chain[-1]}")
    print(f"SCAN bench for {len(listed)} flops in {len(chains)} chains, {len(set(cells.values()))} cell types")


if __name__ == "__main__":
    main()
