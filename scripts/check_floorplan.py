#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 2.0        # percentage points
ASPECT_TOLERANCE = 0.005
CHANNEL_RATIO_TOLERANCE = 0.03
CLOCK_CORNER_SHARE = 0.05          # clk within this share of the width from the west
ROW_ORIENTATIONS = {
    "W": ("fakeram7_256x256", ["S", "FS", "S", "FS"]),
    "A": ("fakeram_256x128", ["S", "FS"]),
}
AUX = ("X", "fakeram_256x64", 2)
ROW_ORDER = ["W0", "channel", "W1", "A0", "channel", "A1", "W2", "channel", "W3"]
CONTROL_PINS = re.compile(r"^(clk|ce_in|we_in|addr_in\[\d+\])$")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PIN_SIDES = [
    (r"^west_", "west", "pins_edge_layer"),
    (r"^east_", "east", "pins_edge_layer"),
    (r"^(clk|rst_n|south_.*|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$", "south", "pins_side_layer"),
    (r"^(reg_.*|ctrl_clk|ctrl_rst_n)$", "north", "pins_side_layer"),
]
SETTINGS = [
    "platform_dir", "cell_flavours", "macro_masters", "floorplan_utilization",
    "floorplan_aspect", "floorplan_channels", "floorplan_channel_fixed", "floorplan_halo", "floorplan_min_gap",
    "pins_edge_layer", "pins_side_layer", "route_top_layer", "route_signal_layers",
    "scan_chains", "scan_ctrl_chain",
]
EPSILON = 1e-3


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, group, text):
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")
        if not ok:
            self.items.append(f"{group}: {text}")


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f"puts \"{name}\\t[set {name}]\"\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"cannot read {path}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"settings missing: {' '.join(missing)}")
    return settings


