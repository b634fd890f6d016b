#!/usr/bin/env python3
"""Antenna ratios across the tile boundary.

The strip's antenna check sees each tile through its abstract: a gate and a diffusion area on each pin and none
of the tile's own wire. This check joins the two levels on every strip net that reaches a tile pin. For each metal
layer L and each part of the net that wire on L and the layers below it join (the metal that exists when L is
etched), it adds the side area of L's wire in the strip and, through every tile pin in that part, in the tile,
and divides it by the gate area that the part joins at either level. A cell output, a diode or a tile pin whose
tile-side part holds one counts as diffusion only where the part joins it, so a driver that joins the net
through a higher layer protects nothing on L. The limit is the layer's side-area ratio rule of the technology LEF,
read at the part's diffusion area.

Read and not read: the strip's and the tile's routed DEF, the technology LEF, the cell LEF, and the LEF of every
other macro on these nets (their own wire is not known and counts as none; their gate and diffusion areas are
the LEF's). Side area is taken as each wire segment's perimeter times the layer's thickness; via enclosures and
the cut layers' area ratios are not counted. Nets that reach no tile pin are left to the strip's own check.

Usage: check_tile_antenna.py --tech TLEF --lef LEF [--lef LEF ...] --strip STRIP_DEF --tile TILE_DEF
       [--tile-master csm_tile] [--report FILE]
Exit status 0 when every ratio is within its limit, 1 otherwise, 2 when an input cannot be read.
"""

import argparse
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------------------------------------------
# LEF


def lef_statements(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                yield line


def read_tech(path):
    """Routing layers in order, each with thickness, default width and side-area PWL; via layer pairs."""
    layers = []
    info = {}
    vias = {}
    current = None
    current_via = None
    for line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        if words[0] == "LAYER" and current_via is None and len(words) >= 2 and words[-1] != ";":
            current = {"name": words[1], "type": None, "thickness": None, "width": None, "pwl": None}
            continue
        if current is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                if current["type"] == "ROUTING":
                    layers.append(current["name"])
                    info[current["name"]] = current
                current = None
            elif words[0] == "TYPE":
                current["type"] = words[1]
            elif words[0] == "THICKNESS":
                current["thickness"] = float(words[1])
            elif words[0] == "WIDTH" and current["width"] is None:
                current["width"] = float(words[1])
            elif words[0] == "ANTENNADIFFSIDEAREARATIO" and words[1] == "PWL":
                numbers = [float(n) for n in re.findall(r"[-0-9.]+", line)]
                current["pwl"] = list(zip(numbers[0::2], numbers[1::2]))
            continue
        if words[0] == "VIA" and len(words) >= 2:
            current_via = words[1]
            vias[current_via] = set()
            continue
        if current_via is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == current_via:
                current_via = None
            elif words[0] == "LAYER":
                vias[current_via].add(words[1])
    if not layers:
        raise InputError(f"{path}: no routing layers")
    for name in layers:
        if info[name]["thickness"] is None or info[name]["pwl"] is None or info[name]["width"] is None:
            raise InputError(f"{path}: layer {name} lacks THICKNESS, WIDTH or ANTENNADIFFSIDEAREARATIO")
    return layers, info, vias


def read_macros(path, macros):
    """Size, origin and each pin's port rectangles, gate area and diffusion area."""
    macro = None
    pin = None
    layer = None
    for line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        if words[0] == "MACRO":
            macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
            name = words[1]
            continue
        if macro is None:
            continue
        if words[0] == "END" and len(words) > 1 and pin is None and words[1] == name:
            macro = None
            continue
        if pin is None:
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"gate": 0.0, "diff": 0.0, "rects": [], "name": words[1]}
                macro["pins"][words[1]] = pin
                layer = None
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "ANTENNAGATEAREA":
            pin["gate"] = max(pin["gate"], float(words[1]))
        elif words[0] == "ANTENNADIFFAREA":
            pin["diff"] = max(pin["diff"], float(words[1]))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            numbers = [float(n) for n in words[1:] if re.fullmatch(r"-?[0-9.]+", n)]
            xs, ys = numbers[0::2], numbers[1::2]
            pin["rects"].append((layer, min(xs), min(ys), max(xs), max(ys)))


# ----------------------------------------------------------------------------------------------------------------
# DEF


