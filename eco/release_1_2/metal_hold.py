#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_KEYS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY"}
DROPPED_KEYS = {"NONDEFAULTRULE", "XTALK", "FREQUENCY"}


class DefError(Exception):
    pass


# TECHNOLOGY
def read_lef(paths, units):
    """Routing layers in order with width and extension in DEF units, and the layers of each via."""
    layers = {}
    order = []
    vias = {}
    for path in paths:
        with open(path) as handle:
            lines = [re.sub(r"#.*", "", line).split() for line in handle]
        block = None
        for words in lines:
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA") and len(words) >= 2 and words[-1] != ";":
                    block = {"kind": words[0], "name": words[1], "type": None, "width": None,
                             "spacing": None, "extension": None, "layers": []}
                continue
            if words == ["END", block["name"]]:
                if block["kind"] == "VIA":
                    vias[block["name"]] = block["layers"]
                elif block["type"] == "ROUTING":
                    layers[block["name"]] = {
                        "width": round(block["width"] * units),
                        "spacing": round((block["spacing"] or 0) * units),
                        "extension": None if block["extension"] is None else round(block["extension"] * units),
                    }
                    order.append(block["name"])
                block = None
            elif block["kind"] == "VIA" and words[0] == "LAYER":
                block["layers"].append(words[1])
            elif block["kind"] == "LAYER" and words[0] == "TYPE":
                block["type"] = words[1]
            elif block["kind"] == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and block["width"] is None:
                block["width"] = float(words[1])
            elif block["kind"] == "LAYER" and words[0] == "SPACING" and len(words) == 3 and block["spacing"] is None:
                block["spacing"] = float(words[1])
            elif block["kind"] == "LAYER" and words[0] == "WIREEXTENSION":
                block["extension"] = float(words[1])
    return layers, order, vias


def via_ends(name, vias, order):
    """Bottom and top routing layer of a via."""
    routing = [layer for layer in vias.get(name, []) if layer in order]
    if len(routing) < 2:
        raise DefError(f"via {name} has no two routing layers in the LEF or the DEF")
    routing.sort(key=order.index)
    return routing[0], routing[-1]


# DEF READING
def statements(lines, start, end):
    """Statements of a section as (first line, last line) pairs, each ending in a lone ';'."""
    result = []
    first = None
    for number in range(start, end):
        words = TOKEN.findall(lines[number])
        if not words:
            continue
        if first is None:
            first = number
        if words[-1] == ";":
            result.append((first, number))
            first = None
    if first is not None:
        raise DefError(f"statement from line {first + 1} has no end")
    return result


def section(lines, name):
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;", line):
            start = number
        elif start is not None and line.strip() == f"END {name}":
            end = number
            break
    if start is None or end is None:
        return None
    return start, end


def def_vias(lines, vias):
    span = section(lines, "VIAS")
    if span is None:
        return
    for first, last in statements(lines, span[0] + 1, span[1]):
        words = TOKEN.findall(" ".join(lines[first:last + 1]))
        name = words[1]
        found = []
        for i, word in enumerate(words):
            if word == "LAYERS":
                found += words[i + 1:i + 4]
            elif word == "RECT":
                found.append(words[i + 1])
        vias[name] = found


def def_rules(lines):
    rules = {}
    span = section(lines, "NONDEFAULTRULES")
    if span is None:
        return rules
    for first, last in statements(lines, span[0] + 1, span[1]):
        words = TOKEN.findall(" ".join(lines[first:last + 1]))
        rule = {}
        groups = " ".join(words[2:-1]).split("+")
        for group in groups:
            parts = group.split()
            if len(parts) >= 4 and parts[0] == "LAYER" and parts[2] == "WIDTH":
                entry = {"width": int(parts[3]), "extension": None, "spacing": None}
                if "WIREEXT" in parts:
                    entry["extension"] = int(parts[parts.index("WIREEXT") + 1])
                if "SPACING" in parts:
                    entry["spacing"] = int(parts[parts.index("SPACING") + 1])
                rule[parts[1]] = entry
        rules[words[1]] = rule
    return rules


# WIRING
class Tech:
    def __init__(self, layers, order, vias, rules):
        self.layers = layers
        self.order = order
        self.vias = vias
        self.rules = rules

    def width(self, layer, rule):
        if rule is not None and layer in self.rules[rule]:
            return self.rules[rule][layer]["width"]
        if layer not in self.layers:
            raise DefError(f"layer {layer} is no routing layer of the LEF")
        return self.layers[layer]["width"]

    def extension(self, layer, rule):
        if rule is not None and layer in self.rules[rule] and self.rules[rule][layer]["extension"] is not None:
            return self.rules[rule][layer]["extension"]
        if rule is None and self.layers[layer]["extension"] is not None:
            return self.layers[layer]["extension"]
        return self.width(layer, rule) // 2


