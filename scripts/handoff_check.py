#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"
EDGES = ("west", "north", "east", "south")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


# MANIFEST
def write_manifest(folder, entries):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    lines = [f"commit {commit}"]
    if changed:
        lines.append(f"dirty {len(changed)} files differ from the commit or are new: {' '.join(sorted(changed))}")
    else:
        lines.append("clean")
    for entry in entries:
        name, source = entry.split("=", 1)
        lines.append(f"{sha256(folder / name)}  {name}  {source}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    return len(entries)


def read_manifest(folder):
    lines = (folder / MANIFEST).read_text().splitlines()
    if len(lines) < 3 or not re.fullmatch(r"commit [0-9a-f]{40}", lines[0]):
        raise ValueError(f"{MANIFEST} has no commit line")
    if not (lines[1] == "clean" or lines[1].startswith("dirty ")):
        raise ValueError(f"{MANIFEST} does not say whether the tree was clean")
    files = {}
    for number, line in enumerate(lines[2:], 3):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)  (\S+)", line)
        if not match:
            raise ValueError(f"{MANIFEST}:{number}: unparsed line: {line}")
        files[match.group(2)] = (match.group(1), match.group(3))
    return files


# STAMPS
# A built file is fresh when every input that its stamp lists still has the
# content recorded there, the stamp's first line is a current tool version,
# and the file was written after the stamp last changed.
def stale_reasons(target, stamp, versions):
    reasons = []
    target, stamp = Path(target), Path(stamp)
    if not stamp.is_file():
        return [f"{target}: no stamp {stamp}"]
    if not target.is_file():
        return [f"{target}: missing"]
    lines = stamp.read_text().splitlines()
    if not lines:
        return [f"{stamp}: empty"]
    if lines[0].strip() and lines[0].strip() not in versions:
        reasons.append(f"{stamp}: made with '{lines[0].strip()}', not a current tool version")
    for line in lines[1:]:
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            reasons.append(f"{stamp}: unparsed line: {line}")
            continue
        recorded, path = match.groups()
        if not Path(path).is_file():
            reasons.append(f"{stamp}: input {path} is missing")
        elif sha256(path) != recorded:
            reasons.append(f"{target}: input {path} changed since it was built")
    if target.stat().st_mtime < stamp.stat().st_mtime:
        reasons.append(f"{target}: older than its stamp {stamp}")
    return reasons


# LEF
def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a rectangle before any layer")
                rects.append((layer, tuple(float(value) for value in words[1:5])))
        if not rects or not use or not direction:
            raise ValueError(f"{path}: pin {name} has no shape, use or direction")
        pins[name] = {"use": use.group(1), "direction": direction.group(1).lower(), "rects": rects}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins


