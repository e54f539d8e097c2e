#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = "# POWER FEED POINTS (written by scripts/power_sources.py)"
END = "# END OF POWER FEED POINTS"
# The chip's M8 straps are taken as horizontal, one of each rail every 20 um,
# VDD and VSS 10 um apart. A feed point lies where such a strap crosses one of
# the block's M7 straps of the same net. A wider pitch keeps both offsets.
RAIL_PITCH_UM = 20.0
RAIL_OFFSET_UM = {"VDD": 10.0, "VSS": 20.0}


def m7_straps(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    start = def_text.index("\nSPECIALNETS")
    section = def_text[start:def_text.index("\nEND SPECIALNETS", start)]
    straps = {}
    net = None
    for line in section.splitlines():
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.search(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
        if match and net:
            x, y0 = int(match.group(1)), int(match.group(2))
            x1 = x if match.group(3) == "*" else int(match.group(3))
            y1 = y0 if match.group(4) == "*" else int(match.group(4))
            if x1 != x:
                sys.exit(f"M7 strap of {net} at {x} is not vertical")
            straps.setdefault(net, []).append((x / units, min(y0, y1) / units, max(y0, y1) / units))
    return straps


def feed_points(straps, net, pitch):
    points = []
    for x, bottom, top in sorted(straps[net]):
        y = RAIL_OFFSET_UM[net]
        while y <= top:
            if y >= bottom:
                points.append((x, y))
            y += pitch
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--pitch", type=float, default=RAIL_PITCH_UM, help="chip M8 pitch of each rail in um")
    args = parser.parse_args()
    if args.pitch <= 10.0:
        sys.exit(f"a pitch of {args.pitch} um puts the VDD and VSS straps on one another")

    straps = m7_straps(open(args.def_file).read())
    lines = [BEGIN, "[power.sources]"]
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"no M7 straps of {net} in {args.def_file}")
        points = feed_points(straps, net, args.pitch)
        body = ", ".join(f'["M7", {x:.3f}, {y:.1f}]' for x, y in points)
        lines.append(f"{net} = [{body}]")
        print(f"{net}: {len(straps[net])} M7 straps, {len(points)} feed points")
    lines.append(END)

    text = open(args.config).read()
    if BEGIN in text:
        head = text[:text.index(BEGIN)]
        tail = text[text.index(END) + len(END):]
    else:
        head, tail = text.rstrip("\n") + "\n\n", "\n"
    open(args.config, "w").write(head + "\n".join(lines) + tail)


if __name__ == "__main__":
    main()