def read_point(words, position, previous):
    if words[position] != "(":
        raise DefError(f"expected '(' at '{' '.join(words[position:position + 6])}'")
    close = words.index(")", position)
    values = words[position + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(words[position:close + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def regular_shapes(words, net_rule, tech, name):
    """Rects and vias of the regular wiring in words (starting after '+ ROUTED')."""
    rects = []
    vias = []
    position = 0
    while position < len(words):
        layer = words[position]
        position += 1
        rule = net_rule
        if position < len(words) and words[position] == "TAPER":
            rule = None
            position += 1
        elif position < len(words) and words[position] == "TAPERRULE":
            rule = words[position + 1]
            if rule not in tech.rules:
                raise DefError(f"net {name}: unknown TAPERRULE {rule}")
            position += 2
        if position < len(words) and words[position] == "STYLE":
            raise DefError(f"net {name}: wiring with STYLE is not supported")
        current = None
        mask = None
        while position < len(words) and words[position] != "NEW":
            word = words[position]
            if word == "(":
                point, position = read_point(words, position, current or (0, 0, None))
                if current is not None:
                    rects.append(segment_rect(layer, rule, current, point, tech, name) + (mask, rule))
                current = point
                mask = None
            elif word == "MASK":
                mask = words[position + 1]
                position += 2
            elif word == "RECT":
                if current is None:
                    raise DefError(f"net {name}: RECT without a point")
                close = words.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:close])
                x, y = current[0], current[1]
                box = (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))
                rects.append((layer,) + box + (mask, rule))
                mask = None
                position = close + 1
            elif word == "VIRTUAL":
                point, position = read_point(words, position + 1, current or (0, 0, None))
                current = point
                mask = None
            else:
                if current is None:
                    raise DefError(f"net {name}: via {word} without a point")
                bottom, top = via_ends(word, tech.vias, tech.order)
                if layer not in (bottom, top):
                    raise DefError(f"net {name}: via {word} does not reach {layer}")
                vias.append((layer, current[0], current[1], word, mask))
                mask = None
                position += 1
                if position < len(words) and words[position] in ORIENTS:
                    if words[position] != "N":
                        raise DefError(f"net {name}: rotated via {word} {words[position]} is not supported")
                    position += 1
                layer = top if layer == bottom else bottom
        position += 1
    return rects, vias