def def_statements(path):
    """Yield (section, tokens) for each statement inside the sections this check reads."""
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not tokens:
                section = None
                continue
            for word in words:
                if word == ";":
                    if tokens:
                        yield section, tokens
                    tokens = []
                elif word.endswith(";") and not word.startswith("("):
                    tokens.append(word[:-1])
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def transform(rect, location, orient, size, origin):
    """Place a macro-relative rectangle (microns) at a DEF location (database units scaled later)."""
    x1, y1, x2, y2 = rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]
    w, h = size
    points = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            p = (x, y)
        elif orient == "S":
            p = (w - x, h - y)
        elif orient == "FN":
            p = (w - x, y)
        elif orient == "FS":
            p = (x, h - y)
        elif orient == "W":
            p = (h - y, x)
        elif orient == "E":
            p = (y, w - x)
        elif orient == "FW":
            p = (y, x)
        elif orient == "FE":
            p = (h - y, w - x)
        else:
            raise InputError(f"unknown orientation {orient}")
        points.append(p)
    (a, b), (c, d) = points
    return (location[0] + min(a, c), location[1] + min(b, d), location[0] + max(a, c), location[1] + max(b, d))


def point(tokens, i, last):
    """Read '( x y [ext] )' at tokens[i]; returns the point and the index after it."""
    if tokens[i] != "(":
        raise InputError(f"expected '(' at {' '.join(tokens[i:i + 4])}")
    j = tokens.index(")", i)
    values = tokens[i + 1:j]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), j + 1


def parse_routes(tokens, start, layer_index, via_layers):
    """Segments, patches and vias of a net's regular wiring, in database units."""
    segments = []  # (layer, (x1, y1), (x2, y2))
    patches = []  # (layer, x1, y1, x2, y2)
    vias = []  # (bottom, top, (x, y))
    i = start
    layer = None
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            if i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i += 2
                layer = tokens[i]
                last = None
                i += 1
                continue
            # Another net attribute ends the wiring
            i += 1
            while i < len(tokens) and tokens[i] != "+":
                i += 1
            continue
        if token == "NEW":
            layer = tokens[i + 1]
            last = None
            i += 2
            continue
        if layer is None:
            i += 1
            continue
        if token in ("TAPER",):
            i += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
            continue
        if token == "(":
            p, i = point(tokens, i, last if last else (0, 0))
            if last is not None and p != last:
                segments.append((layer, last, p))
            last = p
            continue
        if token == "RECT":
            j = tokens.index(")", i + 1)
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 1:j + 1] if v not in ("(", ")"))
            base = last if last else (0, 0)
            patches.append((layer, base[0] + dx1, base[1] + dy1, base[0] + dx2, base[1] + dy2))
            i = j + 1
            continue
        if token == "VIRTUAL":
            p, i = point(tokens, i + 1, last if last else (0, 0))
            last = p
            continue
        if token in ORIENTS:
            i += 1
            continue
        # A via at the last point
        if token not in via_layers:
            raise InputError(f"unknown via or keyword {token}")
        bottom, top = via_layers[token]
        if last is None:
            raise InputError(f"via {token} without a point")
        vias.append((bottom, top, last))
        if layer_index.get(layer) == bottom:
            layer = layer_of(layer_index, top)
        elif layer_index.get(layer) == top:
            layer = layer_of(layer_index, bottom)
        i += 1
    return segments, patches, vias


def layer_of(layer_index, index):
    for name, value in layer_index.items():
        if value == index:
            return name
    raise InputError(f"no layer {index}")