class Lef:
    def __init__(self, paths):
        self.sizes, self.classes, self.rects, self.sites = {}, {}, {}, {}
        self.outputs = defaultdict(set)
        for path in paths:
            macro = pin = site = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "SITE" and macro is None:
                        site = words[1]
                    elif site and words[0] == "SIZE":
                        self.sites[site] = (float(words[1]), float(words[3]))
                    elif site and words[0] == "END" and words[1:2] == [site]:
                        site = None
                    elif words[0] == "MACRO":
                        macro = words[1]
                        self.rects[macro] = {}
                    elif macro and words[0] == "END" and words[1:2] == [macro]:
                        macro = None
                    elif macro and words[0] == "SIZE":
                        self.sizes[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "CLASS":
                        self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                        self.outputs[macro].add(pin)
                    elif macro and pin and words[0] == "RECT" and pin not in self.rects[macro]:
                        self.rects[macro][pin] = tuple(float(value) for value in words[1:5])
                    elif macro and pin and words[0] == "END" and words[1:2] == [pin]:
                        pin = None


def statements(text):
    return [" ".join(part.split()) for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def rectangle(match, scale, dx=0.0, dy=0.0):
    x1, y1, x2, y2 = (int(value) / scale for value in match)
    return (x1 + dx, y1 + dy, x2 + dx, y2 + dy)


class Def:
    def __init__(self, path, lef):
        with open(path) as handle:
            text = handle.read()
        self.path, self.lef = path, lef
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            sys.exit(f"{path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = rectangle(die.groups(), self.dbu)

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
            site, x, y, count, step = match.groups()
            self.rows.append((site, int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu))
        if not self.rows:
            sys.exit(f"{path}: no rows")

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            words = statement.split()
            if words[0] != "-":
                continue
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placed:
                entry.update(status=placed.group(1), x=int(placed.group(2)) / self.dbu,
                             y=int(placed.group(3)) / self.dbu, orient=placed.group(4))
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            if halo:
                entry["halo"] = tuple(int(value) / self.dbu for value in halo.groups())
            self.components[words[1]] = entry
        unknown = {entry["master"] for entry in self.components.values()} - set(lef.sizes)
        if unknown:
            sys.exit(f"{path}: masters without a LEF: {' '.join(sorted(unknown))}")

        self.pins = {}
        for statement in statements(section(text, "PINS")):
            words = statement.split()
            if words[0] != "-":
                continue
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            shapes = []
            for (layer, *box), (x, y) in zip(layers, places):
                shapes.append((layer,) + rectangle(box, self.dbu, int(x) / self.dbu, int(y) / self.dbu))
            self.pins[words[1]] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

        self.blockages = []
        for statement in statements(section(text, "BLOCKAGES")):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if "PLACEMENT" in statement and rect:
                kind = "soft" if "+ SOFT" in statement else ("partial" if "+ PARTIAL" in statement else "hard")
                self.blockages.append((kind, rectangle(rect.groups(), self.dbu)))

        via_layers = {}
        for statement in statements(section(text, "VIAS")):
            layers = re.search(r"^- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", statement)
            if layers:
                via_layers[layers.group(1)] = {layers.group(2), layers.group(3)}
        special = section(text, "SPECIALNETS")
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special))
        for via in set(re.findall(r"\) (\S+)", special)):
            self.supply_layers |= via_layers.get(via, set())
            tech = re.match(r"^VIA(\d)(\d)$", via)
            if tech:
                self.supply_layers |= {f"M{tech.group(1)}", f"M{tech.group(2)}"}

        self.net_of = {}
        self.net_pins = defaultdict(list)
        self.wire_layers = set()
        for statement in statements(section(text, "NETS")):
            words = statement.split()
            if words[0] != "-":
                continue
            for key in re.findall(r"\( (\S+) (\S+) \)", statement):
                self.net_of[key] = words[1]
                self.net_pins[words[1]].append(key)
            self.wire_layers |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    def master(self, name):
        return self.components[name]["master"]

    def box(self, name):
        entry = self.components[name]
        width, height = self.lef.sizes[entry["master"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    def core(self):
        return (min(row[1] for row in self.rows), min(row[2] for row in self.rows),
                max(row[1] + row[3] for row in self.rows),
                max(row[2] + self.lef.sites[row[0]][1] for row in self.rows))


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 99


def transform(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x1, y1, x2, y2)


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def covers(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def macro_slots(layout):
    by_master = defaultdict(list)
    for name, entry in layout.components.items():
        by_master[entry["master"]].append(name)
    slots = {}
    for prefix, (master, _) in ROW_ORIENTATIONS.items():
        for index, name in enumerate(sorted(by_master[master], key=natural)):
            slots[f"{prefix}{index}"] = name
    for index, name in enumerate(sorted(by_master[AUX[1]], key=natural)):
        slots[f"{AUX[0]}{index}"] = name
    return slots


def check_utilization(layout, settings, failures):
    core = layout.core()
    area = 0.0
    for entry in layout.components.values():
        kind = layout.lef.classes.get(entry["master"], "")
        if "WELLTAP" not in kind and "ENDCAP" not in kind:
            width, height = layout.lef.sizes[entry["master"]]
            area += width * height
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    target = 100.0 * float(settings["floorplan_utilization"])
    failures.check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                   f"{utilization:.2f} % of the core at the floorplan, target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    aspect = float(settings["floorplan_aspect"])
    failures.check(abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect, "outline",
                   f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1")


def check_macros(layout, settings, failures, stage):
    core = layout.core()
    slots = macro_slots(layout)
    expected = [f"{prefix}{index}" for prefix, (_, orients) in ROW_ORIENTATIONS.items() for index in range(len(orients))]
    expected += [f"{AUX[0]}{index}" for index in range(AUX[2])]
    macros = [name for name, entry in layout.components.items() if "BLOCK" in layout.lef.classes.get(entry["master"], "")]
    failures.check(sorted(slots) == sorted(expected) and len(macros) == len(expected), f"{stage} macros",
                   f"{len(macros)} macros in slots {' '.join(sorted(slots))}")
    if sorted(slots) != sorted(expected):
        return slots, []

    for prefix, (_, orients) in ROW_ORIENTATIONS.items():
        for index, orient in enumerate(orients):
            slot = f"{prefix}{index}"
            actual = layout.components[slots[slot]]["orient"]
            failures.check(actual == orient, f"{stage} orientation", f"{slot} {slots[slot]} is {actual}, plan {orient}")

    row = [slot for slot in ROW_ORDER if slot != "channel"]
    boxes = {slot: layout.box(name) for slot, name in slots.items()}
    failures.check(all(abs(boxes[slot][3] - core[3]) < EPSILON for slot in row), f"{stage} macro row",
                   "every row macro is flush with the core's north edge")
    order = sorted(row, key=lambda slot: boxes[slot][0])
    failures.check(order == row, f"{stage} macro row", f"west to east {' '.join(order)}")
    failures.check(abs(boxes["W0"][0] - core[0]) < EPSILON and abs(boxes["W3"][2] - core[2]) < EPSILON,
                   f"{stage} macro row", "W0 and W3 are flush with the core's west and east edges")
    failures.check(abs(boxes["A0"][0] - boxes["W1"][2]) < EPSILON and abs(boxes["W2"][0] - boxes["A1"][2]) < EPSILON,
                   f"{stage} macro row", "W1 abuts A0 and A1 abuts W2")

    channels = []
    for index, slot in enumerate(ROW_ORDER):
        if slot == "channel":
            left, right = ROW_ORDER[index - 1], ROW_ORDER[index + 1]
            channels.append((left, right, boxes[left][2], boxes[right][0]))
    plan = [float(value) for value in settings["floorplan_channels"].split()]
    fixed = [float(value) for value in settings["floorplan_channel_fixed"].split()]
    widths = [right_x - left_x for _, _, left_x, right_x in channels]
    shared = [index for index, width in enumerate(fixed) if width == 0]
    scale = sum(widths[index] for index in shared) / sum(plan[index] for index in shared)
    for index, ((left, right, _, _), width, planned) in enumerate(zip(channels, widths, plan)):
        target = fixed[index] if fixed[index] > 0 else planned * scale
        rule = f"kept at {fixed[index]} um" if fixed[index] > 0 else f"plan {planned} um scaled by {scale:.3f}"
        failures.check(abs(width - target) <= CHANNEL_RATIO_TOLERANCE * target
                       and width >= float(settings["floorplan_min_gap"]), f"{stage} channels",
                       f"{left}|{right} {width:.3f} um, {rule}")

    for slot in row + [f"{AUX[0]}{index}" for index in range(AUX[2])]:
        entry = layout.components[slots[slot]]
        width, height = layout.lef.sizes[entry["master"]]
        sides, control = set(), []
        for pin, rect in layout.lef.rects[entry["master"]].items():
            if pin in ("VDD", "VSS"):
                continue
            x1, y1, x2, y2 = transform(rect, entry["orient"], width, height)
            sides.add("west" if (x1 + x2) / 2 < width / 2 else "east")
            if CONTROL_PINS.match(pin):
                control.append((y1 + y2) / 2)
        if slot in row:
            index = ROW_ORDER.index(slot)
            facing = {"east": ROW_ORDER[min(index + 1, len(ROW_ORDER) - 1)], "west": ROW_ORDER[max(index - 1, 0)]}
            ok = len(sides) == 1 and facing[next(iter(sides))] == "channel" and max(control) < height / 2
            failures.check(ok, f"{stage} macro pins", f"{slot} pins {'/'.join(sorted(sides))} face a channel, control pins south")
        else:
            ok = len(sides) == 1 and min(control) > height / 2
            failures.check(ok, f"{stage} macro pins", f"{slot} pins {'/'.join(sorted(sides))}, control pins north")

    row_bottom = min(boxes[slot][1] for slot in row)
    centre = (layout.die[0] + layout.die[2]) / 2
    aux = [boxes[f"{AUX[0]}{index}"] for index in range(AUX[2])]
    failures.check(all(box[3] <= row_bottom for box in aux), f"{stage} aux macros", "both lie in the south band")
    failures.check((aux[0][0] + aux[0][2]) / 2 < centre < (aux[1][0] + aux[1][2]) / 2, f"{stage} aux macros",
                   "aux 0 west of centre, aux 1 east of centre")
    for slot, box in boxes.items():
        failures.check(layout.components[slots[slot]]["status"] == "FIXED" and covers(core, box),
                       f"{stage} macro placement", f"{slot} fixed inside the core")
    return slots, channels


def check_keepouts(layout, settings, slots, channels, mouth_kinds, failures, stage):
    core = layout.core()
    halo = float(settings["floorplan_halo"])
    min_gap = float(settings["floorplan_min_gap"])
    boxes = {slot: layout.box(name) for slot, name in slots.items()}
    for slot, name in sorted(slots.items()):
        value = layout.components[name]["halo"]
        failures.check(value is not None and min(value) >= halo - EPSILON, f"{stage} halo", f"{slot} halo {value}")

    hard = [rect for kind, rect in layout.blockages if kind == "hard"]
    gaps = []
    for slot, (x1, y1, x2, y2) in boxes.items():
        east, north, west, south = core[2], core[3], core[0], core[1]
        for other, (ox1, oy1, ox2, oy2) in boxes.items():
            if other == slot:
                continue
            beside = min(y2, oy2) > max(y1, oy1)
            above = min(x2, ox2) > max(x1, ox1)
            if beside and ox1 >= x2:
                east = min(east, ox1)
            if beside and ox2 <= x1:
                west = max(west, ox2)
            if above and oy1 >= y2:
                north = min(north, oy1)
            if above and oy2 <= y1:
                south = max(south, oy2)
        for gap in ((x2, y1, east, y2), (west, y1, x1, y2), (x1, y2, x2, north), (x1, south, x2, y1)):
            thin = min(gap[2] - gap[0], gap[3] - gap[1])
            if 0.0005 < thin < min_gap:
                gaps.append((slot, thin, gap))
    for slot, thin, gap in gaps:
        failures.check(any(covers(rect, gap) for rect in hard), f"{stage} narrow gaps",
                       f"hard blockage over the {thin:.3f} um gap beside {slot}")

    row_bottom = min(boxes[slot][1] for slot in boxes if slot[0] in ROW_ORIENTATIONS)
    for left, right, left_x, right_x in channels:
        mouths = [("south", row_bottom)] + ([("north", core[3])] if left == "A0" else [])
        for side, y in mouths:
            found = any(kind in mouth_kinds and rect[0] <= left_x + EPSILON and rect[2] >= right_x - EPSILON
                        and rect[1] <= y + EPSILON and rect[3] >= y - EPSILON for kind, rect in layout.blockages)
            failures.check(found, f"{stage} channel mouths",
                           f"{' or '.join(sorted(mouth_kinds))} blockage at the {side} mouth of {left}|{right}")

    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = [name for name, entry in layout.components.items()
                 if entry["x"] is not None and name not in slots.values()
                 and any(overlaps(layout.box(name), keepout) for keepout in keepouts)]
    failures.check(not intruders, f"{stage} halo", f"{len(intruders)} cells inside a macro halo {' '.join(intruders[:4])}")


def check_pins(layout, settings, channels, failures):
    die = layout.die
    top = layer_number(settings["route_top_layer"])

    def side_of(shape):
        _, x1, y1, x2, y2 = shape
        if abs(x1 - die[0]) < EPSILON:
            return "west"
        if abs(x2 - die[2]) < EPSILON:
            return "east"
        if abs(y1 - die[1]) < EPSILON:
            return "south"
        if abs(y2 - die[3]) < EPSILON:
            return "north"
        return "inside"

    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if not pin["shapes"]]
    failures.check(not unplaced, "pins", f"{len(signal) - len(unplaced)} of {len(signal)} signal pins placed")
    wrong = []
    for name, pin in sorted(signal.items()):
        rule = next((rule for rule in PIN_SIDES if re.match(rule[0], name)), None)
        if rule is None:
            wrong.append(f"{name} has no planned edge")
            continue
        for shape in pin["shapes"]:
            if side_of(shape) != rule[1] or shape[0] != settings[rule[2]]:
                wrong.append(f"{name} on the {side_of(shape)} edge, {shape[0]}")
    failures.check(not wrong, "pin sides", "; ".join(wrong[:6]) or "every pin on its planned edge and layer")

    pairs = [(name, "east_" + name[5:]) for name in signal if name.startswith("west_")]
    mismatched = [west for west, east in pairs if east not in signal
                  or [(s[0], s[2], s[4]) for s in signal[west]["shapes"]] != [(s[0], s[2], s[4]) for s in signal[east]["shapes"]]]
    failures.check(bool(pairs) and not mismatched, "abutment",
                   f"{len(pairs) - len(mismatched)} of {len(pairs)} west pins share layer and y with their east pin")

    south = sorted((shape[1], name) for name, pin in signal.items() for shape in pin["shapes"] if side_of(shape) == "south")
    width = die[2] - die[0]
    clock = [x - die[0] for x, name in south if name == "clk"]
    failures.check(bool(clock) and south[0][1] == "clk" and clock[0] <= CLOCK_CORNER_SHARE * width, "clock pin",
                   f"clk {clock[0] if clock else float('nan'):.3f} um from the southwest corner, the westmost south pin")
    centre = (die[0] + die[2]) / 2
    stream = [x for x, name in south if name.startswith("south_")]
    failures.check(bool(stream) and min(stream) > centre, "south stream", "every south_ pin lies east of centre")
    group = [index for index, (_, name) in enumerate(south) if re.match(r"^(scan_.*|test_mode)$", name)]
    failures.check(bool(group) and group == list(range(group[0], group[-1] + 1)), "scan pins",
                   f"{len(group)} scan and test pins side by side")
    for left, right, left_x, right_x in channels:
        if left == "A0":
            north = [shape for pin in signal.values() for shape in pin["shapes"] if side_of(shape) == "north"]
            failures.check(bool(north) and all(left_x <= shape[1] and shape[3] <= right_x for shape in north),
                           "north pins", f"{len(north)} pins at the activation channel's mouth, x {left_x:.3f} to {right_x:.3f}")

    layers = {shape[0] for pin in signal.values() for shape in pin["shapes"]} | layout.wire_layers
    failures.check(all(layer_number(layer) <= top for layer in layers), "routing layers",
                   f"signal pins and wires on {' '.join(sorted(layers, key=layer_number))}")
    low, high = settings["route_signal_layers"].split("-")
    failures.check(layer_number(high) <= top and top == 7, "routing layers",
                   f"signal layers {low} to {high}, top layer {settings['route_top_layer']}, M8 and M9 left free")
    supply = {shape[0] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
    failures.check(supply == {settings["route_top_layer"]}, "supply pins", f"on {' '.join(sorted(supply)) or 'nothing'}")
    failures.check(bool(layout.supply_layers) and all(layer_number(layer) <= top for layer in layout.supply_layers),
                   "supply grid", f"on {' '.join(sorted(layout.supply_layers, key=layer_number))}")


def check_scan(layout, settings, failures):
    components = layout.components

    def driver(net):
        for owner, pin in layout.net_pins.get(net, []):
            if owner == "PIN" or pin in layout.lef.outputs[components[owner]["master"]]:
                return (owner, pin)
        return None

    def source(owner, pin, through_gates):
        net = layout.net_of.get((owner, pin))
        for _ in range(64):
            found = driver(net) if net else None
            if found is None or found[0] == "PIN":
                return found
            master = components[found[0]]["master"]
            if REPEATER.match(master):
                net = layout.net_of.get((found[0], "A"))
            elif through_gates and CLOCK_GATE.match(master):
                net = layout.net_of.get((found[0], "CLK"))
            else:
                return found
        return None

    def domain(name):
        found = source(name, "CLK", True)
        return found[1] if found and found[0] == "PIN" else "unknown"

    def next_hops(net):
        seen, queue, flops, ports = set(), [net], [], []
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in layout.net_pins.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                elif pin == "SI" and SCAN_FLOP.match(components[owner]["master"]):
                    flops.append(owner)
                elif pin == "A" and (REPEATER.match(components[owner]["master"]) or owner.startswith("scan_out_gate_")):
                    output = layout.net_of.get((owner, "Y"))
                    if output:
                        queue.append(output)
        return flops, ports

    in_chain = set()
    for index in range(int(settings["scan_chains"])):
        net, chain, ended = layout.net_of.get(("PIN", f"scan_in[{index}]")), [], False
        while net is not None and len(chain) <= len(components):
            flops, ports = next_hops(net)
            if ports or len(flops) != 1:
                ended = ports == [f"scan_out[{index}]"] and not flops
                break
            chain.append(flops[0])
            net = layout.net_of.get((flops[0], "QN"))
        domains = {domain(name) for name in chain}
        want = "ctrl_clk" if index == int(settings["scan_ctrl_chain"]) else "clk"
        failures.check(ended and domains == {want}, "scan chains",
                       f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}], "
                       f"clocked by {' '.join(sorted(domains)) or 'nothing'}")
        in_chain.update(chain)
        if chain:
            last = source(chain[-1], "D", False)
            crossing = (last is not None and last[0] != "PIN" and REGISTER.match(components[last[0]]["master"])
                        and domain(last[0]) != domain(chain[-1]))
            failures.check(not crossing, "scan chains", f"chain {index} ends on {chain[-1]}, no synchronizer stage")

    scan_flops = [name for name, entry in components.items() if SCAN_FLOP.match(entry["master"])]
    failures.check(bool(scan_flops) and set(scan_flops) == in_chain, "scan chains",
                   f"{len(in_chain)} of {len(scan_flops)} scan flops in the chains")
    enabled = [name for name in scan_flops if source(name, "SE", False) == ("PIN", "scan_en")]
    failures.check(len(enabled) == len(scan_flops), "scan enable", f"{len(enabled)} of {len(scan_flops)} SE pins reach scan_en")
    plain = sorted(name for name, entry in components.items()
                   if REGISTER.match(entry["master"]) and not SCAN_FLOP.match(entry["master"]))
    print(f"NOTE {len(plain)} registers outside the chains: {' '.join(plain[:12])}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to its floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           os.pardir, "flow", "settings.tcl"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(settings["platform_dir"], "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in settings["cell_flavours"].split()]
    lefs += [os.path.join(lef_dir, f"{master}.lef") for master in settings["macro_masters"].split()]
    missing = [path for path in lefs + [args.floorplan, args.placed] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing {' '.join(missing)}")
    lef = Lef(lefs)

    failures = Failures()
    floorplan = Def(args.floorplan, lef)
    placed = Def(args.placed, lef)

    check_utilization(floorplan, settings, failures)
    slots, channels = check_macros(floorplan, settings, failures, "floorplan")
    if channels:
        check_keepouts(floorplan, settings, slots, channels, {"partial"}, failures, "floorplan")
    slots, channels = check_macros(placed, settings, failures, "placed")
    if channels:
        check_keepouts(placed, settings, slots, channels, {"partial", "soft"}, failures, "placed")
    check_pins(placed, settings, channels, failures)
    check_scan(placed, settings, failures)

    if failures.items:
        print(f"FLOORPLAN CHECK FAILED: {len(failures.items)} failed")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
