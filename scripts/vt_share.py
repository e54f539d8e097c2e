#!/usr/bin/env python3
import collections
import re
import sys

SLVT_LIMIT_PCT = 25.0
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")  # no function, not counted
MACROS = ("fakeram",)


def fail(message):
    print(f"VT FAIL {message}")
    sys.exit(1)


def components(path):
    """Master name of every component of a DEF file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def main():
    if len(sys.argv) != 2:
        fail("usage: vt_share.py DEF")
    counts = collections.Counter()
    for master in components(sys.argv[1]):
        if master.startswith(PHYSICAL) or master.startswith(MACROS):
            continue
        flavour = next((name for suffix, name in FLAVOURS.items() if master.endswith(suffix)), None)
        if flavour is None:
            fail(f"cell {master} has no known threshold voltage")
        counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        fail("no standard cells found")
    share = 100.0 * counts["SLVT"] / total
    print("VT " + ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT")) + f" of {total} cells")
    if share > SLVT_LIMIT_PCT:
        fail(f"SLVT share {share:.1f} % over {SLVT_LIMIT_PCT:.0f} %")
    print(f"VT PASS SLVT share {share:.1f} %, at most {SLVT_LIMIT_PCT:.0f} %")


if __name__ == "__main__":
    main()