def read_def(path, layers, tech_vias, nets_wanted):
    """Components, pins and the wiring of the nets that nets_wanted(connections) accepts."""
    layer_index = {name: i for i, name in enumerate(layers)}
    via_layers = {}
    for name, names in tech_vias.items():
        found = sorted(layer_index[n] for n in names if n in layer_index)
        if len(found) == 2:
            via_layers[name] = tuple(found)
    units = None
    components = {}
    pins = {}
    nets = {}
    for section, tokens in def_statements(path):
        if section == "UNITS":
            units = int(tokens[3])
        elif section == "VIAS":
            name = tokens[1]
            found = set()
            for k, token in enumerate(tokens):
                if token == "LAYERS":
                    found.update(tokens[k + 1:k + 4])
                elif token in ("RECT", "POLYGON"):
                    found.add(tokens[k + 1])
            found = sorted(layer_index[n] for n in found if n in layer_index)
            if len(found) != 2:
                raise InputError(f"{path}: via {name} does not join two routing layers")
            via_layers[name] = tuple(found)
        elif section == "COMPONENTS":
            name, master = tokens[1].replace("\\", ""), tokens[2]
            for k, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    components[name] = (master, (int(tokens[k + 2]), int(tokens[k + 3])), tokens[k + 5])
                    break
        elif section == "PINS":
            name = tokens[1].replace("\\", "")
            pin = {"net": None, "direction": None, "rects": []}
            layer = rect = location = None
            orient = "N"
            for k, token in enumerate(tokens):
                if token == "NET":
                    pin["net"] = tokens[k + 1]
                elif token == "DIRECTION":
                    pin["direction"] = tokens[k + 1]
                elif token == "LAYER":
                    layer = tokens[k + 1]
                    rect = (int(tokens[k + 3]), int(tokens[k + 4]), int(tokens[k + 7]), int(tokens[k + 8]))
                elif token in ("PLACED", "FIXED", "COVER"):
                    location = (int(tokens[k + 2]), int(tokens[k + 3]))
                    orient = tokens[k + 5]
            if layer is None or location is None:
                raise InputError(f"{path}: pin {name} has no placed shape")
            box = transform((rect[0], rect[1], rect[2], rect[3]), location, orient, (0, 0), (0, 0))
            pin["rects"].append((layer, box))
            pins[name] = pin
        elif section == "NETS":
            name = tokens[1].replace("\\", "")
            connections = []
            k = 2
            while k < len(tokens) and tokens[k] == "(":
                connections.append((tokens[k + 1].replace("\\", ""), tokens[k + 2].replace("\\", "")))
                k += 4
            if not nets_wanted(name, connections, components):
                continue
            segments, patches, vias = parse_routes(tokens, k, layer_index, via_layers)
            nets[name] = {"connections": connections, "segments": segments, "patches": patches, "vias": vias}
    if units is None:
        raise InputError(f"{path}: no UNITS")
    return units, components, pins, nets


# ----------------------------------------------------------------------------------------------------------------
# Connectivity


