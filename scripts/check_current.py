#!/usr/bin/env python3
# ==============================================================================
# check_current.py : supply grid current density against the kit's limits
# ==============================================================================

import argparse
import csv
import math
import os
import re
import sys

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10000
SHOWN = 10

failures = []


def fail(message):
    failures.append(message)
    print(f"check_current: FAIL {message}")


def stop(message):
    print(f"check_current: FAIL {message}")
    sys.exit(1)


def opened(path, what):
    if not os.path.isfile(path):
        stop(f"missing {what} {path}")
    return open(path)


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

class Layer:
    def __init__(self, name, kind, index):
        self.name = name
        self.kind = kind
        self.index = index
        self.pitch = None
        self.limit = None


def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    block = None
    name = None
    layer = None
    via = None
    via_layer = None
    for line in opened(path, "technology LEF"):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) >= 2:
                block, name = words[0], words[1]
                if block == "LAYER":
                    layer = Layer(name, None, 0)
                elif block == "VIA":
                    via = {"name": name, "rects": []}
            elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block, name = words[0], words[0]
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == name:
            if block == "LAYER" and layer.kind in ("ROUTING", "CUT"):
                layers[name] = layer
                order.append(name)
            elif block == "VIA":
                vias[name] = via
            block = None
            continue
        if block == "LAYER":
            if words[0] == "TYPE":
                layer.kind = words[1]
            elif words[0] == "PITCH":
                layer.pitch = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE" or not re.match(r"^[0-9.]+$", words[2]):
                    stop(f"{path}: DCCURRENTDENSITY of {name} is not one AVERAGE value: {line.strip()}")
                layer.limit = float(words[2])
        elif block == "VIA":
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                box = [round(float(value) * 1000) for value in words[1:5]]
                via["rects"].append((via_layer, box))
    if not order:
        stop(f"{path} defines no routing or cut layers")
    for index, layer_name in enumerate(order):
        layers[layer_name].index = index
    return layers, order, vias


# ------------------------------------------------------------------------------
# Macro LEFs
# ------------------------------------------------------------------------------

def read_macro_lef(path, macros):
    macro = None
    pin = None
    layer = None
    in_port = False
    for line in opened(path, "macro LEF"):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and len(words) == 1:
            in_port = False
        elif words[0] == "END" and len(words) >= 2 and words[1] == macro["name"]:
            macros[macro["name"]] = macro
            macro = None
        elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
            pin = None
        elif in_port and pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif in_port and pin is not None and words[0] == "RECT":
            box = [round(float(value) * 1000) for value in words[1:5]]
            macro["pins"][pin].append((layer, box))
        elif in_port and pin is not None and words[0] == "POLYGON":
            stop(f"{path}: pin {pin} of {macro['name']} has a polygon, which this check does not read")


