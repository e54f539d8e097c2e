#!/usr/bin/env python3
import argparse
import collections
import os
import sys

from metal_hold import (TOKEN, DefError, Tech, def_rules, def_vias, parse_net, read_lef, regular_shapes, section,
                        statements, via_ends)


def net_statements(lines):
    span = section(lines, "NETS")
    if span is None:
        raise DefError("no NETS section")
    result = {}
    for first, last in statements(lines, span[0] + 1, span[1]):
        name = TOKEN.findall(lines[first])[1]
        result[name] = (first, last)
    return result


def words_of(lines, span):
    return TOKEN.findall(" ".join(lines[span[0]:span[1] + 1]))


def section_lines(lines, name):
    span = section(lines, name)
    return None if span is None else lines[span[0]:span[1] + 1]


def shapes_of(words, tech):
    name, _, _, rule, wiring = parse_net(words)
    rects = []
    vias = []
    for block in wiring:
        more_rects, more_vias = regular_shapes(block, rule, tech, name)
        rects += more_rects
        vias += more_vias
    return rule, rects, vias


def gap(first, second):
    dx = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    dy = max(0, max(first[2], second[2]) - min(first[4], second[4]))
    return (dx * dx + dy * dy) ** 0.5


def used_layers(words, tech):
    """Count of wire shapes and via ends on each metal layer of one net."""
    _, rects, vias = shapes_of(words, tech)
    used = collections.Counter(rect[0] for rect in rects)
    for via in vias:
        used.update(via_ends(via[3], tech.vias, tech.order))
    return used