class Parts:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, a):
        while self.parent[a] != a:
            self.parent[a] = self.parent[self.parent[a]]
            a = self.parent[a]
        return a

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def net_shapes(net, layers, info, units, terminals):
    """Shapes of a net: (layer index, box, side area in um2 or 0, terminal key or None, via id or None).

    terminals: list of (key, [(layer name, box in database units)])."""
    layer_index = {name: i for i, name in enumerate(layers)}
    shapes = []
    for layer, a, b in net["segments"]:
        index = layer_index[layer]
        half = int(round(info[layer]["width"] * units / 2))
        box = (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
        perimeter = 2.0 * ((box[2] - box[0]) + (box[3] - box[1])) / units
        shapes.append((index, box, perimeter * info[layer]["thickness"], None, None))
    for layer, x1, y1, x2, y2 in net["patches"]:
        index = layer_index[layer]
        perimeter = 2.0 * ((x2 - x1) + (y2 - y1)) / units
        shapes.append((index, (x1, y1, x2, y2), perimeter * info[layer]["thickness"], None, None))
    for number, (bottom, top, p) in enumerate(net["vias"]):
        box = (p[0], p[1], p[0], p[1])
        shapes.append((bottom, box, 0.0, None, number))
        shapes.append((top, box, 0.0, None, number))
    for key, rects in terminals:
        for layer, box in rects:
            if layer in layer_index:
                shapes.append((layer_index[layer], box, 0.0, key, None))
    return shapes


def parts_at(shapes, level, vias_top):
    """Join the shapes on layers up to level; a via counts only when its upper layer is at or below level."""
    chosen = [k for k, s in enumerate(shapes)
              if s[0] <= level and (s[4] is None or vias_top[s[4]] <= level)]
    parts = Parts(len(shapes))
    by_layer = defaultdict(list)
    for k in chosen:
        by_layer[shapes[k][0]].append(k)
    for members in by_layer.values():
        members.sort(key=lambda k: shapes[k][1][0])
        active = []
        for k in members:
            box = shapes[k][1]
            active = [m for m in active if shapes[m][1][2] >= box[0]]
            for m in active:
                if overlaps(shapes[m][1], box):
                    parts.join(m, k)
            active.append(k)
    via_first = {}
    for k in chosen:
        number = shapes[k][4]
        if number is not None:
            if number in via_first:
                parts.join(via_first[number], k)
            else:
                via_first[number] = k
    return chosen, parts


def pwl(points, diff):
    if diff <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diff <= x1:
            return y0 + (y1 - y0) * (diff - x0) / (x1 - x0)
    return points[-1][1]


# ----------------------------------------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--strip", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tile-master", default="csm_tile")
    parser.add_argument("--report")
    parser.add_argument("--show", action="append", default=[], help="net whose figures are printed")
    args = parser.parse_args()

    layers, info, tech_vias = read_tech(args.tech)
    macros = {}
    for path in args.lef:
        read_macros(path, macros)

    # The tile: each pin's part on every layer at or above the pin's own
    tile_units, tile_components, tile_pins, tile_nets = read_def(
        args.tile, layers, tech_vias, lambda name, connections, components: any(inst == "PIN" for inst, _ in connections))
    layer_index = {name: i for i, name in enumerate(layers)}
    tile_side = {}  # pin -> level -> (side on level, gate, diff)
    for pin_name, pin in tile_pins.items():
        net = tile_nets.get(pin["net"])
        if net is None:
            # A pin without a net inside the tile adds neither wire nor gate
            tile_side[pin_name] = {level: (0.0, 0.0, 0.0) for level in range(len(layers))}
            continue
        terminals = [(("PIN", pin_name), [(layer, box) for layer, box in pin["rects"]])]
        for inst, term in net["connections"]:
            if inst == "PIN":
                continue
            master, location, orient = tile_components[inst]
            lef = macros.get(master)
            if lef is None or term not in lef["pins"]:
                raise InputError(f"{args.tile}: no LEF pin {master}/{term}")
            rects = [(r[0], tuple(int(round(v * tile_units)) for v in transform(
                r[1:], (location[0] / tile_units, location[1] / tile_units), orient, lef["size"], lef["origin"])))
                for r in lef["pins"][term]["rects"]]
            terminals.append(((inst, term), rects))
        shapes = net_shapes(net, layers, info, tile_units, terminals)
        vias_top = {n: top for n, (bottom, top, p) in enumerate(net["vias"])}
        pin_level = min(layer_index[layer] for layer, box in pin["rects"])
        tile_side[pin_name] = {}
        for level in range(pin_level, len(layers)):
            chosen, parts = parts_at(shapes, level, vias_top)
            start = next(k for k in chosen if shapes[k][3] == ("PIN", pin_name))
            root = parts.find(start)
            side = gate = diff = 0.0
            seen = set()
            for k in chosen:
                if parts.find(k) != root:
                    continue
                index, box, area, key, number = shapes[k]
                if index == level:
                    side += area
                if key is not None and key[0] != "PIN" and key not in seen:
                    seen.add(key)
                    master = tile_components[key[0]][0]
                    gate += macros[master]["pins"][key[1]]["gate"]
                    diff += macros[master]["pins"][key[1]]["diff"]
            tile_side[pin_name][level] = (side, gate, diff)

    # The strip's nets that reach a tile pin
    strip_units = None
    tiles = set()

    def wanted(name, connections, components):
        # COMPONENTS comes before NETS in a DEF, so the tile instances are known when the nets are read
        if not tiles:
            tiles.update(inst for inst, (master, location, orient) in components.items() if master == args.tile_master)
        return any(inst in tiles for inst, _ in connections)

    units, components, pins, nets = read_def(args.strip, layers, tech_vias, wanted)
    if not tiles:
        tiles.update(inst for inst, (master, location, orient) in components.items() if master == args.tile_master)
    strip_units = units
    if not tiles:
        raise InputError(f"{args.strip}: no instance of {args.tile_master}")

    results = []
    for net_name, net in sorted(nets.items()):
        terminals = []
        for inst, term in net["connections"]:
            if inst == "PIN":
                pin = pins[term]
                terminals.append((("PIN", term), [(layer, box) for layer, box in pin["rects"]]))
                continue
            master, location, orient = components[inst]
            lef = macros.get(master)
            if lef is None or term not in lef["pins"]:
                raise InputError(f"{args.strip}: no LEF pin {master}/{term}")
            rects = [(r[0], tuple(int(round(v * strip_units)) for v in transform(
                r[1:], (location[0] / strip_units, location[1] / strip_units), orient, lef["size"], lef["origin"])))
                for r in lef["pins"][term]["rects"]]
            terminals.append(((inst, term), rects))
        shapes = net_shapes(net, layers, info, strip_units, terminals)
        vias_top = {n: top for n, (bottom, top, p) in enumerate(net["vias"])}
        for level in range(len(layers)):
            chosen, parts = parts_at(shapes, level, vias_top)
            groups = defaultdict(lambda: {"side": 0.0, "gate": 0.0, "diff": 0.0, "keys": set(), "tile_pins": []})
            for k in chosen:
                index, box, area, key, number = shapes[k]
                group = groups[parts.find(k)]
                if index == level:
                    group["side"] += area
                if key is not None and key not in group["keys"]:
                    group["keys"].add(key)
                    if key[0] == "PIN":
                        continue
                    master = components[key[0]][0]
                    if key[0] in tiles:
                        side, gate, diff = tile_side[key[1]].get(level, (None, None, None))
                        if side is None:
                            raise InputError(f"tile pin {key[1]} joined below its own layer")
                        group["side"] += side
                        group["gate"] += gate
                        group["diff"] += diff
                        group["tile_pins"].append(f"{key[0]}/{key[1]}")
                    else:
                        group["gate"] += macros[master]["pins"][key[1]]["gate"]
                        group["diff"] += macros[master]["pins"][key[1]]["diff"]
            for group in groups.values():
                if not group["tile_pins"] or group["gate"] <= 0.0:
                    continue
                ratio = group["side"] / group["gate"]
                limit = pwl(info[layers[level]]["pwl"], group["diff"])
                results.append((ratio / limit, ratio, limit, net_name, layers[level], group))

    # The tile's own share: its wire behind each pin over its gates, on each layer from the pin's up
    tile_worst = max(((side / gate, pin, layers[level]) for pin, levels in tile_side.items()
                      for level, (side, gate, diff) in levels.items() if gate > 0.0), default=None)

    results.sort(key=lambda r: -r[0])
    failing = [r for r in results if r[0] > 1.0]
    lines = []
    lines.append(f"tile antenna: {len(nets)} strip nets reach a tile pin; {len(results)} parts with a tile pin "
                 f"and a gate checked over {len(layers)} layers")
    if tile_worst is not None:
        lines.append(f"tile antenna: the tile's own wire behind a pin gives up to {tile_worst[0]:.1f} of side-area ratio "
                     f"({tile_worst[1]}, {tile_worst[2]}), counted in every part below")
    for fraction, ratio, limit, net_name, layer, group in results[:20]:
        lines.append(f"  {net_name} {layer}: ratio {ratio:.1f} against {limit:.1f} ({fraction:.2f} of the limit), "
                     f"gate {group['gate']:.4f}, diffusion {group['diff']:.4f}, pins {' '.join(sorted(group['tile_pins']))}")
    for name in (n.replace("\\", "") for n in args.show):
        for fraction, ratio, limit, net_name, layer, group in results:
            if net_name == name:
                lines.append(f"  shown {net_name} {layer}: ratio {ratio:.1f} against {limit:.1f}, gate "
                             f"{group['gate']:.4f}, diffusion {group['diff']:.4f}, pins {' '.join(sorted(group['tile_pins']))}")
    worst = results[0] if results else None
    if worst is None:
        lines.append("tile antenna: FAIL, nothing was checked")
    elif failing:
        lines.append(f"tile antenna: FAIL, {len(failing)} parts over the limit on "
                     f"{len(set(r[3] for r in failing))} nets; worst {worst[1]:.1f} against {worst[2]:.1f} on {worst[3]} {worst[4]}")
    else:
        lines.append(f"tile antenna: PASS, worst {worst[1]:.1f} against {worst[2]:.1f} ({worst[0]:.2f} of the limit) "
                     f"on {worst[3]} {worst[4]}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failing or worst is None else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        sys.stderr.write(f"tile antenna: FAIL, cannot read the inputs: {error!r}\n")
        sys.exit(2)