# GDS
def layer_map(lyt):
    text = Path(lyt).read_text()
    found = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def read_gds(path, layers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None:
        raise ValueError(f"{path}: no top cell")
    unit = layout.dbu
    shapes = set()
    labels = []
    by_number = {}
    for name, (layer, datatype) in layers.items():
        by_number[(layer, datatype)] = name
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = by_number.get((info.layer, info.datatype), "")
        if name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    raise ValueError(f"{path}: a pin shape on {name} is no rectangle")
                box = shape.box
                shapes.add((name[:-4], (box.left, box.bottom, box.right, box.top)))
        elif name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append((shape.text_string, name[:-6], shape.text_pos.x, shape.text_pos.y))
    if not shapes or not labels:
        raise ValueError(f"{path}: {len(shapes)} pin shapes and {len(labels)} labels")
    return top.name, unit, shapes, labels


# PIN ORDER TABLE
def read_pin_order(path):
    text = Path(path).read_text()
    die = re.search(r"The die is ([\d.]+) x ([\d.]+) um", text)
    if not die:
        raise ValueError(f"{path}: no die size")
    rows = {}
    sections = re.split(r"^(West|North|East|South) edge \((\d+) pins\)\n-+\n", text, flags=re.M)
    for position in range(1, len(sections), 3):
        edge, count, body = sections[position].lower(), int(sections[position + 1]), sections[position + 2]
        entries = re.findall(r"^   \* - ``(\S+)``\n     - (\w+)\n     - (\w+)\n     - ([\d.]+)\n     - ([\d.]+)\n",
                             body, re.M)
        if len(entries) != count:
            raise ValueError(f"{path}: {edge} edge lists {len(entries)} of {count} pins")
        for name, direction, layer, x, y in entries:
            rows[name] = (edge, direction, layer, x, y)
    if not rows:
        raise ValueError(f"{path}: no pins")
    return (float(die.group(1)), float(die.group(2))), rows


def settings_die(path):
    script = f"source {{{path}}}\nputs $floorplan_die\n"
    words = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()
    if len(words) != 2:
        raise ValueError(f"{path}: floorplan_die is {' '.join(words)}")
    return float(words[0]), float(words[1])


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def check_pins(arguments, failures):
    (width, height), pins = read_lef(arguments.lef)
    outline = settings_die(arguments.settings)
    table_die, table = read_pin_order(arguments.pin_order)
    for label, die in (("flow settings' floorplan_die", outline), ("pin order table", table_die)):
        if abs(die[0] - width) > 1e-6 or abs(die[1] - height) > 1e-6:
            failures.append(f"LEF SIZE {width} x {height} um, {label} {die[0]} x {die[1]} um")

    top, unit, shapes, labels = read_gds(arguments.gds, layer_map(arguments.lyt))
    if top != arguments.top:
        failures.append(f"GDS top cell {top}, not {arguments.top}")

    # LEF against GDS: the same pin rectangles, and each label inside a
    # rectangle of its own pin on its layer
    def units(value):
        return round(value / unit)

    lef_shapes = set()
    for name, pin in pins.items():
        for layer, rect in pin["rects"]:
            lef_shapes.add((layer, tuple(units(value) for value in rect)))
    for layer, box in sorted(lef_shapes - shapes):
        failures.append(f"LEF pin shape {layer} {box} not in the GDS")
    for layer, box in sorted(shapes - lef_shapes):
        failures.append(f"GDS pin shape {layer} {box} not in the LEF")
    labelled = set()
    for name, layer, x, y in labels:
        if name not in pins:
            failures.append(f"GDS label {name} on {layer} names no LEF pin")
            continue
        inside = [rect for rect_layer, rect in pins[name]["rects"] if rect_layer == layer
                  and units(rect[0]) <= x <= units(rect[2]) and units(rect[1]) <= y <= units(rect[3])]
        if not inside:
            failures.append(f"GDS label {name} at {x * unit:.3f} {y * unit:.3f} on {layer} lies on no shape of its LEF pin")
        labelled.add(name)
    for name in sorted(set(pins) - labelled):
        failures.append(f"LEF pin {name} has no label in the GDS")

    # LEF against the pin order table: signal pins by name, edge, layer,
    # direction and centre
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) | set(table)):
        if name not in table:
            failures.append(f"LEF pin {name} is not in the pin order table")
            continue
        if name not in signals:
            failures.append(f"pin order table's {name} is not a LEF signal pin")
            continue
        rects = signals[name]["rects"]
        if len(rects) != 1:
            failures.append(f"LEF pin {name} has {len(rects)} shapes, the table one")
            continue
        layer, (left, bottom, right, top_edge) = rects[0]
        x, y = (left + right) / 2, (bottom + top_edge) / 2
        found = (edge_of(x, y, width, height), signals[name]["direction"], layer, f"{x:.3f}", f"{y:.3f}")
        if found != table[name]:
            failures.append(f"{name}: LEF {' '.join(found)}, table {' '.join(table[name])}")
    return len(pins), len(signals), len(shapes), len(labels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--write-manifest", nargs="+", metavar="NAME=SOURCE",
                        help="write the manifest for these hand-off files and stop")
    parser.add_argument("--fresh", nargs=2, action="append", default=[], metavar=("FILE", "STAMP"))
    parser.add_argument("--version", action="append", default=[], dest="versions")
    parser.add_argument("--top")
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--lyt", type=Path)
    parser.add_argument("--settings", type=Path)
    parser.add_argument("--pin-order", type=Path)
    arguments = parser.parse_args()

    if arguments.write_manifest:
        count = write_manifest(arguments.folder, arguments.write_manifest)
        print(f"HANDOFF manifest of {count} files in {arguments.folder / MANIFEST}")
        return 0

    failures = []
    try:
        files = read_manifest(arguments.folder)

        # FILES AND CHECKSUMS
        present = {path.name for path in arguments.folder.iterdir() if path.name != MANIFEST}
        for name in sorted(present - set(files)):
            failures.append(f"{name} is not in the manifest")
        for name, (digest, source) in sorted(files.items()):
            if name not in present:
                failures.append(f"{name} is missing")
                continue
            if sha256(arguments.folder / name) != digest:
                failures.append(f"{name} differs from its manifest checksum")
            if not Path(source).is_file():
                failures.append(f"{name}: source {source} is missing")
            elif sha256(source) != digest:
                failures.append(f"{name} differs from its source {source}")

        # FRESHNESS
        if not arguments.fresh:
            failures.append("no stamps given to judge freshness by")
        sources = {source for _, source in files.values()}
        judged = {target for target, _ in arguments.fresh}
        for source in sorted(sources - judged):
            failures.append(f"{source} has no stamp to judge it by")
        for target, stamp in arguments.fresh:
            failures += stale_reasons(target, stamp, arguments.versions)

        # OUTLINE AND PINS
        counts = check_pins(arguments, failures)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"HANDOFF FAIL check could not run: {error}")
        return 1

    pins, signals, shapes, labels = counts
    print(f"{len(files)} files in the manifest, {len(arguments.fresh)} built files judged by their stamps")
    print(f"LEF {pins} pins ({signals} signal), GDS {shapes} pin shapes and {labels} labels, "
          f"pin order table {signals} pins")
    if failures:
        for failure in failures[:20]:
            print(f"HANDOFF MISMATCH {failure}")
        if len(failures) > 20:
            print(f"HANDOFF MISMATCH and {len(failures) - 20} more")
        print(f"HANDOFF FAIL {len(failures)} problems")
        return 1
    print("HANDOFF PASS files as in the manifest and fresh, outline and pins agree in LEF, GDS and the pin order table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