def place_box(box, orient, width, height, x, y):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for px, py in corners:
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            stop(f"unknown orientation {orient}")
        moved.append((point[0] + x, point[1] + y))
    (ax, ay), (bx, by) = moved
    return [min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def generated_via(name, words):
    """Boxes and cut count of a DEF via given by its via rule parameters."""
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "LAYERS":
                values[key] = words[index + 2:index + 5]
                index += 5
                continue
            if key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                values[key] = [int(value) for value in words[index + 2:index + 4]]
                index += 4
                continue
            if key in ("ENCLOSURE", "OFFSET"):
                values[key] = [int(value) for value in words[index + 2:index + 6]]
                index += 6
                continue
            if key == "VIARULE":
                index += 3
                continue
            if key == "PATTERN":
                stop(f"DEF via {name} has a cut pattern, which this check does not read")
        index += 1
    for key in ("LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE"):
        if key not in values:
            stop(f"DEF via {name} has no {key}")
    rows, columns = values.get("ROWCOL", [1, 1])
    cut_x, cut_y = values["CUTSIZE"]
    space_x, space_y = values["CUTSPACING"]
    origin_x, origin_y = values.get("ORIGIN", [0, 0])
    bottom_dx, bottom_dy, top_dx, top_dy = values.get("OFFSET", [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
    bottom, cut, top = values["LAYERS"]
    return {
        "cut": cut,
        "cuts": rows * columns,
        "rects": [
            (bottom, [origin_x + bottom_dx - half_x - bottom_x, origin_y + bottom_dy - half_y - bottom_y,
                      origin_x + bottom_dx + half_x + bottom_x, origin_y + bottom_dy + half_y + bottom_y]),
            (top, [origin_x + top_dx - half_x - top_x, origin_y + top_dy - half_y - top_y,
                   origin_x + top_dx + half_x + top_x, origin_y + top_dy + half_y + top_y]),
        ],
    }


def fixed_via(name, rects, layers):
    cuts = [layer for layer, _ in rects if layer in layers and layers[layer].kind == "CUT"]
    if not cuts or len(set(cuts)) != 1:
        stop(f"via {name} has no single cut layer")
    metal = [(layer, box) for layer, box in rects if layer in layers and layers[layer].kind == "ROUTING"]
    if not metal:
        stop(f"via {name} has no metal shapes")
    return {"cut": cuts[0], "cuts": len(cuts), "rects": metal}


def coordinates(text, last):
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        px = last[0] if x == "*" else int(x)
        py = last[1] if y == "*" else int(y)
        last = (px, py)
        points.append(last)
    return points


def read_def(path, nets, layers, tech_vias, macros):
    scale = None
    vias = {}
    components = {}
    statements = {name: [] for name in nets}
    section = None
    statement = ""
    for line in opened(path, "DEF"):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
                section = line.split()[0]
                statement = ""
            continue
        if line.startswith("END " + section):
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        if section == "VIAS":
            if "+ RECT" in " ".join(words) or "+ POLYGON" in " ".join(words):
                rects = []
                for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words)):
                    rects.append((layer, [int(x0), int(y0), int(x1), int(y1)]))
                if "+ POLYGON" in " ".join(words):
                    stop(f"DEF via {words[1]} has a polygon, which this check does not read")
                vias[words[1]] = fixed_via(words[1], rects, layers)
            else:
                vias[words[1]] = generated_via(words[1], words[2:])
        elif section == "COMPONENTS":
            if words[2] in macros:
                match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(words))
                if match:
                    components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
        elif section == "SPECIALNETS" and words[1] in nets:
            statements[words[1]].append(" ".join(words[2:]))
    if scale is None:
        stop(f"{path} has no UNITS DISTANCE MICRONS")
    for name, via in tech_vias.items():
        if name not in vias:
            vias[name] = fixed_via(name, via["rects"], layers)

    shapes = {}
    for net in nets:
        if not statements[net]:
            stop(f"{path} has no special net {net}")
        shapes[net] = {"metal": {}, "cuts": {}}
        for text in statements[net]:
            special_net(net, text, vias, layers, components, macros, shapes[net])
    return scale, shapes


