#!/usr/bin/env python3
"""M1 access of ECO pins, from the DEF of each revision

pads:   list every VIA12 pad of the B0 DEF that A0 does not have and that reaches past the M1 of its pin and of the
        A0 wiring, and for each, its pin, the pin's M1, the M2 track crossings inside the pin where a whole VIA12 pad
        fits, and what A0 and B0 wiring of other nets occupies each of them
rerouted: list the nets whose wiring differs between the two DEFs, apart from the nets that the ECO routes
spares: list the input pins of the free spares of the A0 DEF with their in-pin VIA12 points and the A0 wiring of
        other nets at each, so that a change can take a pin that has a clear one

A point is occupied when another net's M2 reaches within an M2 spacing of the VIA12's M2 pad along its track, or
another net's V1 cut comes within a V1 spacing of the new cut, or another net's M1 touches the pad. Both commands
fail on a DEF they cannot read.
"""

import argparse
import re
import sys
from collections import defaultdict

import eco_def

# VIA12 shapes and spacings in DEF units (1000 a micron), from the kit's technology LEF
PAD_M1 = (-9, -11, 9, 11)
PAD_M2 = (-14, -9, 14, 9)
CUT_V1 = (-9, -9, 9, 9)
SPACING = {"M1": 18, "M2": 18, "V1": 18}
BUCKET = 2000


def fail(message):
    print(f"eco_pads: {message}", file=sys.stderr)
    sys.exit(1)


class Layout:
    """Components, connections and M1, V1 and M2 wiring of one DEF"""

    def __init__(self, path, macros, vias):
        lines = open(path).read().split("\n")
        head, statements, _ = eco_def.split_sections(lines)
        self.components = {}
        start = next(i for i, line in enumerate(head) if line.startswith("COMPONENTS "))
        end = next(i for i, line in enumerate(head) if line.startswith("END COMPONENTS"))
        text = " ".join(head[start + 1:end])
        for entry in text.split(";"):
            if not entry.strip():
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if not match:
                if "UNPLACED" in entry:
                    continue
                fail(f"{path}: cannot read component '{entry.strip()[:80]}'")
            name, master = match.group(1), match.group(2)
            if master not in macros:
                fail(f"{path}: {name} is a {master}, which no cell LEF holds")
            self.components[name] = (master, int(match.group(3)), int(match.group(4)), match.group(5))
        self.m2_tracks = [tuple(int(line.split()[index]) for index in (2, 4, 6)) for line in head
                          if re.match(r"TRACKS Y -?\d+ DO \d+ STEP \d+ LAYER M2 ;", line)]
        if not self.m2_tracks:
            fail(f"{path}: no horizontal M2 track pattern")
        self.net_pins = {}
        self.pin_net = {}
        self.shapes = defaultdict(list)
        self.index = defaultdict(list)
        self.m1 = set()
        for statement in statements:
            name = eco_def.net_name(statement)
            connections, items = eco_def.routing_items(statement)
            pins = [f"{inst}/{pin}" for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                    if inst != "PIN"]
            self.net_pins[name] = pins
            for key in pins:
                self.pin_net[key] = name
            for tokens in items:
                for layer, rect in eco_def.item_shapes(name, tokens, vias):
                    if layer in ("M1", "M2", "V1"):
                        self.shapes[name].append((layer, rect))
                        for bucket in buckets(rect):
                            self.index[bucket].append((layer, rect, name))
                        if layer == "M1":
                            self.m1.add((rect, name))
        # Cells by bucket, for the pins under a point
        self.cells = defaultdict(list)
        for name, (master, x, y, orient) in self.components.items():
            _, width, height = macros[master]
            box = (x, y, x + round(width * 1000), y + round(height * 1000))
            for bucket in buckets(box):
                self.cells[bucket].append(name)

    def near(self, layer, rect, margin_x, margin_y, skip):
        """Nets other than those in skip with a shape on the layer within the margins of a rectangle"""
        grown = (rect[0] - margin_x, rect[1] - margin_y, rect[2] + margin_x, rect[3] + margin_y)
        found = set()
        for bucket in buckets(grown):
            for shape_layer, shape, net in self.index[bucket]:
                if shape_layer == layer and net not in skip and eco_def.overlap(shape, grown, False):
                    found.add(net)
        return found

    def cells_at(self, rect):
        found = set()
        for bucket in buckets(rect):
            found.update(self.cells[bucket])
        return found


def buckets(rect):
    for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
        for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
            yield bx, by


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


def pin_m1(layout, macros, inst, pin):
    master, x, y, orient = layout.components[inst]
    block, width, height = macros[master]
    return [to_global(rect, (x, y), orient, width, height)
            for layer, rect in eco_def.pin_shapes(block, pin) if layer == "M1"]


def shifted(shape, x, y):
    return (x + shape[0], y + shape[1], x + shape[2], y + shape[3])


