#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as db

# Layers of the kit's GDS that a metal-only change may touch, by GDS layer
# number: V1, M2, V2, M3, V3 and M4 (each with its pin, label and net
# datatypes). Every other layer is compared.
LAYER_NAMES = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
    45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7",
    80: "M8", 85: "V8", 90: "M9",
}


def layer_name(number, datatype):
    return f"{LAYER_NAMES.get(number, 'layer ' + str(number))} {number}/{datatype}"


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"LAYERS FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the base layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--changed", nargs="*", default=[], help="names of the layers the change may touch")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if before.dbu != after.dbu:
        sys.exit(f"LAYERS FAIL database units differ: {before.dbu} and {after.dbu}")
    if before_top.name != after_top.name:
        sys.exit(f"LAYERS FAIL top cells differ: {before_top.name} and {after_top.name}")

    changed = set(args.changed)
    unknown = changed - set(LAYER_NAMES.values())
    if unknown:
        sys.exit(f"LAYERS FAIL unknown layer names {sorted(unknown)}")

    def layers(layout):
        return {(info.layer, info.datatype) for info in layout.layer_infos()}

    compared = []
    skipped = []
    failures = []
    store = db.DeepShapeStore()
    store.threads = args.threads
    for number, datatype in sorted(layers(before) | layers(after)):
        if LAYER_NAMES.get(number) in changed:
            skipped.append((number, datatype))
            continue
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        compared.append((number, datatype))
        if not difference.is_empty():
            count = difference.count()
            box = difference.bbox()
            failures.append(f"{layer_name(number, datatype)}: {count} shapes differ within "
                            f"({box.left * before.dbu:.3f} {box.bottom * before.dbu:.3f}) "
                            f"({box.right * before.dbu:.3f} {box.top * before.dbu:.3f}) um")

    print(f"LAYERS compared {len(compared)} layers: " + ", ".join(layer_name(*key) for key in compared))
    print(f"LAYERS left to the change: " + (", ".join(layer_name(*key) for key in skipped) or "none"))
    for failure in failures:
        print(f"LAYERS FAIL {failure}")
    if failures:
        return 1
    if not compared:
        print("LAYERS FAIL no layer compared")
        return 1
    print(f"LAYERS PASS {len(compared)} layers equal in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
