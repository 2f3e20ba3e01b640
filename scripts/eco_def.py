#!/usr/bin/env python3
"""ECO route DEF tools

hold:  keep only the listed nets routable and turn every other routed net into a special net, so that the router
       treats the A0 wiring as fixed and asks no access point of other pins; cut held nets off the pins they lose;
       give each cell on a listed net a master copy in which the listed pins are reached only on M2, on their A0
       VIA12s or on a planned VIA12 whose pad lies inside the pin, so that M1 stays as A0 drew it
wires: write the routing of the listed nets as a Tcl list for flow/eco_b0.tcl, since read_def -incremental leaves
       routing out
connected: check in a SPEF that the resistor network of each listed net joins all of its pins, and fail on a net
       that the extraction splits, as it does where a wire meets the middle of another path without a shared point
"""

import argparse
import re
import sys

# Default widths of the routing layers in DEF units, from the kit's technology LEF at 1000 units a micron
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}

# VIA12 shapes in microns around its centre, from the kit's technology LEF
VIA12_M1 = (-0.009, -0.011, 0.009, 0.011)
VIA12_V1 = (-0.009, -0.009, 0.009, 0.009)
VIA12_M2 = (-0.014, -0.009, 0.014, 0.009)


def fail(message):
    print(f"eco_def: {message}", file=sys.stderr)
    sys.exit(1)


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f"{path} lists no nets")
    return names


def split_sections(lines):
    """Return (head, nets, tail) where nets is the list of NETS statements, each a list of lines"""
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail("no NETS section")
    statements = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            if current is not None:
                fail(f"statement before {line.strip()[:60]} does not end with ';'")
            current = [line]
        else:
            if current is None:
                fail(f"line outside a net: {line.strip()[:60]}")
            current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = None
    if current is not None:
        fail("last net does not end with ';'")
    return lines[:start], statements, lines[end + 1:]


def net_name(statement):
    return statement[0].split()[1]


def point(token_x, token_y, last):
    x = last[0] if token_x == "*" else int(token_x)
    y = last[1] if token_y == "*" else int(token_y)
    return x, y


def routing_items(statement):
    """Split the routing of a net into token lists, one for each path"""
    text = " ".join(line.strip() for line in statement)
    head, _, routing = text.partition("+ ROUTED")
    if not routing:
        return head.rstrip(" ;"), []
    routing = routing.rstrip(" ;")
    if re.search(r"\s\+\s", routing):
        fail(f"net {net_name(statement)} has an attribute after its routing")
    items = []
    for item in routing.split(" NEW "):
        tokens = item.split()
        if tokens[0] not in WIDTHS:
            fail(f"net {net_name(statement)}: unknown layer {tokens[0]}")
        items.append(tokens)
    return head.rstrip(" ;"), items


def parse_item(name, tokens):
    """Return the points with their extensions, the via and the patch of one path"""
    points = []
    via = None
    patch = None
    last = (None, None)
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"net {name}: bad point {' '.join(values)}")
            last = point(values[0], values[1], last)
            points.append((last, int(values[2]) if len(values) == 3 else None))
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"net {name}: bad patch {' '.join(tokens)}")
            patch = tuple(int(value) for value in tokens[index + 2:index + 6])
            index += 7
        elif re.fullmatch(r"VIA[0-9]+\w*", token):
            via = token
            index += 1
        else:
            fail(f"net {name}: cannot read '{token}' in {' '.join(tokens)}")
    if (via or patch) and len(points) != 1:
        fail(f"net {name}: a via or patch after {len(points)} points: {' '.join(tokens)}")
    return points, via, patch


LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_vias(path):
    """Return the shapes of each via of the technology LEF, by layer, in DEF units"""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"] and (layer in WIDTHS or re.fullmatch(r"V[0-9]", layer or "")):
            vias[name].append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
    return vias


def item_shapes(name, tokens, vias):
    """Return the (layer, rectangle) shapes of one path"""
    points, via, patch = parse_item(name, tokens)
    layer = tokens[0]
    if via:
        if via not in vias:
            fail(f"net {name}: via {via} is not in the technology LEF")
        (x, y), _ = points[0]
        return [(shape_layer, (x + x1, y + y1, x + x2, y + y2)) for shape_layer, (x1, y1, x2, y2) in vias[via]]
    if patch:
        (x, y), _ = points[0]
        return [(layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3]))]
    half = WIDTHS[layer] // 2
    shapes = []
    for (start, start_ext), (end, end_ext) in zip(points, points[1:]):
        start_ext = half if start_ext is None else start_ext
        end_ext = half if end_ext is None else end_ext
        if (start[0], start[1]) > (end[0], end[1]):
            (start, start_ext), (end, end_ext) = (end, end_ext), (start, start_ext)
        if start[1] == end[1]:
            shapes.append((layer, (start[0] - start_ext, start[1] - half, end[0] + end_ext, end[1] + half)))
        else:
            shapes.append((layer, (start[0] - half, start[1] - start_ext, end[0] + half, end[1] + end_ext)))
    return shapes