def main():
    parser = argparse.ArgumentParser(description="Put the changed nets' routed wiring into the patched DEF.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF (repeat for more)")
    parser.add_argument("--changed", required=True, help="file of changed net names, one a line")
    parser.add_argument("--base", help="DEF before the change, whose wiring the other nets must keep")
    parser.add_argument("--layers", default="M1-M4", help="metal layers the changed nets may touch")
    parser.add_argument("patched", help="patched DEF")
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("final", help="final DEF to write")
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = [line.split()[0] for line in handle if line.split() and not line.startswith("#")]
    with open(args.patched) as handle:
        patched = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")
    patched_nets = net_statements(patched)
    routed_nets = net_statements(routed)
    failures = []

    # ROUTED INPUT
    # Pins of held nets come back marked special, which the patched DEF keeps as it was.
    for name in ("COMPONENTS", "PINS", "VIAS"):
        before = section_lines(patched, name)
        after = section_lines(routed, name)
        if name == "PINS" and after is not None:
            after = [line.replace(" + SPECIAL", "") for line in after]
            before = [line.replace(" + SPECIAL", "") for line in before]
        if before != after:
            failures.append(f"{name} of the routed DEF differ from the patched DEF")
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            raise DefError(f"changed net {name} is missing from the patched or the routed DEF")
        _, before, _, _, patched_wiring = parse_net(words_of(patched, patched_nets[name]))
        _, after, _, _, routed_wiring = parse_net(words_of(routed, routed_nets[name]))
        if before != after:
            failures.append(f"net {name} has other connections in the routed DEF")
        if patched_wiring:
            failures.append(f"net {name} has wiring in the patched DEF")
        if not routed_wiring:
            failures.append(f"net {name} has no wiring in the routed DEF")
    if failures:
        raise DefError("; ".join(failures))

    # SPLICE
    replaced = sorted((patched_nets[name], routed_nets[name]) for name in changed)
    final = []
    position = 0
    for (first, last), (routed_first, routed_last) in replaced:
        final += patched[position:first]
        final += routed[routed_first:routed_last + 1]
        position = last + 1
    final += patched[position:]
    with open(args.final, "w") as handle:
        handle.write("\n".join(final))

    # CHECKS
    # The written file is read again, so that the checks see what reached the disk.
    with open(args.final) as handle:
        written = handle.read().split("\n")
    written_nets = net_statements(written)
    changed_set = set(changed)
    skip_patched = set()
    skip_written = set()
    for name in changed:
        skip_patched.update(range(patched_nets[name][0], patched_nets[name][1] + 1))
        skip_written.update(range(written_nets[name][0], written_nets[name][1] + 1))
    rest_patched = [line for number, line in enumerate(patched) if number not in skip_patched]
    rest_written = [line for number, line in enumerate(written) if number not in skip_written]
    if rest_patched != rest_written:
        failures.append("lines outside the changed nets differ from the patched DEF")
    else:
        print(f"unchanged: {len(rest_written)} lines outside the changed nets equal the patched DEF")
    for name in changed:
        if words_of(written, written_nets[name]) != words_of(routed, routed_nets[name]):
            failures.append(f"net {name} differs from the routed DEF")

    if args.base:
        with open(args.base) as handle:
            base = handle.read().split("\n")
        base_nets = net_statements(base)
        kept = 0
        for name, span in written_nets.items():
            if name in changed_set:
                continue
            if name not in base_nets:
                failures.append(f"net {name} is not in the base DEF")
                continue
            if parse_net(words_of(base, base_nets[name]))[4] != parse_net(words_of(written, span))[4]:
                failures.append(f"net {name} has other wiring than in the base DEF")
                continue
            kept += 1
        for name in base_nets:
            if name not in written_nets:
                failures.append(f"base net {name} is missing")
        for name in ("SPECIALNETS", "COMPONENTS", "PINS", "VIAS", "BLOCKAGES", "FILLS"):
            if section_lines(base, name) != section_lines(written, name):
                print(f"note: {name} differ from the base DEF")
        print(f"base: {kept} nets keep the wiring of the base DEF")

    # LAYERS
    units = 1000
    for line in written[:50]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    layers, order, vias = read_lef(args.lef, units)
    def_vias(written, vias)
    tech = Tech(layers, order, vias, def_rules(written))
    low, high = args.layers.split("-")
    allowed = order[order.index(low):order.index(high) + 1]
    total = collections.Counter()
    for name in changed:
        used = used_layers(words_of(written, written_nets[name]), tech)
        total.update(used)
        outside = sorted(set(used) - set(allowed), key=order.index)
        if outside:
            failures.append(f"net {name} uses {' '.join(outside)}, outside {args.layers}")
    # NON-DEFAULT SPACING
    # The routed session saw the spacing of held non-default wires only
    # through blockages, so the changed wires are measured against them here.
    changed_rects = []
    for name in changed:
        changed_rects += [(name, rect) for rect in shapes_of(words_of(written, written_nets[name]), tech)[1]]
    near = 0
    for name, span in written_nets.items():
        if name in changed_set:
            continue
        words = words_of(written, span)
        if "NONDEFAULTRULE" not in words:
            continue
        _, rects, _ = shapes_of(words, tech)
        for rect in rects:
            if rect[6] is None:
                continue
            entry = tech.rules[rect[6]].get(rect[0])
            if entry is None or entry["spacing"] is None:
                continue
            for other, changed_rect in changed_rects:
                if changed_rect[0] == rect[0] and gap(rect, changed_rect) < entry["spacing"]:
                    near += 1
                    failures.append(f"net {other} is closer than {entry['spacing']} to {name} on {rect[0]}")
    print(f"non-default spacing: {near} changed shapes too near")

    summary = ", ".join(f"{layer} {total[layer]}" for layer in sorted(total, key=order.index))
    print(f"layers of the changed nets (shapes and via ends): {summary}")

    # A final DEF that fails is kept for inspection under another name.
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        os.replace(args.final, args.final + ".failed")
        raise DefError(f"{len(failures)} failures, final DEF moved to {args.final}.failed")
    print(f"spliced {len(changed)} nets into {args.final}")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(f"metal_splice: {error}")
