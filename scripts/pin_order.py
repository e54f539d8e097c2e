#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    pins = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        direction = re.search(r"DIRECTION (\S+)", block)
        if not (layer and place and direction):
            sys.exit(f"pin {name}: no layer, location or direction")
        pins.append((name, direction.group(1).lower(), layer.group(1), int(place.group(1)), int(place.group(2))))
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--cell", help="a derivative's cell name, for the title")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        by_edge[edge_of(pin[3], pin[4], die)].append(pin)

    heading = f"Pin order of {args.cell}" if args.cell else "Pin order"
    lines = [
        heading,
        "=" * len(heading),
        "",
        f"Written by scripts/pin_order.py from the routed DEF. The die is "
        f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um.",
        "West and east pins are listed from south to north, north and south pins",
        "from west to east. Positions are pin centres in um from the die's",
        "lower left corner.",
        "",
    ]
    for edge in EDGES:
        rows = by_edge[edge]
        vertical = edge in ("west", "east")
        rows.sort(key=lambda pin: (pin[4], pin[3]) if vertical else (pin[3], pin[4]))
        title = f"{edge.capitalize()} edge ({len(rows)} pins)"
        lines += [title, "-" * len(title), ""]
        if not rows:
            lines += ["No pins.", ""]
            continue
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - pin", "     - direction", "     - layer", "     - x", "     - y"]
        for name, direction, layer, x, y in rows:
            lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {layer}",
                      f"     - {x / units:.3f}", f"     - {y / units:.3f}"]
        lines.append("")
    open(args.output, "w").write("\n".join(lines))
    print(f"{len(pins)} pins: " + ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES))


if __name__ == "__main__":
    main()