def segment_rect(layer, rule, start, end, tech, name):
    half = tech.width(layer, rule) // 2
    default = tech.extension(layer, rule)
    start_extension = default if start[2] is None else start[2]
    end_extension = default if end[2] is None else end[2]
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2 and x1 != x2:
        low, high = (start_extension, end_extension) if x1 < x2 else (end_extension, start_extension)
        return (layer, min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
    if x1 == x2 and y1 != y2:
        low, high = (start_extension, end_extension) if y1 < y2 else (end_extension, start_extension)
        return (layer, x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
    if x1 == x2 and y1 == y2:
        # A point repeated on its own makes a square of the wider extension.
        reach = max(start_extension, end_extension, half)
        return (layer, x1 - reach, y1 - reach, x1 + reach, y1 + reach)
    raise DefError(f"net {name}: diagonal segment ({x1} {y1}) ({x2} {y2})")


# NETS
def parse_net(words):
    """Name, connection words, kept options, rule and wiring words of one NETS statement."""
    if words[0] != "-" or words[-1] != ";":
        raise DefError(f"bad net statement {' '.join(words[:4])}")
    name = words[1]
    position = 2
    connections = []
    while position < len(words) - 1 and words[position] != "+":
        if words[position] == "MUSTJOIN":
            connections.append("MUSTJOIN")
            position += 1
        close = words.index(")", position)
        connections += words[position:close + 1]
        position = close + 1
    options = []
    rule = None
    wiring = []
    while position < len(words) - 1:
        if words[position] != "+":
            raise DefError(f"net {name}: unexpected '{words[position]}'")
        key = words[position + 1]
        stop = position + 2
        while stop < len(words) - 1 and words[stop] != "+":
            stop += 1
        values = words[position + 2:stop]
        if key in WIRE_KEYS:
            wiring.append(values)
        elif key == "NONDEFAULTRULE":
            rule = values[0]
        elif key in SPECIAL_KEYS:
            options.append(["+", key] + values)
        elif key not in DROPPED_KEYS:
            raise DefError(f"net {name}: '+ {key}' is not supported")
        position = stop
    return name, connections, options, rule, wiring


def special_lines(name, connections, options, rects, vias):
    lines = [f"    - {name} {' '.join(connections)}".rstrip()]
    for index, (layer, x, y, via, mask) in enumerate(vias):
        lead = "+ ROUTED" if index == 0 else "NEW"
        colour = f"MASK {mask} " if mask else ""
        lines.append(f"      {lead} {layer} 0 ( {x} {y} ) {colour}{via}")
    for layer, x1, y1, x2, y2, mask, _ in rects:
        colour = f"+ MASK {mask} " if mask else ""
        lines.append(f"      + RECT {layer} {colour}( {x1} {y1} ) ( {x2} {y2} )")
    for option in options:
        lines.append("      " + " ".join(option))
    lines[-1] += " ;"
    return lines


def spacing_blockages(rects, tech):
    """Layer blockages that keep other wires at the rule's spacing from a held net's wires."""
    result = []
    for layer, x1, y1, x2, y2, _, rule in rects:
        if rule is None or layer not in tech.rules[rule]:
            continue
        spacing = tech.rules[rule][layer]["spacing"]
        if spacing is None or spacing <= tech.layers[layer]["spacing"]:
            continue
        result.append(f"    - LAYER {layer} + SPACING {spacing} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    return result


def main():
    parser = argparse.ArgumentParser(description="Move every net but the changed ones into SPECIALNETS as fixed metal.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF (repeat for more)")
    parser.add_argument("--changed", required=True, help="file of changed net names, one a line")
    parser.add_argument("patched", help="patched DEF")
    parser.add_argument("held", help="held DEF to write")
    args = parser.parse_args()

    with open(args.patched) as handle:
        lines = handle.read().split("\n")
    with open(args.changed) as handle:
        changed = {word for line in handle for word in line.split()[:1] if not word.startswith("#")}

    units = None
    for line in lines[:50]:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    layers, order, vias = read_lef(args.lef, units)
    def_vias(lines, vias)
    tech = Tech(layers, order, vias, def_rules(lines))

    special_span = section(lines, "SPECIALNETS")
    nets_span = section(lines, "NETS")
    if nets_span is None:
        raise DefError("no NETS section")

    # CONVERSION
    held_lines = []
    kept_lines = []
    blockages = []
    found = set()
    counts = {"nets": 0, "rects": 0, "vias": 0}
    for first, last in statements(lines, nets_span[0] + 1, nets_span[1]):
        words = TOKEN.findall(" ".join(lines[first:last + 1]))
        name, connections, options, rule, wiring = parse_net(words)
        if rule is not None and rule not in tech.rules:
            raise DefError(f"net {name}: unknown NONDEFAULTRULE {rule}")
        if name in changed:
            if wiring:
                raise DefError(f"changed net {name} has wiring in {args.patched}")
            found.add(name)
            kept_lines += lines[first:last + 1]
            continue
        rects = []
        net_vias = []
        for block in wiring:
            more_rects, more_vias = regular_shapes(block, rule, tech, name)
            rects += more_rects
            net_vias += more_vias
        held_lines += special_lines(name, connections, options, rects, net_vias)
        blockages += spacing_blockages(rects, tech)
        counts["nets"] += 1
        counts["rects"] += len(rects)
        counts["vias"] += len(net_vias)

    missing = sorted(changed - found)
    if missing:
        raise DefError(f"{len(missing)} changed nets are not in NETS: {' '.join(missing[:10])}")

    # OUTPUT
    blockage_span = section(lines, "BLOCKAGES")
    if blockages:
        if blockage_span is None:
            at = special_span[0] if special_span else nets_span[0]
            lines[at:at] = [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"]
        else:
            count = int(lines[blockage_span[0]].split()[1])
            lines[blockage_span[1]:blockage_span[1]] = blockages
            lines[blockage_span[0]] = f"BLOCKAGES {count + len(blockages)} ;"
        special_span = section(lines, "SPECIALNETS")
        nets_span = section(lines, "NETS")
    if special_span is None:
        special_count = 0
        head = lines[:nets_span[0]]
        special_body = []
        tail_between = []
    else:
        special_count = int(lines[special_span[0]].split()[1])
        head = lines[:special_span[0]]
        special_body = lines[special_span[0] + 1:special_span[1]]
        tail_between = lines[special_span[1] + 1:nets_span[0]]
    with open(args.held, "w") as handle:
        out = head + [f"SPECIALNETS {special_count + counts['nets']} ;"] + special_body + held_lines
        out += ["END SPECIALNETS"] + tail_between
        out += [f"NETS {len(changed)} ;"] + kept_lines + ["END NETS"] + lines[nets_span[1] + 1:]
        handle.write("\n".join(out))

    print(f"held {counts['nets']} nets as special: {counts['rects']} rects, {counts['vias']} vias")
    print(f"added {len(blockages)} layer blockages for non-default spacing")
    print(f"left {len(changed)} changed nets in NETS")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(f"metal_hold: {error}")
