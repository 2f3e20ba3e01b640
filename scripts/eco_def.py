#!/usr/bin/env python3
"""ECO route DEF tools

hold:  keep only the listed nets routable and turn every other routed net into a special net, so that the router
       treats the A0 wiring as fixed and asks no access point of other pins; cut held nets off the pins they lose;
       give each cell on a listed net a master copy in which the listed pins are reached only where M1 stays as A0
       drew it
wires: write the routing of the listed nets as a Tcl list for flow/eco_b0.tcl, since read_def -incremental leaves
       routing out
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
        elif name and words[:1] == ["RECT"] and layer in WIDTHS:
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


def access_cells(args, head, keep):
    """Give each cell on a listed net a master copy in which the listed pins keep M1 as A0 drew it

    A pin with A0 VIA12s is reached on the M2 pads of those vias, which stay in the database, and a pin with M2 shapes
    of its own on those. A pad off the M3 tracks keeps the A0 M2 wire to the nearest track. A pin without either, or
    one that the router cannot reach so, keeps only the M1 where a new VIA12 pad fits whole, and its A0 VIA12s go. Its M1, and the vias' M1 pads and cuts, become obstructions. Any other pin keeps only the M1
    where a whole VIA12 pad fits inside it.
    """
    routed = set(read_names(args.nets))
    pins = {}
    for statement in keep:
        if net_name(statement) not in routed:
            continue
        text = " ".join(line.strip() for line in statement).partition("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if inst != "PIN":
                pins.setdefault(inst, set()).add(pin)
    kept_vias = {}
    for line in open(args.vias):
        words = line.split()
        if words[:1] != ["via"] or len(words) != 6:
            fail(f"{args.vias}: cannot read '{line.strip()}'")
        kept_vias.setdefault(words[1], []).append(tuple(int(value) for value in words[2:6]))
    net_of = {}
    for statement in keep:
        if net_name(statement) in routed:
            text = " ".join(line.strip() for line in statement).partition("+")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                net_of[f"{inst}/{pin}"] = net_name(statement)
    half = WIDTHS["M2"] // 2
    pads = [(net_of.get(key), (x - 14, y - half, x + 14, y + half)) for key, vias in kept_vias.items()
            for x, y, _, _ in vias]
    modes = {}
    if args.pin_modes:
        for line in open(args.pin_modes):
            words = line.split()
            if len(words) != 2 or words[0] not in ("inside", "whole"):
                if words:
                    fail(f"{args.pin_modes}: cannot read '{line.strip()}'")
                continue
            modes[words[1].replace("\\", "")] = words[0]
    # A pin whose A0 M2 wire also joined a pad that another net holds in B0 has no way out along it, so it takes a new
    # VIA12 inside the pin.
    for key, vias in kept_vias.items():
        for x, y, left, right in vias:
            if any(net != net_of.get(key) and near((left, y - half, right, y + half), pad, 1) for net, pad in pads):
                modes.setdefault(key.replace("\\", ""), "inside")
    tracks = [line.split() for line in head if re.match(r"TRACKS X \d+ DO \d+ STEP \d+ LAYER M3 ;", line)]
    if len(tracks) != 1:
        fail(f"{len(tracks)} vertical M3 track patterns, one expected")
    track_start, track_step = int(tracks[0][2]), int(tracks[0][6])
    via_wires = []
    macros = read_macros(args.cell_lef)

    lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    start = next(i for i, line in enumerate(head) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(head) if line.startswith("END COMPONENTS"))
    counts = {"vias": 0, "m2": 0, "inside": 0, "whole": 0, "wires": 0, "dropped": 0}
    renamed = 0
    found = set()
    for index in range(start + 1, end):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", head[index])
        if not match or match.group(1) not in pins:
            continue
        inst, master = match.group(1), match.group(2)
        place = (int(match.group(3)), int(match.group(4)))
        orient = match.group(5)
        found.add(inst)
        if master not in macros:
            fail(f"{inst} is a {master}, which no cell LEF holds")
        block, width, height = macros[master]
        ports = {}
        obstructions = []
        for pin in sorted(pins[inst]):
            shapes = pin_shapes(block, pin)
            m1 = [rect for layer, rect in shapes if layer == "M1"]
            m2 = [rect for layer, rect in shapes if layer == "M2"]
            vias = kept_vias.get(f"{inst}/{pin}", [])
            mode = modes.get(f"{inst}/{pin}".replace("\\", ""), "via" if vias or m2 else "inside")
            if mode != "via":
                via_wires += [f"drop {inst}/{pin} {x} {y}" for x, y, _, _ in vias]
            if mode == "whole":
                counts["whole"] += 1
                continue
            if mode == "via":
                ports[pin] = [("M2", rect) for rect in m2]
                obstructions += [("M1", rect) for rect in m1]
                for x, y, left, right in vias:
                    local = to_local(x, y, place, orient, width, height)
                    ports[pin].append(("M2", shift(VIA12_M2, *local)))
                    obstructions += [("M1", shift(VIA12_M1, *local)), ("V1", shift(VIA12_V1, *local))]
                    # Reach an M2 pad off the M3 tracks along the A0 wire to the nearest track, since the router finds
                    # no access point on the pad alone. That wire was A0 metal, and it stays.
                    offset = (x - track_start) % track_step
                    if offset:
                        track = None
                        for candidate in (x - offset, x - offset + track_step):
                            wire = (min(candidate, x) - half, y - half, max(candidate, x) + half, y + half)
                            if (left <= wire[0] and wire[2] <= right
                                    and not any(net != net_of.get(f"{inst}/{pin}") and near(wire, pad, WIDTHS["M2"])
                                                for net, pad in pads)):
                                track = candidate
                                pads.append((net_of.get(f"{inst}/{pin}"), wire))
                                break
                        if track is not None:
                            corners = [to_local(track - half if track < x else track + half, y - half, place, orient, width, height),
                                       to_local(x, y + half, place, orient, width, height)]
                            ports[pin].append(("M2", (min(c[0] for c in corners), min(c[1] for c in corners),
                                                      max(c[0] for c in corners), max(c[1] for c in corners))))
                            via_wires.append(f"wire {inst}/{pin} {x} {y} {track}")
                            counts["wires"] += 1
                counts["vias" if vias else "m2"] += 1
            else:
                inside = []
                for rect in m1:
                    low, high = rect[1] - VIA12_M1[1], rect[3] - VIA12_M1[3]
                    if high - low >= 0.002 - 1e-9:
                        inside.append(("M1", (rect[0], low, rect[2], high)))
                if not inside:
                    counts["whole"] += 1
                    continue
                ports[pin] = inside + [("M2", rect) for rect in m2]
                obstructions += [("M1", rect) for rect in m1]
                counts["inside"] += 1
                counts["dropped"] += len(vias)
        copy = f"ECO_{renamed}_{master}"
        lef += copy_macro(block, copy, ports, obstructions) + [""]
        head[index] = head[index].replace(f" {master} ", f" {copy} ", 1)
        renamed += 1
    if set(pins) - found:
        fail(f"{len(set(pins) - found)} cells of the listed nets are not placed in COMPONENTS, "
             f"for example {sorted(set(pins) - found)[0]}")
    missing = sorted(set(kept_vias) - {f"{inst}/{pin}" for inst in pins for pin in pins[inst]})
    if missing:
        fail(f"{len(missing)} pins with kept A0 vias are on no listed net, for example {missing[0]}")
    lef.append("END LIBRARY")
    with open(args.out_lef, "w") as file:
        file.write("\n".join(lef) + "\n")
    with open(args.via_wires, "w") as file:
        file.write("".join(line + "\n" for line in via_wires))
    print(f"eco_def: {renamed} cells take master copies in {args.out_lef}: {counts['vias']} pins reached on their "
          f"A0 VIA12s, {counts['m2']} on their own M2, {counts['inside']} with a new VIA12 inside the pin, "
          f"{counts['whole']} with their whole shapes; {counts['wires']} A0 M2 wires kept to reach pads off the M3 tracks, "
          f"{counts['dropped']} A0 VIA12s dropped")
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


def hold(args):
    routed = set(read_names(args.nets))
    lines = open(args.input).read().split("\n")
    head, statements, tail = split_sections(lines)
    if args.trim:
        trim_nets(args, statements, routed)
    keep = []
    special = []
    shapes = 0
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
        special.append([f"    {connections}"] + [f"      {part}" for part in parts] + ["      ;"])
    if routed:
        fail(f"{len(routed)} listed nets are not in {args.input}, for example {sorted(routed)[0]}")

    if args.cell_lef:
        head = access_cells(args, head, keep)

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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("hold", hold), ("wires", wires)):
        command = commands.add_parser(name)
        command.add_argument("input")
        command.add_argument("nets", help="file with one net name a line")
        command.add_argument("output")
        command.set_defaults(function=function)
    hold_command = commands.choices["hold"]
    hold_command.add_argument("--cell-lef", nargs="*", default=[], help="cell LEFs of the kit")
    hold_command.add_argument("--out-lef", help="LEF of the master copies")
    hold_command.add_argument("--vias", help="file of 'via INSTANCE/PIN X Y': A0 VIA12s that stay")
    hold_command.add_argument("--pin-modes", help="file of 'inside INSTANCE/PIN' or 'whole INSTANCE/PIN': pins that "
                              "take a new VIA12 inside the pin or anywhere on it")
    hold_command.add_argument("--via-wires", help="output: A0 M2 wires kept from a via pad to an M3 track")
    hold_command.add_argument("--trim", help="file of 'cut NET PIN LAYER X1 Y1 X2 Y2' for the pins a held net loses "
                              "and 'pin NET PIN LAYER X1 Y1 X2 Y2' for those it keeps")
    hold_command.add_argument("--tech-lef", help="technology LEF, for the via shapes")
    hold_command.add_argument("--trimmed-wires", help="output: Tcl list of the trimmed nets' routing")
    args = parser.parse_args()
    if args.function is hold and args.cell_lef and not (args.out_lef and args.vias and args.via_wires):
        parser.error("--cell-lef needs --out-lef, --vias and --via-wires")
    if args.function is hold and args.trim and not (args.tech_lef and args.trimmed_wires):
        parser.error("--trim needs --tech-lef and --trimmed-wires")
    args.function(args)


if __name__ == "__main__":
    main()