def uncovered(rect, covers):
    """Area of a rectangle that the covers leave, in DEF units squared, counted on the unit grid"""
    left = 0
    for px in range(rect[0], rect[2]):
        for py in range(rect[1], rect[3]):
            if not any(c[0] <= px < c[2] and c[1] <= py < c[3] for c in covers):
                left += 1
    return left


def in_pin_points(layout, rects):
    """VIA12 points on M2 tracks where a whole pad lies inside one of the pin's M1 rectangles"""
    points = []
    for rect in rects:
        x = (rect[0] + rect[2]) // 2
        if rect[2] - rect[0] < PAD_M1[2] - PAD_M1[0]:
            continue
        low, high = rect[1] - PAD_M1[1], rect[3] - PAD_M1[3]
        ys = set()
        for start, count, step in layout.m2_tracks:
            k = max(0, -(-(low - start) // step))
            while k < count and start + k * step <= high:
                ys.add(start + k * step)
                k += 1
        points += [(x, y) for y in sorted(ys)]
    return points


def occupants(layout, x, y, skip):
    """Other nets' wiring that a VIA12 at a point would break the rules against"""
    found = []
    for net in sorted(layout.near("M2", shifted(PAD_M2, x, y), SPACING["M2"], 0, skip)):
        found.append(f"M2 {net}")
    for net in sorted(layout.near("V1", shifted(CUT_V1, x, y), SPACING["V1"], SPACING["V1"], skip)):
        found.append(f"V1 {net}")
    for net in sorted(layout.near("M1", shifted(PAD_M1, x, y), 0, 0, skip)):
        found.append(f"M1 {net}")
    return found


def um(value):
    return f"{value / 1000:.3f}"


def describe_rect(rect):
    return f"({um(rect[0])}, {um(rect[1])})-({um(rect[2])}, {um(rect[3])})"


def pads(args, macros, vias):
    a0 = Layout(args.a0_def, macros, vias)
    b0 = Layout(args.b0_def, macros, vias)
    a0_m1 = {rect for rect, _ in a0.m1}
    rows = []
    inside = []
    for rect, net in sorted(b0.m1 - a0.m1, key=lambda item: (item[0][1], item[0][0])):
        if rect in a0_m1:
            continue
        # Pins of the net under the pad, and every A0 M1 shape and pin M1 around it
        covers = [shape for bucket in buckets(rect) for layer, shape, _ in a0.index[bucket] if layer == "M1"]
        owner = None
        for inst in sorted(b0.cells_at(rect)):
            master = b0.components[inst][0]
            block = macros[master][0]
            for pin in re.findall(r"^\s*PIN (\S+)", "\n".join(block), re.M):
                shapes = pin_m1(b0, macros, inst, pin)
                covers += shapes
                if b0.pin_net.get(f"{inst}/{pin}") == net and any(eco_def.overlap(rect, s, False) for s in shapes):
                    owner = (inst, pin, shapes)
        left = uncovered(rect, covers)
        if left == 0:
            inside.append((rect, net, owner))
            continue
        rows.append((rect, net, owner, left))
    lines = [f"# Generated by scripts/eco_pads.py pads from {args.a0_def} and {args.b0_def}",
             f"# {len(rows) + len(inside)} new VIA12 pads: {len(inside)} lie wholly on the M1 of their pins and of A0, "
             f"{len(rows)} reach past it"]
    for number, (rect, net, owner) in enumerate(inside, 1):
        x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        where = f"{owner[0]}/{owner[1]}" if owner else "no pin of the net, on A0 M1"
        lines.append(f"inside {number}: net {net}, VIA12 at ({um(x)}, {um(y)}), on {where}")
    for number, (rect, net, owner, left) in enumerate(rows, 1):
        x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        lines.append(f"pad {number}: net {net}, VIA12 at ({um(x)}, {um(y)}), {left} nm2 past the pin")
        if owner is None:
            lines.append("  pin: none of the net's pins lies under it")
            continue
        inst, pin, shapes = owner
        master = b0.components[inst][0]
        role = "spare" if inst.startswith("spare_") else "A0 cell"
        a0_net = a0.pin_net.get(f"{inst}/{pin}", "(none)")
        length = max(s[3] - s[1] for s in shapes)
        lines.append(f"  pin: {inst}/{pin}, {master}, {role}, A0 net {a0_net}")
        lines.append(f"  pin M1: {', '.join(describe_rect(s) for s in shapes)}, longest upright strip {um(length)} um")
        a0_vias = [s for s in a0.shapes.get(a0_net, []) if s[0] == "V1" and any(eco_def.overlap(s[1], p, False) for p in shapes)]
        lines.append(f"  A0 VIA12s on the pin: {len(a0_vias)}"
                     + "".join(f" at ({um((v[1][0] + v[1][2]) // 2)}, {um((v[1][1] + v[1][3]) // 2)})" for v in a0_vias))
        points = in_pin_points(b0, shapes)
        if not points:
            lines.append("  in-pin points: none, no whole pad fits on an M2 track inside the pin")
        for px, py in points:
            held = occupants(a0, px, py, {a0_net, net})
            now = occupants(b0, px, py, {net})
            lines.append(f"  in-pin point ({um(px)}, {um(py)}): A0 {', '.join(held) or 'clear'}; B0 {', '.join(now) or 'clear'}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_pads: {len(rows) + len(inside)} new VIA12 pads, {len(inside)} inside their pins, "
          f"{len(rows)} past them, table in {args.out}")
    if args.fail_on_pads and rows:
        sys.exit(1)


def spares(args, macros, vias):
    a0 = Layout(args.a0_def, macros, vias)
    lines = [f"# Generated by scripts/eco_pads.py spares from {args.a0_def}",
             "# free spare input pins: points inside the pin where a whole VIA12 pad fits, and A0 wiring at each"]
    counted = 0
    for inst in sorted(a0.components):
        match = re.fullmatch(r"spare_(\d+)_(\d+)_(\w+)", inst)
        if not match or inst.endswith("_tie"):
            continue
        if args.clusters and match.group(1) not in args.clusters:
            continue
        master = a0.components[inst][0]
        block = macros[master][0]
        pins = {}
        free = True
        for pin in re.findall(r"^\s*PIN (\S+)", "\n".join(block), re.M):
            if pin in ("VDD", "VSS"):
                continue
            net = a0.pin_net.get(f"{inst}/{pin}")
            direction = re.search(rf"PIN {re.escape(pin)}\n(?:.*\n)*?\s*DIRECTION (\w+)", "\n".join(block)).group(1)
            if direction == "OUTPUT":
                if net is not None and len(a0.net_pins[net]) > 1:
                    free = False
            elif pin != "CLK":
                if net is None or not re.fullmatch(r"spare_\d+_low", net):
                    free = False
                pins[pin] = net
        if not free:
            continue
        for pin, net in sorted(pins.items()):
            shapes = pin_m1(a0, macros, inst, pin)
            points = in_pin_points(a0, shapes)
            clear = 0
            detail = []
            for px, py in points:
                held = occupants(a0, px, py, {net})
                own = [item for item in occupants(a0, px, py, set()) if item.endswith(f" {net}")]
                clear += not held
                detail.append(f"({um(px)}, {um(py)}) {', '.join(held) or 'clear'}{' [own ' + ', '.join(own) + ']' if own else ''}")
            counted += 1
            lines.append(f"{inst}/{pin} {master} {net}: {clear} of {len(points)} clear; " + "; ".join(detail))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_pads: {counted} free spare input pins listed in {args.out}")
    if counted == 0:
        fail("no free spare input pin found")


def rerouted(args):
    """Nets whose routing differs between the A0 and B0 DEF, outside the ECO's own list"""
    def routing(path):
        lines = open(path).read().split("\n")
        _, statements, _ = eco_def.split_sections(lines)
        return {eco_def.net_name(statement): " ".join(line.strip() for line in statement).partition("+ ROUTED")[2]
                for statement in statements}
    a0 = routing(args.a0_def)
    b0 = routing(args.b0_def)
    own = set(eco_def.read_names(args.routed))
    changed = sorted(name for name in b0 if name in a0 and a0[name] != b0[name] and name not in own)
    new = sorted(name for name in b0 if name not in a0)
    lines = [f"# Generated by scripts/eco_pads.py rerouted from {args.a0_def} and {args.b0_def}",
             f"# {len(changed)} A0 nets rerouted outside the ECO's {len(own)} routed nets; {len(new)} new nets"]
    lines += changed
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_pads: {len(changed)} A0 nets rerouted outside the ECO's own nets, list in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    pad_command = commands.add_parser("pads")
    pad_command.add_argument("a0_def")
    pad_command.add_argument("b0_def")
    pad_command.add_argument("--fail-on-pads", action="store_true", help="exit 1 if any pad reaches past its pin")
    spare_command = commands.add_parser("spares")
    spare_command.add_argument("a0_def")
    spare_command.add_argument("--clusters", nargs="*", default=[], help="cluster numbers to list (default: all)")
    for command in (pad_command, spare_command):
        command.add_argument("--cell-lef", nargs="+", required=True)
        command.add_argument("--tech-lef", required=True)
        command.add_argument("--out", required=True)
    reroute_command = commands.add_parser("rerouted")
    reroute_command.add_argument("a0_def")
    reroute_command.add_argument("b0_def")
    reroute_command.add_argument("routed", help="file of the nets that the ECO routes, one a line")
    reroute_command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "rerouted":
        rerouted(args)
        return
    macros = eco_def.read_macros(args.cell_lef)
    vias = eco_def.read_vias(args.tech_lef)
    (pads if args.command == "pads" else spares)(args, macros, vias)


if __name__ == "__main__":
    main()