def special_net(net, text, vias, layers, components, macros, shapes):
    """Metal boxes per layer and via instances per cut layer of one net."""
    metal = shapes["metal"]
    cuts = shapes["cuts"]
    head, _, routing = text.partition("+ ROUTED")
    if not routing:
        for status in ("+ FIXED", "+ COVER"):
            head, _, routing = text.partition(status)
            if routing:
                break
    if not routing:
        stop(f"special net {net} has no routed wires")

    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        if instance == "PIN":
            continue
        placed = components.items() if instance == "*" else [(instance, components.get(instance))]
        for name, component in placed:
            if component is None:
                continue
            master, x, y, orient = component
            macro = macros[master]
            for layer, box in macro["pins"].get(pin, []):
                if layer in layers and layers[layer].kind == "ROUTING":
                    metal.setdefault(layer, []).append(place_box(box, orient, *macro["size"], x, y))

    routing = re.split(r"\s\+\s*(?:SHIELD|USE|SOURCE|WEIGHT|STYLE|PROPERTY|ORIGINAL|PATTERN|FIXEDBUMP|VOLTAGE)\b", routing)[0]
    rect = r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for layer, x0, y0, x1, y1 in re.findall(rect, routing):
        if layer not in layers:
            stop(f"special net {net} has a rectangle on {layer}, which the technology LEF does not define")
        metal.setdefault(layer, []).append([min(int(x0), int(x1)), min(int(y0), int(y1)),
                                            max(int(x0), int(x1)), max(int(y0), int(y1))])
    routing = re.sub(rect, " ", routing)
    if re.search(r"\+\s*RECT", routing):
        stop(f"special net {net} has a rectangle that this check cannot read")
    for wire in re.split(r"\sNEW\s|\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|;", routing):
        wire = wire.strip()
        if not wire:
            continue
        words = wire.split()
        layer = words[0]
        if layer not in layers:
            stop(f"special net {net} has a wire on {layer}, which the technology LEF does not define")
        if re.search(r"\bDO\b|\+\s*POLYGON|\+\s*VIA\b", wire):
            stop(f"special net {net} has a wire that this check does not read: {wire[:80]}")
        width = int(words[1]) if len(words) > 1 and re.match(r"^\d+$", words[1]) else 0
        points = coordinates(wire, (0, 0))
        via_name = words[-1] if words[-1] in vias else None
        if via_name is None and re.search(r"\)\s*\S+$", wire) and not wire.endswith(")"):
            stop(f"special net {net} places via {words[-1]}, which neither the DEF nor the technology LEF defines")
        if width and len(points) >= 2:
            half = width / 2
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ax != bx and ay != by:
                    stop(f"special net {net} has a diagonal wire on {layer}")
                if ay == by:
                    box = [min(ax, bx), ay - half, max(ax, bx), ay + half]
                else:
                    box = [ax - half, min(ay, by), ax + half, max(ay, by)]
                metal.setdefault(layer, []).append(box)
        if via_name is not None:
            x, y = points[-1]
            via = vias[via_name]
            for rect_layer, box in via["rects"]:
                metal.setdefault(rect_layer, []).append([box[0] + x, box[1] + y, box[2] + x, box[3] + y])
            extent = max(max(box[2] for _, box in via["rects"]) - min(box[0] for _, box in via["rects"]),
                         max(box[3] for _, box in via["rects"]) - min(box[1] for _, box in via["rects"]))
            cuts.setdefault(via["cut"], []).append((x, y, via["cuts"], extent))


# ------------------------------------------------------------------------------
# Lookup
# ------------------------------------------------------------------------------