def overlap(a, b, touching):
    if touching:
        return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def trim_routing(name, items, cut_rects, pin_rects, vias):
    """Remove the wiring on the lost pins and whatever then reaches no pin, and check that the rest is one piece

    Every path that touches a lost pin goes. Then each path that no longer joins, through other paths, a remaining
    pin goes too. The remaining pins must all be joined, else the cut needs a new route.
    """
    shapes = [item_shapes(name, tokens, vias) for tokens in items]
    alive = [not any(layer == cut_layer and overlap(rect, cut, False)
                     for layer, rect in shapes[index] for cut_layer, cut in cut_rects)
             for index in range(len(items))]
    if all(alive):
        fail(f"net {name}: no wiring reaches its lost pins")

    # Join live paths and remaining pins that touch
    pins = sorted({key for key, _, _ in pin_rects})
    nodes = [("item", index) for index in range(len(items)) if alive[index]] + [("pin", key) for key in pins]
    node_shapes = {("item", index): shapes[index] for index in range(len(items)) if alive[index]}
    for key, layer, rect in pin_rects:
        node_shapes.setdefault(("pin", key), []).append((layer, rect))
    parent = {node: node for node in nodes}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            a, b = nodes[first], nodes[second]
            if a[0] == "pin" and b[0] == "pin":
                continue
            if any(layer_a == layer_b and overlap(rect_a, rect_b, True)
                   for layer_a, rect_a in node_shapes[a] for layer_b, rect_b in node_shapes[b]):
                parent[find(a)] = find(b)
    groups = {find(("pin", key)) for key in pins}
    if len(groups) != 1:
        fail(f"net {name}: the cuts leave its {len(pins)} pins in {len(groups)} separate pieces")
    root = groups.pop()
    kept = [items[index] for index in range(len(items)) if alive[index] and find(("item", index)) == root]
    return kept, len(items) - len(kept)


def special_wiring(name, items):
    """Turn the routing of a regular net into special wiring with the same shapes"""
    parts = []
    for tokens in items:
        layer = tokens[0]
        width = WIDTHS[layer]
        points, via, patch = parse_item(name, tokens)
        if via:
            (x, y), _ = points[0]
            parts.append(f"NEW {layer} 0 ( {x} {y} ) {via}")
        elif patch:
            (x, y), _ = points[0]
            x1, y1, x2, y2 = x + patch[0], y + patch[1], x + patch[2], y + patch[3]
            if (y1 + y2) % 2 == 0:
                parts.append(f"NEW {layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} 0 ) ( {x2} {(y1 + y2) // 2} 0 )")
            elif (x1 + x2) % 2 == 0:
                parts.append(f"NEW {layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} 0 ) ( {(x1 + x2) // 2} {y2} 0 )")
            else:
                fail(f"net {name}: patch of odd width and height {' '.join(tokens)}")
        else:
            if len(points) < 2:
                fail(f"net {name}: lone point in {' '.join(tokens)}")
            for (start, start_ext), (end, end_ext) in zip(points, points[1:]):
                if start[0] != end[0] and start[1] != end[1]:
                    fail(f"net {name}: diagonal segment {' '.join(tokens)}")
                start_ext = width // 2 if start_ext is None else start_ext
                end_ext = width // 2 if end_ext is None else end_ext
                parts.append(f"NEW {layer} {width} ( {start[0]} {start[1]} {start_ext} ) ( {end[0]} {end[1]} {end_ext} )")
    parts[0] = "+ ROUTED " + parts[0][4:]
    return parts


def read_macros(paths):
    """Return the lines and the size of every MACRO block by name"""
    macros = {}
    for path in paths:
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                end = lines.index(f"END {name}", index)
                block = lines[index:end + 1]
                size = next(line.split() for line in block if line.split()[:1] == ["SIZE"])
                macros[name] = (block, float(size[1]), float(size[3]))
                index = end
            index += 1
    return macros


def rect_text(layer, rect):
    return [f"      LAYER {layer} ;", "        RECT " + " ".join(f"{value:.4f}" for value in rect) + " ;"]


def pin_shapes(block, pin):
    """Return the (layer, rectangle) shapes of one pin of a MACRO block"""
    shapes = []
    inside = False
    layer = None
    for line in block:
        words = line.replace(";", " ").split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def copy_macro(block, name, ports, obstructions):
    """Copy a MACRO block under a new name with new ports for some pins and more obstructions"""
    old = block[0].split()[1]
    output = []
    pin = None
    in_port = False
    has_obs = False
    for line in block:
        words = line.split()
        if words[:1] == ["MACRO"]:
            output.append(f"MACRO {name}")
            continue
        if words == ["END", old]:
            if obstructions and not has_obs:
                output.append("  OBS")
                for layer, rect in obstructions:
                    output += rect_text(layer, rect)
                output.append("  END")
            output.append(f"END {name}")
            continue
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words == ["END", pin]:
            pin = None
        if pin in ports and words == ["PORT"]:
            in_port = True
            output.append(line)
            for layer, rect in ports[pin]:
                output += rect_text(layer, rect)
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
                output.append(line)
            continue
        if words == ["OBS"]:
            has_obs = True
            output.append(line)
            for layer, rect in obstructions:
                output += rect_text(layer, rect)
            continue
        output.append(line)
    return output


