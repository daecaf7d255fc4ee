#!/usr/bin/env python3
"""Routed trial chip: connections, violations, feed-throughs over the block and wire by layer."""
import argparse
import re
import sys
from collections import Counter, defaultdict


class ReadError(Exception):
    pass


def read_tech(path):
    layers, vias = {}, {}
    order = []
    section, name, via, via_layer = None, None, None, None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if section is None and words[0] == "LAYER" and len(words) == 2:
            section, name = "layer", words[1]
            layers[name] = {"type": None, "width": None}
            order.append(name)
        elif section is None and words[0] == "VIA" and len(words) >= 2:
            section, via = "via", words[1]
            vias[via] = []
        elif section == "layer":
            if words[0] == "END" and words[1:2] == [name]:
                section = None
            elif words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "WIDTH" and layers[name]["width"] is None:
                layers[name]["width"] = float(words[1])
        elif section == "via":
            if words[0] == "END" and words[1:2] == [via]:
                section = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                vias[via].append((via_layer, *map(float, words[1:5])))
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    if not routing or not vias:
        raise ReadError(f"{path}: no routing layers or vias")
    return {layer: layers[layer]["width"] for layer in routing}, routing, vias


def read_block(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    if not size or not name:
        raise ReadError(f"{path}: no macro size")
    pins = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if shape:
            pins[pin] = (shape.group(1), *map(float, shape.groups()[1:]))
    return name.group(1), float(size.group(1)), float(size.group(2)), pins


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        raise ReadError(f"DEF has no {name} section")
    return " ".join(lines[start + 1:end]).split(";")


def read_def(path, widths, vias):
    lines = open(path).read().splitlines()
    units = die = None
    tracks = {}
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = tuple(int(v) for v in re.findall(r"-?\d+", line)[:4])
        elif words[:1] == ["TRACKS"] and len(words) >= 9:
            tracks[(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
    if not units or not die:
        raise ReadError(f"{path}: no units or die area")

    components = {}
    for statement in section(lines, "COMPONENTS"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if words[0] != "-" or not place:
            raise ReadError(f"{path}: cannot read component: {statement.strip()}")
        components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))

    pins = {}
    for statement in section(lines, "PINS"):
        words = statement.split()
        if not words:
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement)
        if words[0] != "-" or not shape or not place:
            raise ReadError(f"{path}: cannot read pin: {statement.strip()}")
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = map(int, shape.groups()[1:])
        pins[words[1]] = (shape.group(1), x + x1, y + y1, x + x2, y + y2)

    nets = {}
    for statement in section(lines, "NETS"):
        if not statement.strip():
            continue
        nets.update([read_net(statement, path, units, widths, vias)])
    return units, tracks, components, pins, nets


def read_net(statement, path, units, widths, vias):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    if tokens[:1] != ["-"]:
        raise ReadError(f"{path}: cannot read net: {statement.strip()[:80]}")
    name = tokens[1]
    net = {"terms": [], "shapes": [], "vias": [], "length": Counter()}
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        net["terms"].append((tokens[position + 1], tokens[position + 2]))
        position += 4
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER"):
            position = read_path(tokens, position + 2, net, path, name, units, widths, vias)
        elif token == "+":
            position += 3 if tokens[position + 1] == "USE" else 2
        else:
            raise ReadError(f"{path}: net {name}: cannot read '{token}'")
    return name, net


def read_path(tokens, position, net, path, name, units, widths, vias):
    layer, last = None, None
    while position < len(tokens) and tokens[position] != "+":
        token = tokens[position]
        if token in ("NEW", "ROUTED") or layer is None:
            if token in ("NEW", "ROUTED"):
                position += 1
            layer, last = tokens[position], None
            if layer not in widths:
                raise ReadError(f"{path}: net {name}: unknown layer {layer}")
            position += 1
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                raise ReadError(f"{path}: net {name}: cannot read point {values}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                add_wire(net, layer, last, (x, y), widths[layer] * units)
            last = (x, y)
            position = end + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = map(int, tokens[position + 2:position + 6])
            net["shapes"].append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            position += 7
        elif token == "MASK":
            position += 2
        elif token in vias:
            metals = [shape[0] for shape in vias[token] if shape[0] in widths]
            for via_layer, x1, y1, x2, y2 in vias[token]:
                net["shapes"].append((via_layer, last[0] + round(x1 * units), last[1] + round(y1 * units),
                                      last[0] + round(x2 * units), last[1] + round(y2 * units)))
            net["vias"].append((token, *last))
            others = [other for other in metals if other != layer]
            if others:
                layer = others[0]
            position += 1
        else:
            raise ReadError(f"{path}: net {name}: cannot read '{token}'")
    return position


def add_wire(net, layer, start, end, width):
    half = round(width / 2)
    x1, x2 = sorted((start[0], end[0]))
    y1, y2 = sorted((start[1], end[1]))
    net["shapes"].append((layer, x1 - half, y1 - half, x2 + half, y2 + half))
    net["length"][layer] += (x2 - x1) + (y2 - y1)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def touch(a, b):
    return min(a[2], b[2]) >= max(a[0], b[0]) and min(a[3], b[3]) >= max(a[1], b[1])


def connected(shapes, terminals, cut_layers):
    """Whether every terminal shape joins one group of the net's shapes."""
    nodes = [tuple(shape) for shape in shapes] + [tuple(shape) for shape in terminals]
    group = list(range(len(nodes)))

    def find(i):
        while group[i] != i:
            group[i] = group[group[i]]
            i = group[i]
        return i

    for i, a in enumerate(nodes):
        for j in range(i + 1, len(nodes)):
            b = nodes[j]
            if a[0] == b[0] and touch(a[1:], b[1:]):
                group[find(i)] = find(j)
    # A cut joins the metal of the layers on either side of it
    for i, a in enumerate(nodes):
        for j in range(i + 1, len(nodes)):
            b = nodes[j]
            if (b[0] in cut_layers.get(a[0], ()) or a[0] in cut_layers.get(b[0], ())) and overlap(a[1:], b[1:]):
                group[find(i)] = find(j)
    first = len(shapes)
    return len({find(i) for i in range(first, len(nodes))}) == 1


def read_drc(path):
    violations = []
    kind = sources = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith("srcs:"):
            sources = text.split(":", 1)[1].split()
        elif text.startswith("bbox ="):
            box = re.match(r"bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)$", text)
            if not box or kind is None:
                raise ReadError(f"{path}:{number}: cannot read violation: {text}")
            violations.append((kind, box.group(5), tuple(map(float, box.groups()[:4])), sources or []))
            kind = sources = None
        else:
            raise ReadError(f"{path}:{number}: cannot read line: {text}")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--layer", default="M7", help="the layer of the stripes")
    parser.add_argument("--reserve", nargs=2, type=int, required=True, metavar=("TRACKS", "PERIOD"))
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    widths, routing, vias = read_tech(args.tech_lef)
    cut_layers = defaultdict(set)
    for shapes in vias.values():
        metals = {shape[0] for shape in shapes if shape[0] in widths}
        for shape in shapes:
            if shape[0] not in widths:
                cut_layers[shape[0]] |= metals
    master, block_w, block_h, block_pins = read_block(args.block_lef)
    units, tracks, components, pins, nets = read_def(args.def_file, widths, vias)
    violations = read_drc(args.drc)

    placed = [(name, x, y, orient) for name, (cell, x, y, orient) in components.items() if cell == master]
    if len(placed) != 1 or placed[0][3] != "N":
        raise ReadError(f"{args.def_file}: expected one {master} placed N, found {placed}")
    _, block_x, block_y, _ = placed[0]
    outline = (block_x, block_y, block_x + round(block_w * units), block_y + round(block_h * units))

    # Stripe tracks, on the block's own grid
    reserved, period = args.reserve
    offset, _, pitch = tracks[(args.layer, "X")]
    block_tracks = (outline[2] - outline[0] - offset) // pitch + 1
    stripes = 0
    while period * stripes + reserved <= block_tracks:
        stripes += 1
    half = round(widths[args.layer] * units / 2)

    def stripe_of(x1, x2):
        """Stripe and track of metal from x1 to x2 inside a stripe, or None.
        The track is None where the metal is not centred on one."""
        stripe = (x1 + half - outline[0] - offset) // (pitch * period)
        low = outline[0] + offset + pitch * period * stripe - half
        high = outline[0] + offset + pitch * (period * stripe + reserved - 1) + half
        if stripe < 0 or stripe >= stripes or x1 < low or x2 > high:
            return None
        track, rest = divmod((x1 + x2) // 2 - low - half, pitch)
        return stripe, None if rest or (x1 + x2) % 2 else track

    # Terminals
    def terminal_shape(term):
        owner, pin = term
        if owner == "PIN":
            return pins[pin]
        layer, x1, y1, x2, y2 = block_pins[pin]
        cell_x, cell_y = components[owner][1:3]
        return (layer, cell_x + round(x1 * units), cell_y + round(y1 * units),
                cell_x + round(x2 * units), cell_y + round(y2 * units))

    lines = [f"Trial chip route: {args.title}".rstrip(": "), ""]
    failures = []

    # Connections
    unrouted = []
    for name, net in sorted(nets.items()):
        terminals = [terminal_shape(term) for term in net["terms"]]
        if not net["shapes"] or not connected(net["shapes"], terminals, cut_layers):
            unrouted.append(name)
    lines.append(f"nets routed: {len(nets) - len(unrouted)} of {len(nets)}")
    for name in unrouted:
        lines.append(f"  not connected: {name}")
    if unrouted:
        failures.append(f"{len(unrouted)} nets not connected")

    # Violations
    lines.append(f"violations in the DRC report: {len(violations)}")
    for (kind, layer), number in sorted(Counter((v[0], v[1]) for v in violations).items()):
        over = sum(1 for v in violations if (v[0], v[1]) == (kind, layer) and
                   touch(tuple(round(c * units) for c in v[2]), outline))
        lines.append(f"  {kind} on {layer}: {number}, {over} of them over the block")
    for kind, layer, box, sources in violations[:20]:
        lines.append(f"    {kind} {layer} ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f}) "
                     f"{' '.join(sources)}")
    if violations:
        failures.append(f"{len(violations)} violations")

    # Wires over the block
    # Over the block, metal and cuts up to the stripe layer's cuts above may
    # lie only in a stripe, on the stripe layer or the cuts. The wire that
    # enters a block pin may lie inside that pin. Higher metal is left to the
    # abstract's obstructions, which the router's own check holds it to: a via
    # on a stripe's edge track puts its M8 pad up to 11 nm beyond the stripe.
    def level(layer):
        if layer in routing:
            return routing.index(layer)
        return min(routing.index(metal) for metal in cut_layers[layer]) + 0.5

    stray, above = [], Counter()
    for name, net in sorted(nets.items()):
        own = [terminal_shape(term) for term in net["terms"] if term[0] != "PIN"]
        for shape in net["shapes"]:
            layer, box = shape[0], shape[1:]
            if not overlap(box, outline):
                continue
            inside = (max(box[0], outline[0]), max(box[1], outline[1]),
                      min(box[2], outline[2]), min(box[3], outline[3]))
            if level(layer) > level(args.layer) + 0.5:
                above[name] += 1
                continue
            if level(layer) >= level(args.layer) and stripe_of(box[0], box[2]) is not None:
                if layer != args.layer:
                    above[name] += 1
                continue
            if any(pin[0] == layer and pin[1] <= inside[0] and pin[2] <= inside[1] and
                   inside[2] <= pin[3] and inside[3] <= pin[4] for pin in own):
                continue
            stray.append((name, shape))
    lines.append(f"shapes over the block outside the stripes or below {args.layer}: {len(stray)}")
    for name, (layer, *box) in stray[:20]:
        lines.append(f"  {name} {layer} " + " ".join(f"{v / units:.3f}" for v in box))
    if stray:
        failures.append(f"{len(stray)} shapes over the block outside the stripes or below {args.layer}")
    lines.append(f"shapes above {args.layer} over the block: {sum(above.values())}, "
                 f"on {len(above)} nets")

    # Feed-throughs
    # A feed-through crosses when its stripe-layer wires over the block, on
    # whichever tracks, span the block's height.
    feeds = {name: net for name, net in nets.items() if all(term[0] == "PIN" for term in net["terms"])}
    crossing, straight = 0, 0
    used = defaultdict(set)
    rows = []
    for name, net in sorted(feeds.items(), key=lambda item: natural(item[0])):
        spans, where = [], set()
        for layer, x1, y1, x2, y2 in net["shapes"]:
            if layer == args.layer and overlap((x1, y1, x2, y2), outline) and stripe_of(x1, x2):
                spans.append((max(y1, outline[1]), min(y2, outline[3])))
                if y2 - y1 > x2 - x1:
                    where.add(stripe_of(x1, x2))
        pin = pins[net["terms"][0][1]]
        pin_where = stripe_of(pin[1], pin[3])
        crossed = covers(spans, outline[1], outline[3])
        crossing += crossed
        straight += crossed and where == {pin_where}
        for stripe, track in where:
            used[stripe].add(track)
        rows.append((name, pin_where, sorted(where, key=str) if crossed else [], above[name]))
    lines.append(f"feed-throughs across the block on {args.layer} in the stripes: {crossing} of {len(feeds)}, "
                 f"{straight} of them on the track of their pins alone")
    lines.append(f"stripes used: {len(used)} ({format_ranges(sorted(used))}), "
                 f"tracks used: {sum(len(t) for t in used.values())}")
    positions = sorted({track for tracks_used in used.values() for track in tracks_used if track is not None})
    lines.append(f"track positions used in a stripe: {format_ranges(positions)} of 0 to {reserved - 1}")
    lines.append(f"  feed-through, pins' stripe/track, stripe/track over the block, shapes above {args.layer}")
    for name, pin_where, where, jogs in rows:
        text = " ".join(f"{stripe}/{track}" for stripe, track in where) or "none"
        pin_text = f"{pin_where[0]}/{pin_where[1]}" if pin_where else "off the stripes"
        lines.append(f"  {name} {pin_text} {text} {jogs}")
    if crossing != len(feeds):
        failures.append(f"{len(feeds) - crossing} feed-throughs do not cross the block in the stripes")

    # Wire by layer
    lines.append("wire length by layer (um):")
    total = Counter()
    for net in nets.values():
        total.update(net["length"])
    for layer in routing:
        if total[layer]:
            lines.append(f"  {layer} {total[layer] / units:.1f}")
    lines.append(f"  all {sum(total.values()) / units:.1f}")
    lines.append(f"vias: {sum(len(net['vias']) for net in nets.values())}")

    lines.append("")
    lines.append("result: " + ("FAIL, " + ", ".join(failures) if failures else "PASS"))
    print("\n".join(lines))
    return 1 if failures else 0


def covers(parts, low, high):
    reach = low
    for start, end in sorted(parts):
        if start > reach:
            return False
        reach = max(reach, end)
    return reach >= high


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def format_ranges(values):
    ranges, start = [], None
    for i, value in enumerate(values):
        if start is None:
            start = value
        if i + 1 == len(values) or values[i + 1] != value + 1:
            ranges.append(str(start) if start == value else f"{start} to {value}")
            start = None
    return ", ".join(ranges) or "none"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"report: cannot finish: {error!r}", file=sys.stderr)
        sys.exit(2)