class Index:
    def __init__(self, items, box_of):
        self.items = items
        self.bins = {}
        for number, item in enumerate(items):
            x0, y0, x1, y1 = box_of(item)
            for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
                for by in range(int(y0 // BIN), int(y1 // BIN) + 1):
                    self.bins.setdefault((bx, by), []).append(number)

    def near(self, x0, y0, x1, y1):
        found = set()
        for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for by in range(int(y0 // BIN), int(y1 // BIN) + 1):
                found.update(self.bins.get((bx, by), ()))
        return [self.items[number] for number in found]


def wire_width(index, ax, ay, bx, by):
    """Width of the narrowest cross-section on the segment, taking at every
    point the widest single box across it; None where no box covers it."""
    along_x = abs(bx - ax) > abs(by - ay)
    x0, x1 = min(ax, bx), max(ax, bx)
    y0, y1 = min(ay, by), max(ay, by)
    boxes = [box for box in index.near(x0, y0, x1, y1)
             if box[0] <= x1 and box[2] >= x0 and box[1] <= y1 and box[3] >= y0]
    if along_x:
        boxes = [box for box in boxes if box[1] <= ay <= box[3]]
        stops = sorted({x0, x1} | {edge for box in boxes for edge in (box[0], box[2]) if x0 < edge < x1})
    else:
        boxes = [box for box in boxes if box[0] <= ax <= box[2]]
        stops = sorted({y0, y1} | {edge for box in boxes for edge in (box[1], box[3]) if y0 < edge < y1})
    samples = set(stops) | {(low + high) / 2 for low, high in zip(stops, stops[1:])}
    narrowest = None
    for where in samples:
        widest = 0
        for box in boxes:
            if along_x and box[0] <= where <= box[2]:
                widest = max(widest, box[3] - box[1])
            elif not along_x and box[1] <= where <= box[3]:
                widest = max(widest, box[2] - box[0])
        if widest == 0:
            return None
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return narrowest


def via_at(index, reach_low, reach_high, ax, ay, bx, by):
    """The via array nearest to both nodes of a via segment. The analysis
    merges nodes that lie closer than its node pitch, so a node can stand up
    to that pitch away from its via."""
    best = None
    for x, y, cuts, extent in index.near(min(ax, bx) - reach_low, min(ay, by) - reach_low,
                                       max(ax, bx) + reach_low, max(ay, by) + reach_low):
        low = max(abs(x - ax), abs(y - ay))
        high = max(abs(x - bx), abs(y - by))
        if low > reach_low or high > reach_high:
            continue
        if best is None or low + high < best[0]:
            best = (low + high, x, y, cuts, extent)
    return best


# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

def node_pitch(layer):
    # analyze_power_grid merges nodes within 10 um or ten track pitches
    return min(10.0, 10 * (layer.pitch or 1.0)) * 1000


def open_currents(path):
    reader = csv.reader(opened(path, "current file"))
    header = next(reader, None)
    if header is None:
        stop(f"{path} is empty")
    header = [name.strip() for name in header]
    for column in COLUMNS:
        if column not in header:
            stop(f"{path} has no column '{column}'")
    return reader, [header.index(column) for column in COLUMNS]


def check_net(net, path, shapes, scale, layers, order):
    reader, columns = open_currents(path)

    metal_index = {layer: Index(boxes, lambda box: box) for layer, boxes in shapes["metal"].items()}
    cut_index = {cut: Index(items, lambda item: (item[0], item[1], item[0], item[1]))
                 for cut, items in shapes["cuts"].items()}
    worst = {}
    over = {}
    unknown = []
    matched = {}
    rows = 0
    for number, row in enumerate(reader, start=2):
        if not row or all(not value.strip() for value in row):
            continue
        try:
            layer_a, xa, ya, layer_b, xb, yb, amps = (row[column] for column in columns)
            ax, ay, bx, by = (round(float(value) * scale) for value in (xa, ya, xb, yb))
            current = abs(float(amps)) * 1000
        except (ValueError, IndexError):
            stop(f"{path} line {number} cannot be read: {','.join(row)}")
        if not math.isfinite(current):
            stop(f"{path} line {number} has current {amps}")
        rows += 1
        for name in (layer_a, layer_b):
            if name not in layers:
                stop(f"{path} line {number}: layer {name} is not in the technology LEF")
        place = f"({xa}, {ya}) to ({xb}, {yb})"
        if layer_a == layer_b:
            layer = layers[layer_a]
            if layer.limit is None:
                stop(f"the technology LEF gives {layer_a} no DCCURRENTDENSITY AVERAGE ({path} line {number})")
            index = metal_index.get(layer_a)
            width = wire_width(index, ax, ay, bx, by) if index else None
            if width is None:
                unknown.append(f"{net} {layer_a} segment {place} lies on no {layer_a} wire of the net")
                continue
            size = width / scale
            key = layer_a
        else:
            low, high = sorted((layers[layer_a], layers[layer_b]), key=lambda one: one.index)
            if high.index != low.index + 2 or layers[order[low.index + 1]].kind != "CUT":
                stop(f"{path} line {number}: {layer_a} and {layer_b} are not joined by one cut layer")
            key = order[low.index + 1]
            layer = layers[key]
            if layer.limit is None:
                stop(f"the technology LEF gives {key} no DCCURRENTDENSITY AVERAGE ({path} line {number})")
            if (low.name, high.name) == (layer_a, layer_b):
                node_low, node_high = (ax, ay), (bx, by)
            else:
                node_low, node_high = (bx, by), (ax, ay)
            index = cut_index.get(key)
            found = via_at(index, node_pitch(low), node_pitch(high), *node_low, *node_high) if index else None
            if found is None:
                unknown.append(f"{net} {key} segment {place} has no {key} via of the net near it")
                continue
            # The analysis gives each cut of an array wider than its node
            # pitch a segment of its own.
            size = found[3] if found[4] < min(node_pitch(low), node_pitch(high)) else 1
            matched.setdefault(key, set()).add((found[1], found[2]))
        density = current / size
        ratio = density / layer.limit
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, place, current, size, density, layer.limit)
        if ratio > 1.0:
            over.setdefault(key, []).append((ratio, place, current, size))
    if rows == 0:
        stop(f"{path} has no segments")
    for message in unknown[:SHOWN]:
        fail(message)
    if len(unknown) > SHOWN:
        fail(f"{net}: {len(unknown) - SHOWN} more segments whose width or cuts were not found")

    # A via array that no segment names was merged with a neighbour in the
    # analysis, whose current is then judged on one array's cuts.
    for key, placed in sorted(shapes["cuts"].items()):
        missed = len({(x, y) for x, y, _, _ in placed} - matched.get(key, set()))
        if missed:
            print(f"check_current: note: {net} {key} {missed} of {len(placed)} via arrays are named by no segment")
    return rows, worst, over


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def measure(layer, size):
    if layer.kind == "ROUTING":
        return f"{size:.2f} um"
    return f"{size} cut{'s' if size > 1 else ''}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs")
    parser.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
    args = parser.parse_args()

    paths = {net: os.path.join(args.ir, f"{net}.current.csv") for net in args.nets}
    for path in paths.values():
        open_currents(path)

    layers, order, tech_vias = read_tech_lef(args.tech_lef)
    macros = {}
    for path in args.lef:
        read_macro_lef(path, macros)
    scale, shapes = read_def(args.def_file, args.nets, layers, tech_vias, macros)

    print(f"check_current: {args.ir} on {args.def_file}")
    print(f"{'net':<5} {'layer':<6} {'worst segment (um)':<44} {'mA':>8} {'width/cuts':>10} "
          f"{'density':>8} {'limit':>6} {'ratio':>6} {'over':>5}")
    for net in args.nets:
        rows, worst, over = check_net(net, paths[net], shapes[net], scale, layers, order)
        for key in sorted(worst, key=lambda name: layers[name].index):
            ratio, place, current, size, density, limit = worst[key]
            size_text = measure(layers[key], size)
            print(f"{net:<5} {key:<6} {place:<44} {current:8.3f} {size_text:>10} "
                  f"{density:8.3f} {limit:6.2f} {ratio:6.3f} {len(over.get(key, [])):5d}")
        for key in sorted(over, key=lambda name: layers[name].index):
            unit = "mA/um" if layers[key].kind == "ROUTING" else "mA per cut"
            count = len(over[key])
            fail(f"{net} {key}: {count} segment{'s' if count > 1 else ''} over the limit of {layers[key].limit} {unit}")
            for ratio, place, current, size in sorted(over[key], reverse=True)[:SHOWN]:
                print(f"    {place}  {current:.3f} mA on {measure(layers[key], size)}, ratio {ratio:.3f}")
        print(f"check_current: {net} {rows} segments read")

    if failures:
        print(f"check_current: FAIL {len(failures)} problems")
        sys.exit(1)
    print("check_current: PASS")


if __name__ == "__main__":
    main()