def near(a, b, spacing):
    """Tell whether two rectangles come closer than the spacing"""
    gap_x = max(0, a[0] - b[2], b[0] - a[2])
    gap_y = max(0, a[1] - b[3], b[1] - a[3])
    return gap_x < spacing and gap_y < spacing


def to_local(x, y, place, orient, width, height):
    """Turn a point in DEF units into the cell's own microns"""
    dx, dy = (x - place[0]) / 1000.0, (y - place[1]) / 1000.0
    if orient in ("FN", "S"):
        dx = width - dx
    if orient in ("FS", "S"):
        dy = height - dy
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    return dx, dy


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def to_global(rect, place, orient, width, height):
    """Turn a rectangle in the cell's own microns into DEF units"""
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    return (place[0] + round(x1 * 1000), place[1] + round(y1 * 1000),
            place[0] + round(x2 * 1000), place[1] + round(y2 * 1000))


# Spacings that a planned VIA12 keeps to other nets, in DEF units, from the kit's technology LEF: M2 end to end
# (ENDTOEND), M2 corner to corner on the next track (CORNERSPACING), and V1 cut to cut
M2_END_TO_END = 31
M2_CORNER = 20
V1_SPACING = 18
BUCKET = 2000


class Occupancy:
    """M2 and V1 shapes by net, in buckets, for the points that a planned VIA12 may take"""

    def __init__(self):
        self.index = {}

    def add(self, layer, rect, net):
        for key in self.buckets(rect):
            self.index.setdefault(key, []).append((layer, rect, net))

    @staticmethod
    def buckets(rect):
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                yield bx, by

    def around(self, rect, margin):
        grown = (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
        seen = set()
        for key in self.buckets(grown):
            for item in self.index.get(key, []):
                if id(item) not in seen and overlap(item[1], grown, False):
                    seen.add(id(item))
                    yield item

    def m2_clear(self, rect, net):
        """Tell whether an M2 rectangle of a net keeps its spacings to every other net's M2"""
        for layer, shape, other in self.around(rect, M2_END_TO_END):
            if layer != "M2" or other == net:
                continue
            gap_x = max(0, rect[0] - shape[2], shape[0] - rect[2])
            gap_y = max(0, rect[1] - shape[3], shape[1] - rect[3])
            if gap_y == 0 and gap_x < M2_END_TO_END:
                return False
            if gap_x == 0 and gap_y < WIDTHS["M2"]:
                return False
            if gap_x > 0 and gap_y > 0 and gap_x * gap_x + gap_y * gap_y < M2_CORNER * M2_CORNER:
                return False
        return True

    def v1_clear(self, rect):
        """Tell whether a V1 cut keeps its spacing to every other cut, of any net"""
        for layer, shape, _ in self.around(rect, V1_SPACING):
            if layer == "V1" and shape != rect:
                gap_x = max(0, rect[0] - shape[2], shape[0] - rect[2])
                gap_y = max(0, rect[1] - shape[3], shape[1] - rect[3])
                if gap_x * gap_x + gap_y * gap_y < V1_SPACING * V1_SPACING:
                    return False
        return True


def in_pin_points(rects, track_ys):
    """VIA12 points on M2 tracks where a whole pad lies inside one M1 rectangle of a pin, in DEF units"""
    points = []
    for rect in rects:
        if rect[2] - rect[0] < VIA12_WIDTH[0]:
            continue
        x = (rect[0] + rect[2]) // 2
        for y in track_ys(rect[1] + VIA12_WIDTH[1] // 2, rect[3] - VIA12_WIDTH[1] // 2):
            points.append((x, y))
    return points


# Widths of a VIA12's M1 pad in DEF units: across and along the M1 pin
VIA12_WIDTH = (18, 22)


def plan_point(occupancy, net, x, y, track_start, track_step):
    """Return the M2 and V1 shapes of a planned VIA12 at a point, or None where they break a spacing

    Its M2 runs from the pad to the nearest M3 track where the point is off them, and is at least 0.037 um long
    everywhere, the M2 minimum area, since the pad alone is below it. The M2 is a path from 'left' to 'right' at the
    point's height, with the half-width extension at both ends.
    """
    half = WIDTHS["M2"] // 2
    cut = (x - 9, y - 9, x + 9, y + 9)
    if not occupancy.v1_clear(cut):
        return None
    offset = (x - track_start) % track_step
    if not offset:
        options = [(x - 10, x + 10, None)]
    else:
        options = [(min(track, x - 5), max(track, x + 5), track)
                   for track in sorted((x - offset, x - offset + track_step), key=lambda t: abs(t - x))]
    for left, right, track in options:
        wire = (left - half, y - half, right + half, y + half)
        if occupancy.m2_clear(wire, net):
            return {"track": track, "left": left, "right": right, "shapes": [("M2", wire), ("V1", cut)]}
    return None


def kept_access(occupancy, net, x, y, left, right, track_start, track_step):
    """Return the M2 of a kept A0 VIA12, or None where every form breaks a spacing

    The first form is the A0 M2 wire through the pad, from 'left' to 'right' (its extent in A0, in DEF units), which
    keeps every spacing to the held A0 wiring as A0 did. A shorter bar around the pad next to the wiring of another net
    can break the corner spacing that the held session does not check. Where the A0 wire is too short or reaches no M3
    track off the tracks, or is not clear, the M2 runs from the pad to the nearest track off the tracks, and on a track
    is a bar of at least 0.037 um around the pad, since the pad alone is below the M2 minimum area and the router may
    land a VIA23 on it.
    """
    half = WIDTHS["M2"] // 2
    offset = (x - track_start) % track_step
    options = []
    if right > left:
        a0_left, a0_right = min(left + half, x - 10), max(right - half, x + 10)
        first_track = a0_left + (-(a0_left - track_start)) % track_step
        if not offset or first_track <= a0_right:
            options.append((a0_left, a0_right))
    if offset:
        options += [(min(track, x - 5), max(track, x + 5))
                    for track in sorted((x - offset, x - offset + track_step), key=lambda t: abs(t - x))]
    else:
        options += [(x - 10, x + 10), (x - 14, x + 5), (x - 5, x + 14)]
    for left, right in options:
        wire = (left - half, y - half, right + half, y + half)
        if occupancy.m2_clear(wire, net):
            return {"left": left, "right": right, "shapes": [("M2", wire)]}
    return None


def access_cells(args, head, keep, held):
    """Give each cell on a listed net a master copy in which the listed pins keep M1 as A0 drew it

    A pin with A0 VIA12s is reached on the M2 pads of those vias, which stay in the database, and a pin with M2 shapes
    of its own on those. A pad off the M3 tracks keeps the A0 M2 wire to the nearest track. Any other pin, or one that
    the router could not reach so, takes a planned VIA12: a point on an M2 track where the whole pad lies inside the
    pin's M1 and keeps the M2 and V1 spacings to the wiring of every other net (the held A0 wiring, the kept A0 vias
    and the vias planned before it), with an M2 wire to the nearest M3 track where the point is off them. The pin is
    then reached on that via's M2, and its M1 and the via's cut become obstructions. Each failure of the router on a
    pin (a 'skip' line of the pin modes) moves it to its next clear point. A pin without one keeps its whole shapes,
    and the M1 check of the ECO stage then shows any pad that reaches past it.
    """
    routed = set(read_names(args.nets))
    pins = {}
    net_of = {}
    for statement in keep:
        if net_name(statement) not in routed:
            continue
        text = " ".join(line.strip() for line in statement).partition("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if inst != "PIN":
                pins.setdefault(inst, set()).add(pin)
                net_of[f"{inst}/{pin}"] = net_name(statement)
    kept_vias = {}
    for line in open(args.vias):
        words = line.split()
        if words[:1] != ["via"] or len(words) != 6:
            fail(f"{args.vias}: cannot read '{line.strip()}'")
        kept_vias.setdefault(words[1], []).append(tuple(int(value) for value in words[2:6]))
    half = WIDTHS["M2"] // 2
    pads = [(net_of.get(key), (x - 14, y - half, x + 14, y + half)) for key, vias in kept_vias.items()
            for x, y, _, _ in vias]
    skips = {}
    if args.pin_modes:
        for line in open(args.pin_modes):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] != "skip" or not words[2].isdigit():
                fail(f"{args.pin_modes}: cannot read '{line.strip()}'")
            skips[words[1].replace("\\", "")] = int(words[2])
    tracks = [line.split() for line in head if re.match(r"TRACKS X \d+ DO \d+ STEP \d+ LAYER M3 ;", line)]
    if len(tracks) != 1:
        fail(f"{len(tracks)} vertical M3 track patterns, one expected")
    track_start, track_step = int(tracks[0][2]), int(tracks[0][6])
    m2_tracks = [tuple(int(line.split()[index]) for index in (2, 4, 6)) for line in head
                 if re.match(r"TRACKS Y -?\d+ DO \d+ STEP \d+ LAYER M2 ;", line)]
    if not m2_tracks:
        fail("no horizontal M2 track pattern")

    def track_ys(low, high):
        found = set()
        for start, count, step in m2_tracks:
            first = max(0, -(-(low - start) // step))
            for k in range(first, count):
                y = start + k * step
                if y > high:
                    break
                found.add(y)
        return sorted(found)

    macros = read_macros(args.cell_lef)
    start = next(i for i, line in enumerate(head) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(head) if line.startswith("END COMPONENTS"))
    cells = {}
    for index in range(start + 1, end):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", head[index])
        if not match or match.group(1) not in pins:
            continue
        inst, master = match.group(1), match.group(2)
        if master not in macros:
            fail(f"{inst} is a {master}, which no cell LEF holds")
        cells[inst] = (index, master, (int(match.group(3)), int(match.group(4))), match.group(5))
    if set(pins) - set(cells):
        fail(f"{len(set(pins) - set(cells))} cells of the listed nets are not placed in COMPONENTS, "
             f"for example {sorted(set(pins) - set(cells))[0]}")
    missing = sorted(set(kept_vias) - {f"{inst}/{pin}" for inst in pins for pin in pins[inst]})
    if missing:
        fail(f"{len(missing)} pins with kept A0 vias are on no listed net, for example {missing[0]}")

    # The M2 shapes of the cells' own pins (the kit draws some pins of XOR2x1, SDFHx1 and a few more on M2), placed.
    # A listed pin's shapes belong to its B0 net; a pin of a held net keeps its own name as owner, which no listed
    # net has. A0 wiring that joined such a pin in A0 may reach another net's pin in B0.
    pin_m2 = {}
    m2_pins = []
    for index in range(start + 1, end):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", head[index])
        if not match or match.group(2) not in macros:
            continue
        inst, master = match.group(1), match.group(2)
        if master not in pin_m2:
            block = macros[master][0]
            names = [line.split()[1] for line in block if line.split()[:1] == ["PIN"]]
            pin_m2[master] = [(pin, rect) for pin in names if pin not in ("VDD", "VSS")
                              for layer, rect in pin_shapes(block, pin) if layer == "M2"]
        if pin_m2[master]:
            _, width, height = macros[master]
            place, orient = (int(match.group(3)), int(match.group(4))), match.group(5)
            for pin, rect in pin_m2[master]:
                key = f"{inst}/{pin}"
                m2_pins.append((net_of.get(key, f"pin {key}"), to_global(rect, place, orient, width, height)))
    # A pin whose A0 M2 wire also joined a pad or a cell's M2 pin that another net holds in B0 has no way out along it,
    # so it takes a planned VIA12.
    no_way_out = set()
    for key, vias in kept_vias.items():
        for x, y, left, right in vias:
            if any(net != net_of.get(key) and near((left, y - half, right, y + half), pad, 1)
                   for net, pad in pads + m2_pins):
                no_way_out.add(key.replace("\\", ""))

    # Decide each pin's form: its A0 VIA12s or own M2 first, then its clear points in turn
    forms = {}
    planned = []
    for inst in sorted(pins):
        _, master, place, orient = cells[inst]
        block, width, height = macros[master]
        for pin in sorted(pins[inst]):
            key = f"{inst}/{pin}"
            plain = key.replace("\\", "")
            shapes = pin_shapes(block, pin)
            has_m2 = any(layer == "M2" for layer, _ in shapes)
            first = 1 if (kept_vias.get(key) and plain not in no_way_out) or (has_m2 and not kept_vias.get(key)) else 0
            skip = skips.get(plain, 0)
            if first and skip == 0:
                forms[key] = ("via",)
            else:
                m1 = [to_global(rect, place, orient, width, height) for layer, rect in shapes if layer == "M1"]
                planned.append((key, skip - first, in_pin_points(m1, track_ys)))
    occupancy = Occupancy()
    for layer, rect, net in held:
        occupancy.add(layer, rect, net)
    for net, rect in m2_pins:
        occupancy.add("M2", rect, net)
    for key, vias in kept_vias.items():
        if forms.get(key) == ("via",):
            for x, y, _, _ in vias:
                occupancy.add("M2", (x - 14, y - half, x + 14, y + half), net_of[key])
                occupancy.add("V1", (x - 9, y - 9, x + 9, y + 9), net_of[key])
    # Each kept A0 VIA12 takes its M2 first, then the pins with the fewest clear points choose theirs
    bars = {}
    for key in sorted(kept_vias):
        if forms.get(key) != ("via",):
            continue
        for x, y, left, right in kept_vias[key]:
            shapes = kept_access(occupancy, net_of[key], x, y, left, right, track_start, track_step)
            bars[(key, x, y)] = shapes
            if shapes:
                for layer, rect in shapes["shapes"]:
                    occupancy.add(layer, rect, net_of[key])
                pads.append((net_of[key], shapes["shapes"][0][1]))
    ranked = []
    for key, skip, points in planned:
        clear = [point for point in points if plan_point(occupancy, net_of[key], *point, track_start, track_step)]
        ranked.append((len(clear), key, skip, points))
    blocked = []
    for _, key, skip, points in sorted(ranked):
        clear = []
        for point in points:
            shapes = plan_point(occupancy, net_of[key], *point, track_start, track_step)
            if shapes:
                clear.append((shapes["track"] is not None, point, shapes))
        clear.sort(key=lambda item: (item[0], item[1][1], item[1][0]))
        if skip < len(clear):
            _, point, shapes = clear[skip]
            forms[key] = ("plan", point, shapes)
            for layer, rect in shapes["shapes"]:
                occupancy.add(layer, rect, net_of[key])
            pads.append((net_of[key], shapes["shapes"][0][1]))
        else:
            forms[key] = ("whole",)
            blocked.append(f"{key} ({len(points)} in-pin points, {len(clear)} clear)")

    lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    counts = {"vias": 0, "m2": 0, "planned": 0, "whole": 0, "wires": 0, "bare": 0, "dropped": 0}
    via_wires = []
    renamed = 0
    for inst in sorted(pins, key=lambda name: cells[name][0]):
        index, master, place, orient = cells[inst]
        block, width, height = macros[master]
        ports = {}
        obstructions = []
        for pin in sorted(pins[inst]):
            key = f"{inst}/{pin}"
            shapes = pin_shapes(block, pin)
            m1 = [rect for layer, rect in shapes if layer == "M1"]
            m2 = [rect for layer, rect in shapes if layer == "M2"]
            vias = kept_vias.get(key, [])
            form = forms[key]
            if form[0] != "via":
                via_wires += [f"drop {key} {x} {y}" for x, y, _, _ in vias]
                counts["dropped"] += len(vias)
            if form[0] == "whole":
                counts["whole"] += 1
                continue
            ports[pin] = [("M2", rect) for rect in m2]
            obstructions += [("M1", rect) for rect in m1]
            if form[0] == "plan":
                (x, y), shapes = form[1], form[2]
                local = to_local(x, y, place, orient, width, height)
                corners = [to_local(shapes["left"] - half, y - half, place, orient, width, height),
                           to_local(shapes["right"] + half, y + half, place, orient, width, height)]
                ports[pin].append(("M2", (min(c[0] for c in corners), min(c[1] for c in corners),
                                          max(c[0] for c in corners), max(c[1] for c in corners))))
                obstructions.append(("V1", shift(VIA12_V1, *local)))
                via_wires.append(f"plan {key} {x} {y} {shapes['left']} {shapes['right']}")
                counts["wires"] += 1
                counts["planned"] += 1
                continue
            for x, y, left, right in vias:
                local = to_local(x, y, place, orient, width, height)
                ports[pin].append(("M2", shift(VIA12_M2, *local)))
                obstructions += [("M1", shift(VIA12_M1, *local)), ("V1", shift(VIA12_V1, *local))]
                # The M2 of the kept via: its A0 wire, else to the nearest M3 track off the tracks, else a bar of the minimum area
                shapes = bars[(key, x, y)]
                if shapes is None:
                    counts["bare"] += 1
                    continue
                corners = [to_local(shapes["left"] - half, y - half, place, orient, width, height),
                           to_local(shapes["right"] + half, y + half, place, orient, width, height)]
                ports[pin].append(("M2", (min(c[0] for c in corners), min(c[1] for c in corners),
                                          max(c[0] for c in corners), max(c[1] for c in corners))))
                via_wires.append(f"bar {key} {x} {y} {shapes['left']} {shapes['right']}")
                counts["wires"] += 1
            counts["vias" if vias else "m2"] += 1
        copy = f"ECO_{renamed}_{master}"
        lef += copy_macro(block, copy, ports, obstructions) + [""]
        head[index] = head[index].replace(f" {master} ", f" {copy} ", 1)
        renamed += 1
    lef.append("END LIBRARY")
    with open(args.out_lef, "w") as file:
        file.write("\n".join(lef) + "\n")
    with open(args.via_wires, "w") as file:
        file.write("".join(line + "\n" for line in via_wires))
    print(f"eco_def: {renamed} cells take master copies in {args.out_lef}: {counts['vias']} pins reached on their "
          f"A0 VIA12s, {counts['m2']} on their own M2, {counts['planned']} on a planned VIA12 inside the pin, "
          f"{counts['whole']} with their whole shapes; {counts['wires']} M2 wires on kept and planned vias to an M3 track "
          f"or of the minimum area, {counts['bare']} kept vias without one, {counts['dropped']} A0 VIA12s dropped")
    for item in blocked:
        print(f"eco_def: no clear in-pin point left for {item}; the pin keeps its whole shapes")
    return head


def trim_nets(args, statements, routed):
    """Cut held nets off the pins they lose, in place, and write their new routing as a Tcl list"""
    cuts = {}
    pin_rects = {}
    for line in open(args.trim):
        words = line.split()
        if len(words) == 8 and words[0] == "cut":
            cuts.setdefault(words[1], []).append((words[3], tuple(int(value) for value in words[4:8])))
        elif len(words) == 8 and words[0] == "pin":
            pin_rects.setdefault(words[1], []).append((words[2], words[3], tuple(int(value) for value in words[4:8])))
        elif words:
            fail(f"{args.trim}: cannot read '{line.strip()}'")
    vias = read_vias(args.tech_lef)
    entries = []
    counts = {"segments": 0, "vias": 0, "patches": 0}
    for index, statement in enumerate(statements):
        name = net_name(statement)
        if name not in cuts:
            continue
        if name in routed:
            fail(f"net {name} is both routed and trimmed")
        start, items = routing_items(statement)
        kept, removed = trim_routing(name, items, cuts.pop(name), pin_rects.get(name, []), vias)
        statements[index] = [start + " + ROUTED " + " NEW ".join(" ".join(tokens) for tokens in kept) + " ;"]
        entries.append(tcl_wires(name, statements[index], counts))
        print(f"eco_def: net {name} keeps {len(kept)} of {len(items)} paths, and its "
              f"{len({key for key, _, _ in pin_rects.get(name, [])})} pins stay joined")
    if cuts:
        fail(f"trimmed nets not in {args.input}: {sorted(cuts)}")
    with open(args.trimmed_wires, "w") as file:
        file.write(f"# Generated by scripts/eco_def.py hold from {args.input}\n")
        file.write("set eco_wires {\n" + "\n".join(entries) + "\n}\n")


def supply_m2(head):
    """Return the M2 wire segments of the special nets, as (layer, rectangle, net)"""
    try:
        start = next(i for i, line in enumerate(head) if line.startswith("SPECIALNETS "))
        end = next(i for i, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    except StopIteration:
        fail("no SPECIALNETS section")
    shapes = []
    for statement in " ".join(head[start + 1:end]).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        for match in re.finditer(r"(?:ROUTED|NEW) M2 (\d+)((?: \+ \w+ \w+)*) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)",
                                 statement):
            width = int(match.group(1))
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            half = width // 2
            shapes.append(("M2", (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half), name))
    if not shapes:
        fail("the special nets have no M2 wire segment")
    return shapes


def hold(args):
    routed = set(read_names(args.nets))
    lines = open(args.input).read().split("\n")
    head, statements, tail = split_sections(lines)
    if args.trim:
        trim_nets(args, statements, routed)
    keep = []
    special = []
    shapes = 0
    # The held wiring that a planned VIA12 keeps clear of: M2 and V1 of every held net, and the supply nets' M2
    held = None
    if args.cell_lef:
        vias = read_vias(args.tech_lef)
        held = supply_m2(head)
    for statement in statements:
        name = net_name(statement)
        if name in routed:
            keep.append(statement)
            routed.discard(name)
            continue
        if re.search(r"\+ USE (POWER|GROUND)", " ".join(statement)):
            keep.append(statement)
            continue
        connections, items = routing_items(statement)
        if not items:
            special.append([f"    {connections} ;"])
            continue
        parts = special_wiring(name, items)
        shapes += len(parts)
        if held is not None:
            for tokens in items:
                held.extend((layer, rect, name) for layer, rect in item_shapes(name, tokens, vias) if layer in ("M2", "V1"))
        special.append([f"    {connections}"] + [f"      {part}" for part in parts] + ["      ;"])
    if routed:
        fail(f"{len(routed)} listed nets are not in {args.input}, for example {sorted(routed)[0]}")

    if args.cell_lef:
        head = access_cells(args, head, keep, held)

    try:
        start = next(i for i, line in enumerate(head) if line.startswith("SPECIALNETS "))
        end = next(i for i, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    except StopIteration:
        fail("no SPECIALNETS section ahead of NETS")
    count = int(head[start].split()[1]) + len(special)
    output = head[:start] + [f"SPECIALNETS {count} ;"] + head[start + 1:end]
    for statement in special:
        output.extend(statement)
    output += head[end:] + [f"NETS {len(keep)} ;"]
    for statement in keep:
        output.extend(statement)
    output += ["END NETS"] + tail
    with open(args.output, "w") as file:
        file.write("\n".join(output))
    print(f"eco_def: {len(keep)} nets kept routable, {len(special)} held as special nets with {shapes} shapes")


def tcl_wires(name, statement, counts):
    """Write the routing of one net as a Tcl list of paths"""
    _, items = routing_items(statement)
    if not items:
        fail(f"net {name} has no routing")
    paths = []
    for tokens in items:
        points, via, patch = parse_item(name, tokens)
        steps = [f"point {x} {y}" + (f" {extension}" if extension is not None else "")
                 for (x, y), extension in points]
        counts["segments"] += max(0, len(points) - 1)
        if via:
            steps.append(f"via {via}")
            counts["vias"] += 1
        if patch:
            steps.append("rect " + " ".join(str(value) for value in patch))
            counts["patches"] += 1
        paths.append("{" + tokens[0] + " {" + "} {".join(steps) + "}}")
    return "{" + name + " {" + " ".join(paths) + "}}"


def wires(args):
    wanted = read_names(args.nets)
    lines = open(args.input).read().split("\n")
    _, statements, _ = split_sections(lines)
    found = {net_name(statement): statement for statement in statements if net_name(statement) in set(wanted)}
    missing = [name for name in wanted if name not in found]
    if missing:
        fail(f"{len(missing)} nets missing from {args.input}, for example {missing[0]}")
    counts = {"segments": 0, "vias": 0, "patches": 0}
    entries = [tcl_wires(name, found[name], counts) for name in wanted]
    with open(args.output, "w") as file:
        file.write(f"# Generated by scripts/eco_def.py wires from {args.input}\n")
        file.write("set eco_wires {\n" + "\n".join(entries) + "\n}\n")
    print(f"eco_def: {len(entries)} nets, {counts['segments']} segments, {counts['vias']} vias and "
          f"{counts['patches']} patches written to {args.output}")



def connected(args):
    """Fail unless the resistor network of each listed net joins all of its pins in one piece"""
    wanted = set(read_names(args.nets))
    text = open(args.spef).read()
    names = {}
    start = text.find("*NAME_MAP")
    if start < 0:
        fail(f"{args.spef} has no name map")
    for line in text[start:text.find("*PORTS", start) if "*PORTS" in text else None].splitlines()[1:]:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
        elif words and words[0].startswith("*D_NET"):
            break
    split = []
    found = set()
    for block in text.split("*D_NET ")[1:]:
        header = block.split(None, 1)[0]
        name = names.get(header, header).replace("\\", "")
        if name not in wanted:
            continue
        found.add(name)
        conn = block[block.find("*CONN"):block.find("*CAP")]
        res = block[block.find("*RES"):block.find("*END")]
        pins = [line.split()[1] for line in conn.splitlines()[1:] if line.split()[:1] in (["*I"], ["*P"])]
        parent = {}

        def find(node):
            while parent.get(node, node) != node:
                node = parent[node]
            return node
        for line in res.splitlines()[1:]:
            words = line.split()
            if len(words) >= 4:
                parent[find(words[1])] = find(words[2])
        groups = {find(pin) for pin in pins}
        if len(pins) > 1 and len(groups) > 1:
            split.append(f"{name} ({len(pins)} pins in {len(groups)} pieces)")
    missing = sorted(wanted - found)
    if missing:
        fail(f"{len(missing)} listed nets are not in {args.spef}, for example {missing[0]}")
    for item in split:
        print(f"eco_def: the extraction splits net {item}")
    if split:
        fail(f"{len(split)} of {len(wanted)} nets are split in {args.spef}")
    print(f"eco_def: all {len(wanted)} listed nets are joined in one piece in {args.spef}")

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("hold", hold), ("wires", wires)):
        command = commands.add_parser(name)
        command.add_argument("input")
        command.add_argument("nets", help="file with one net name a line")
        command.add_argument("output")
        command.set_defaults(function=function)
    connected_command = commands.add_parser("connected")
    connected_command.add_argument("spef")
    connected_command.add_argument("nets", help="file with one net name a line")
    connected_command.set_defaults(function=connected)
    hold_command = commands.choices["hold"]
    hold_command.add_argument("--cell-lef", nargs="*", default=[], help="cell LEFs of the kit")
    hold_command.add_argument("--out-lef", help="LEF of the master copies")
    hold_command.add_argument("--vias", help="file of 'via INSTANCE/PIN X Y': A0 VIA12s that stay")
    hold_command.add_argument("--pin-modes", help="file of 'skip INSTANCE/PIN N': pins whose access the router failed "
                              "on N times, which move to their next clear point")
    hold_command.add_argument("--via-wires", help="output: A0 M2 wires kept from a via pad to an M3 track")
    hold_command.add_argument("--trim", help="file of 'cut NET PIN LAYER X1 Y1 X2 Y2' for the pins a held net loses "
                              "and 'pin NET PIN LAYER X1 Y1 X2 Y2' for those it keeps")
    hold_command.add_argument("--tech-lef", help="technology LEF, for the via shapes of trimmed and held nets")
    hold_command.add_argument("--trimmed-wires", help="output: Tcl list of the trimmed nets' routing")
    args = parser.parse_args()
    if args.function is hold and args.cell_lef and not (args.out_lef and args.vias and args.via_wires and args.tech_lef):
        parser.error("--cell-lef needs --out-lef, --vias, --via-wires and --tech-lef")
    if args.function is hold and args.trim and not (args.tech_lef and args.trimmed_wires):
        parser.error("--trim needs --tech-lef and --trimmed-wires")
    args.function(args)


if __name__ == "__main__":
    main()
