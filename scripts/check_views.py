#!/usr/bin/env python3
"""Hand-off views of the routed block against its RTL ports, DEF and corners."""

import argparse
import fnmatch
import re
import sys

results = []


def verdict(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# RTL ports

def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    header = re.search(rf"\bmodule\s+{top}\b\s*(?:import\s+[\w:*,\s]+;\s*)*"
                       r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no port list of module {top} in {path}")
    ports = {}
    direction = width = None
    for item in header.group(1).split(","):
        found = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*", item)
        if not found:
            raise ValueError(f"cannot read port declaration '{item.strip()}' in {path}")
        if found.group(1):
            direction = found.group(1)
            width = (int(found.group(2)), int(found.group(3))) if found.group(2) else None
        elif direction is None:
            raise ValueError(f"port {found.group(4)} has no direction in {path}")
        name = found.group(4)
        if width:
            low, high = min(width), max(width)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# DEF header: die and track grid

def def_header(path):
    die = None
    tracks = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = tuple(int(value) for value in found.groups())
            found = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if found:
                tracks[found.group(4)] = tuple(int(value) for value in found.groups()[:3])
    if units is None or die is None:
        raise ValueError(f"no UNITS or DIEAREA in {path}")
    return units, [value / units for value in die], tracks


# LEF

def lef_statements(path):
    text = re.sub(r"#[^\n]*", " ", open(path).read())
    return [statement.split() for statement in re.split(r";|\n", text) if statement.strip()]


def tech_layers(path):
    text = re.sub(r"#[^\n]*", " ", open(path).read())
    layers = []
    widths = {}
    spacings = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"\bTYPE\s+ROUTING\b", body):
            layers.append(name)
        found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if found:
            widths[name] = float(found.group(1))
        found = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if found:
            spacings[name] = float(found.group(1))
    if not layers:
        raise ValueError(f"no routing layers in {path}")
    return layers, widths, spacings


# Area of the union of boxes, each clipped to the span x0 to x1
def union_area(boxes, x0, x1):
    clipped = [(max(box[0], x0), box[1], min(box[2], x1), box[3]) for box in boxes if box[0] < x1 and box[2] > x0]
    edges = sorted({box[0] for box in clipped} | {box[2] for box in clipped})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


def abstract(path, top):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    inside = None
    for words in lef_statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            inside = words[1]
        elif inside != top:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            pin = None
            layer = None
            macro["obstructions"] = {}
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if pin is not None:
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif keyword == "END" and len(words) == 2 and words[1] == top:
            inside = None
    if "size" not in macro:
        raise ValueError(f"no MACRO {top} with a SIZE in {path}")
    return macro


# Liberty

LIBERTY_TOKEN = re.compile(r'\\\s*\n|\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(open(path).read())
              if token.strip() and not token.startswith("/*") and not token.startswith("\\")]
    position = 0

    def group_body():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attributes"][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}' in {path}")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group_body()
                position += 1
                child["type"] = name
                child["arguments"] = arguments
                node["groups"].append(child)
            else:
                node["attributes"].setdefault(name, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return node

    root = group_body()
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if not libraries:
        raise ValueError(f"no library group in {path}")
    return libraries[0]


def children(node, kind):
    return [group for group in node["groups"] if group["type"] == kind]


def liberty_cell(path, top):
    library = liberty(path)
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [top]]
    if not cells:
        raise ValueError(f"no cell {top} in {path}")
    pins = {}
    for pin in children(cells[0], "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in children(cells[0], "bus"):
        for pin in children(bus, "pin"):
            pin.setdefault("bus_direction", bus["attributes"].get("direction"))
            pins[pin["arguments"][0]] = pin
    return library, pins


def direction(pin):
    return pin["attributes"].get("direction") or pin.get("bus_direction")


def arcs(pin, clock, kind):
    return [timing for timing in children(pin, "timing")
            if timing["attributes"].get("related_pin") == clock
            and timing["attributes"].get("timing_type") == kind]


def first_value(table):
    values = table["attributes"].get("values")
    if not values:
        raise ValueError("table without values")
    return float(values[0].split(",")[0])


# Late clock-to-output of a pin, at the sharpest clock edge and the lightest load. The model writes the early
# arcs with an sdf_cond, so the late ones are those without.
def clock_to_output(pin, clock):
    late = [timing for timing in arcs(pin, clock, "rising_edge") if "sdf_cond" not in timing["attributes"]]
    delays = [first_value(table) for timing in late for table in timing["groups"]
              if table["type"] in ("cell_rise", "cell_fall")]
    return max(delays) if delays else None


# Every arc of the cell as (port, related clock, timing type), with the early ones marked
def arc_keys(pins):
    keys = set()
    for name, pin in pins.items():
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            early = " early" if "sdf_cond" in timing["attributes"] else ""
            for related in timing["attributes"].get("related_pin", "").split():
                keys.add((name, related, kind + early))
    return keys


def related_to(pins, port):
    return sorted(name for name, pin in pins.items() for timing in children(pin, "timing")
                  if port in timing["attributes"].get("related_pin", "").split())


def minimum_period(pin, clock):
    periods = [first_value(table) for timing in arcs(pin, clock, "minimum_period") for table in timing["groups"]]
    return max(periods) if periods else None


def judge(args):
    ports = rtl_ports(args.rtl, args.top)
    units, die, tracks = def_header(args.def_file)
    layers, widths, spacings = tech_layers(args.tech_lef)
    macro = abstract(args.lef, args.top)
    views = {"slow": liberty_cell(args.slow, args.top), "fast": liberty_cell(args.fast, args.top)}
    if args.typ:
        views["typ"] = liberty_cell(args.typ, args.top)

    # LEF pins against the RTL
    lef_direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [name for name in ports if name not in signal_pins]
    wrong = [name for name, way in ports.items()
             if name in signal_pins and signal_pins[name]["direction"] != lef_direction[way]]
    extra = [name for name in signal_pins if name not in ports]
    verdict("lef_pins", not (missing or wrong or extra),
            f"{len(ports)} RTL ports, {len(signal_pins)} signal pins; {len(missing)} missing"
            f"{' (' + sample(missing) + ')' if missing else ''}, {len(wrong)} of the wrong direction"
            f"{' (' + sample(wrong) + ')' if wrong else ''}, {len(extra)} not in the RTL"
            f"{' (' + sample(extra) + ')' if extra else ''}")

    # Pin layers by edge
    width, height = macro["size"]
    west_east, north_south = args.edge_layers
    misplaced = []
    for name, pin in signal_pins.items():
        shapes = pin["shapes"]
        on_edge = [(layer, box) for layer, box in shapes
                   if box[0] <= 1e-6 or box[2] >= width - 1e-6 or box[1] <= 1e-6 or box[3] >= height - 1e-6]
        if not on_edge or any((layer != west_east) if (box[0] <= 1e-6 or box[2] >= width - 1e-6)
                              else (layer != north_south) for layer, box in on_edge):
            misplaced.append(name)
    verdict("lef_edges", not misplaced,
            f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins at the die edge, on {west_east} "
            f"west and east, {north_south} north and south"
            f"{'; misplaced: ' + sample(misplaced) if misplaced else ''}")

    # Supply pins
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supplies.values())
    off_layer = [name for name, pin in supplies.items()
                 if not pin["shapes"] or any(layer != args.supply_layer for layer, _ in pin["shapes"])]
    buried = {name for name, pin in supplies.items()
              for layer, box in pin["shapes"]
              if any(box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]
                     for other in macro["obstructions"].get(layer, []))}
    listed = ", ".join("%s %s %d shapes" % (name, pin["use"], len(pin["shapes"]))
                       for name, pin in sorted(supplies.items()))
    verdict("lef_supplies", uses == ["GROUND", "POWER"] and not off_layer and not buried,
            f"{listed or 'no supply pins'} on {args.supply_layer}; {len(off_layer)} with shapes elsewhere, "
            f"{len(buried)} under obstructions")

    # Size
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    origin = macro.get("origin", (0.0, 0.0))
    verdict("lef_size", abs(width - die_width) < 0.5 / units and abs(height - die_height) < 0.5 / units
            and origin == (0.0, 0.0),
            f"LEF {width:g} x {height:g} um, DEF die {die_width:g} x {die_height:g} um")

    # Obstructions and the reserved stripes
    # A stripe is free with one spacing either side, so the chip's wires on its edge tracks can be used.
    obstructions = macro["obstructions"]
    layer = args.reserved_layer
    if layer not in tracks or layer not in widths or layer not in spacings or layer not in layers:
        verdict("lef_obstructions", False,
                f"no {layer} tracks in the DEF, or no width or spacing in the technology LEF")
    else:
        origin_x, count, step = tracks[layer]
        track_x = [(origin_x + index * step) / units for index in range(count)]
        wire = widths[layer]
        spacing = spacings[layer]
        reserve, period = args.reserve
        free = [(track_x[first] - wire / 2 - spacing, track_x[first + reserve - 1] + wire / 2 + spacing)
                for first in range(0, count - reserve + 1, period)]
        hit = {index for index, (left, right) in enumerate(free)
               for box in obstructions.get(layer, []) if box[0] < right - 1e-6 and box[2] > left + 1e-6}
        spans = []
        left = die[0]
        for low, high in free:
            if low > left:
                spans.append((left, low))
            left = max(left, high)
        if left < die[2]:
            spans.append((left, die[2]))
        coverage = {}
        for name in layers[:layers.index(layer) + 1]:
            region = spans if name == layer else [(die[0], die[2])]
            wanted = sum((high - low) * die_height for low, high in region)
            covered = sum(union_area(obstructions.get(name, []), low, high) for low, high in region)
            coverage[name] = 100 * covered / wanted
        short = [f"{name} {share:.1f}%" for name, share in coverage.items() if share < 99.99]
        verdict("lef_obstructions", bool(free) and not hit and not short,
                f"{len(free)} {layer} stripes of {reserve} in {period} tracks, {len(hit)} with an obstruction within "
                f"{spacing:g} um; {', '.join(coverage)} obstructed outside them"
                f"{' except ' + ', '.join(short) if short else ''}")

    # Liberty pins against the RTL
    for corner, (library, pins) in views.items():
        missing = [name for name in ports if name not in pins]
        wrong = [name for name, way in ports.items() if name in pins and direction(pins[name]) != way]
        extra = [name for name in pins if name not in ports]
        operating = f"{library['attributes'].get('nom_voltage')} V, {library['attributes'].get('nom_temperature')} C"
        verdict(f"lib_pins_{corner}", not (missing or wrong or extra),
                f"{len(pins)} pins at {operating}; {len(missing)} missing"
                f"{' (' + sample(missing) + ')' if missing else ''}, {len(wrong)} of the wrong direction"
                f"{' (' + sample(wrong) + ')' if wrong else ''}, {len(extra)} not in the RTL"
                f"{' (' + sample(extra) + ')' if extra else ''}")

    units_seen = {library["attributes"].get("time_unit") for library, _ in views.values()}
    if len(units_seen) != 1:
        verdict("lib_units", False, f"time units differ: {sample(units_seen)}")

    # Setup at the slow corner and hold at the fast one, on every input of the clock's interfaces
    patterns = args.clock_ports.split()
    clocked = [name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    inputs = [name for name in clocked if ports[name] == "input"]
    outputs = [name for name in clocked if ports[name] == "output"]
    for corner, kind in (("slow", "setup_rising"), ("fast", "hold_rising")):
        pins = views[corner][1]
        without = [name for name in inputs if name not in pins or not arcs(pins[name], args.clock, kind)]
        verdict(f"{kind.split('_')[0]}_{corner}", bool(inputs) and not without,
                f"{len(inputs) - len(without)} of {len(inputs)} {args.clock} inputs ({' '.join(patterns)}) have "
                f"{kind} arcs{'; without: ' + sample(without) if without else ''}")

    # Ports without arcs
    for port in args.no_arcs:
        found = []
        for corner, (library, pins) in views.items():
            if port not in pins:
                found.append(f"{corner} has no pin {port}")
                continue
            own = len(children(pins[port], "timing"))
            others = related_to(pins, port)
            if own or others:
                found.append(f"{corner} {own} timing groups on {port}"
                             + (f", arcs related to it on {sample(others, 3)}" if others else ""))
        verdict(f"no_arcs_{port}", not found, f"{port} in {', '.join(views)}: "
                + ("; ".join(found) if found else "pin kept, no arc on it or to it"))

    # Arcs by clock in every corner
    # A port with arcs to two clocks is taken clock by clock here and below, so one clock's arc can't stand in
    # for the other's.
    clocks = sorted({name for name, pin in views["slow"][1].items() if pin["attributes"].get("clock") == "true"})
    keys = {corner: arc_keys(pins) for corner, (library, pins) in views.items()}
    every = set.union(*keys.values())
    uneven = []
    for key in sorted(every):
        present = [corner for corner, found in keys.items() if key in found]
        if len(present) < len(keys):
            uneven.append(f"{key[0]} {key[2]} {key[1]} (in {', '.join(present)})")
    by_port = {}
    for port, clock, kind in every:
        if clock in clocks:
            by_port.setdefault(port, set()).add(clock)
    two = sorted(port for port, found in by_port.items() if len(found) > 1)
    verdict("lib_arcs", not uneven,
            f"{len(every)} arcs, each in every corner{'' if not uneven else ' except ' + str(len(uneven))}; "
            f"ports with arcs to two clocks: {len(two)}{' (' + sample(two) + ')' if two else ''}"
            f"{'; only in some corners: ' + sample(uneven, 3) if uneven else ''}")

    # Corners in order: clock-to-output of every output, clock by clock, and the minimum period
    order = [corner for corner in ("fast", "typ", "slow") if corner in views]
    launched = sorted({(clock, port) for port, clock, kind in every if kind == "rising_edge" and clock in clocks})
    unordered = []
    missing = [name for name in outputs if (args.clock, name) not in launched]
    gaps = {}
    for clock, name in launched:
        delays = [clock_to_output(views[corner][1][name], clock) if name in views[corner][1] else None
                  for corner in order]
        if None in delays:
            missing.append(f"{name} {clock}")
        elif any(early >= late for early, late in zip(delays, delays[1:])):
            unordered.append(f"{name} {clock} {'/'.join(f'{delay:g}' for delay in delays)}")
        else:
            gaps.setdefault(clock, []).append(delays[-1] - delays[0])
    verdict("clock_to_output", bool(outputs) and not missing and not unordered,
            f"{sum(len(found) for found in gaps.values())} of {len(launched)} output arcs with {' < '.join(order)} "
            f"late clock-to-output ("
            + ", ".join(f"{clock} {len(found)}, slow minus fast {min(found):.1f} to {max(found):.1f} ps"
                        for clock, found in sorted(gaps.items())) + ")"
            f"{'; without an arc: ' + sample(missing) if missing else ''}"
            f"{'; out of order (' + '/'.join(order) + ' ps): ' + sample(unordered) if unordered else ''}")

    periods = {}
    for name in clocks:
        periods[name] = [minimum_period(views[corner][1][name], name) if name in views[corner][1] else None
                         for corner in order]
    bad = [name for name, values in periods.items()
           if None in values or any(early >= late for early, late in zip(values, values[1:]))]
    verdict("minimum_period", bool(clocks) and not bad,
            "; ".join(f"{name} {' / '.join('none' if value is None else f'{value:.1f}' for value in values)} ps"
                      for name, values in periods.items()) + f" ({' / '.join(order)})")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--typ")
    parser.add_argument("--reserved-layer", required=True)
    parser.add_argument("--reserve", nargs=2, type=int, required=True, metavar=("TRACKS", "PERIOD"))
    parser.add_argument("--edge-layers", nargs=2, required=True, metavar=("WEST_EAST", "NORTH_SOUTH"))
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--clock-ports", required=True, help="patterns of the ports timed on --clock")
    parser.add_argument("--no-arcs", nargs="*", default=[], metavar="PORT",
                        help="ports that must keep their pin but carry no arc, in every corner")
    args = parser.parse_args()
    try:
        judge(args)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL read: {error}")
        print("views-check: FAIL (an input could not be read)")
        sys.exit(1)


if __name__ == "__main__":
    main()
