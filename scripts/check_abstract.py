#!/usr/bin/env python3
"""LEF abstract of the routed block against the block's DEF and GDS."""

import argparse
import re
import sys
from collections import Counter
from fractions import Fraction

SUPPLY_USES = ("POWER", "GROUND")
results = []


def verdict(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def listed(names):
    return f" ({sample(names)})" if names else ""


def micron(value):
    text = f"{float(value):.6f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def box_text(box):
    return " ".join(micron(value) for value in box)


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shifted(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def number(text, where):
    try:
        return Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise ValueError(f"{where}: '{text}' is not a number")


# LEF abstract
# Every line is one statement, as the abstract writer puts them. A statement
# this reader does not know, or one spread over two lines, stops the check.

def read_lef(path, top):
    lef = {"units": None, "macros": [], "size": None, "origin": None, "foreign": None,
           "pins": {}, "obstructions": [], "ended": False}
    state = "library"
    pin = port = None
    with open(path) as handle:
        for number_of_line, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number_of_line}"
            words = line.split()
            keyword = words[0]
            closed = words[-1] == ";"
            body = words[1:-1] if closed else words[1:]

            def unread():
                raise ValueError(f"{where}: cannot read '{line}'")

            if lef["ended"]:
                unread()
            if state == "library":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed and len(body) == 1:
                    pass
                elif keyword == "UNITS" and len(words) == 1:
                    state = "units"
                elif keyword == "MACRO" and len(words) == 2:
                    lef["macros"].append(words[1])
                    if words[1] != top:
                        raise ValueError(f"{where}: MACRO {words[1]} besides {top}")
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    lef["ended"] = True
                else:
                    unread()
            elif state == "units":
                if keyword == "DATABASE" and closed and len(body) == 2 and body[0] == "MICRONS":
                    lef["units"] = int(body[1])
                elif words == ["END", "UNITS"]:
                    state = "library"
                else:
                    unread()
            elif state == "macro":
                if keyword == "FOREIGN" and closed and len(body) in (1, 3, 4):
                    point = tuple(number(value, where) for value in body[1:3]) if len(body) > 1 else (0, 0)
                    lef["foreign"] = (body[0], point, body[3] if len(body) == 4 else "N")
                elif keyword in ("CLASS", "SYMMETRY", "SITE") and closed and body:
                    pass
                elif keyword == "SIZE" and closed and len(body) == 3 and body[1] == "BY":
                    lef["size"] = (number(body[0], where), number(body[2], where))
                elif keyword == "ORIGIN" and closed and len(body) == 2:
                    lef["origin"] = (number(body[0], where), number(body[1], where))
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in lef["pins"]:
                        raise ValueError(f"{where}: pin {words[1]} given twice")
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    lef["pins"][words[1]] = pin
                    state = "pin"
                elif keyword == "OBS" and len(words) == 1:
                    state = "obstruction"
                elif words == ["END", top]:
                    state = "library"
                else:
                    unread()
            elif state == "pin":
                if keyword == "DIRECTION" and closed and len(body) == 1:
                    pin["direction"] = body[0]
                elif keyword == "USE" and closed and len(body) == 1:
                    pin["use"] = body[0]
                elif (keyword == "SHAPE" or keyword.startswith("ANTENNA")) and closed and body:
                    pass
                elif keyword == "PORT" and len(words) == 1:
                    port = None
                    state = "port"
                elif words == ["END", pin["name"]]:
                    if not pin["shapes"]:
                        raise ValueError(f"{where}: pin {pin['name']} has no shape")
                    state = "macro"
                else:
                    unread()
            elif state == "port":
                if keyword == "LAYER" and closed and len(body) == 1:
                    port = body[0]
                elif keyword == "RECT" and closed and len(body) == 4 and port:
                    pin["shapes"].append((port, normal(*(number(value, where) for value in body))))
                elif words == ["END"]:
                    state = "pin"
                else:
                    unread()
            elif state == "obstruction":
                if keyword == "LAYER" and closed and body:
                    statement = {"layer": body[0], "rule_width": None, "shapes": 0}
                    options = body[1:]
                    while options:
                        if options[0] == "EXCEPTPGNET":
                            options = options[1:]
                        elif options[0] in ("DESIGNRULEWIDTH", "SPACING") and len(options) >= 2:
                            value = number(options[1], where)
                            if options[0] == "DESIGNRULEWIDTH":
                                statement["rule_width"] = value
                            options = options[2:]
                        else:
                            unread()
                    lef["obstructions"].append(statement)
                elif keyword in ("RECT", "POLYGON") and closed and len(body) >= 4 and lef["obstructions"]:
                    lef["obstructions"][-1]["shapes"] += 1
                elif words == ["END"]:
                    state = "macro"
                else:
                    unread()
    if not lef["ended"]:
        raise ValueError(f"{path}: no END LIBRARY, the file is cut short")
    if not lef["macros"] or lef["size"] is None or not lef["pins"]:
        raise ValueError(f"{path}: no MACRO {top} with a SIZE and pins")
    if lef["units"] is None:
        raise ValueError(f"{path}: no UNITS DATABASE MICRONS")
    return lef


# Minimum width of a layer in the technology LEF
# MINWIDTH where the layer gives it, else its WIDTH, which LEF takes as the
# minimum then. Only a line that holds one value and closes the statement
# counts, so the WIDTH rows of spacing tables and properties are left out.

def read_min_width(path, layer):
    text = open(path).read()
    found = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*$(.*?)^\s*END\s+{re.escape(layer)}\s*$", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no LAYER {layer}")
    values = {}
    for keyword in ("MINWIDTH", "WIDTH"):
        given = re.findall(rf"^\s*{keyword}\s+(\S+)\s*;", found.group(1), re.M)
        if len(given) > 1:
            raise ValueError(f"{path}: layer {layer} gives {keyword} {len(given)} times")
        if given:
            values[keyword] = number(given[0], f"{path}: layer {layer} {keyword}")
    if not values:
        raise ValueError(f"{path}: layer {layer} has no WIDTH or MINWIDTH")
    keyword = "MINWIDTH" if "MINWIDTH" in values else "WIDTH"
    return values[keyword], keyword


# DEF header and PINS section
# The DEF is read only up to the end of PINS, which is all this check needs.

# Pin shape about its placement point for each orientation, as OpenROAD's DEF
# reader places it
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_header(path, line, layout):
    found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
    if found:
        layout["design"] = found.group(1)
    found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
    if found:
        layout["units"] = int(found.group(1))
    if re.match(r"\s*DIEAREA\b", line):
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
            raise ValueError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
        layout["die"] = (xs[0], ys[0], xs[1], ys[1])
    found = re.match(r"\s*TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
    if found:
        layout["tracks"].setdefault((found.group(1), found.group(3)), int(found.group(2)))
    found = re.match(r"\s*ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+1\s+STEP\s+(\d+)", line)
    if found and layout["site"] is None:
        layout["site"] = int(found.group(1))


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "tracks": {}, "site": None, "pins": {}}
    declared = None
    text = []
    header = True
    with open(path) as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"\s*PINS\s+(\d+)\s*;\s*$", line)
                if found:
                    declared = int(found.group(1))
                elif re.match(r"\s*(SPECIALNETS|NETS|END\s+DESIGN)\b", line):
                    break
                elif re.match(r"\s*COMPONENTS\b", line):
                    header = False
                elif header:
                    read_header(path, line, layout)
            elif re.match(r"\s*END\s+PINS\s*$", line):
                break
            else:
                text.append(line)
        else:
            if declared is not None:
                raise ValueError(f"{path}: no END PINS")
    if layout["units"] is None or layout["die"] is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA before the components")
    if declared is None:
        raise ValueError(f"{path}: no PINS section")
    units = layout["units"]

    statements = " ".join(text).split(";")
    if statements[-1].strip():
        raise ValueError(f"{path}: PINS ends in an unfinished statement '{statements[-1].strip()[:80]}'")
    for statement in statements[:-1]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"{path}: cannot read pin statement '{statement.strip()[:80]}'")
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        position = 2

        def unread():
            raise ValueError(f"{path}: pin {pin['name']}: cannot read '{' '.join(words[position:position + 8])}'")

        def point(at):
            if words[at] != "(" or words[at + 3] != ")":
                unread()
            return int(words[at + 1]), int(words[at + 2])

        while position < len(words):
            if words[position] != "+":
                unread()
            keyword = words[position + 1] if position + 1 < len(words) else ""
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[position + 2]
                position += 3
            elif keyword == "SPECIAL":
                position += 2
            elif keyword == "PORT":
                port = {"shapes": [], "placed": None}
                pin["ports"].append(port)
                position += 2
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "placed": None}
                    pin["ports"].append(port)
                low, high = point(position + 3), point(position + 7)
                port["shapes"].append((words[position + 2], low + high))
                position += 11
            elif keyword in ("PLACED", "FIXED", "COVER") and port is not None:
                orientation = words[position + 6] if position + 6 < len(words) else ""
                if orientation not in ORIENTATIONS:
                    unread()
                port["placed"] = (point(position + 2), orientation)
                position += 7
            else:
                unread()
        if not pin["ports"] or any(not port["shapes"] or port["placed"] is None for port in pin["ports"]):
            raise ValueError(f"{path}: pin {pin['name']} has a port without a shape or a placement")

        shapes = []
        for port in pin["ports"]:
            (x, y), orientation = port["placed"]
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                box = normal(ax + x - layout["die"][0], ay + y - layout["die"][1],
                             bx + x - layout["die"][0], by + y - layout["die"][1])
                shapes.append((layer, tuple(Fraction(value, units) for value in box)))
        pin["shapes"] = shapes
        if pin["name"] in layout["pins"]:
            raise ValueError(f"{path}: pin {pin['name']} given twice")
        layout["pins"][pin["name"]] = pin
    if len(layout["pins"]) != declared:
        raise ValueError(f"{path}: PINS declares {declared} pins and holds {len(layout['pins'])}")
    return layout


# GDS through KLayout
# The layer numbers come from the LEF/DEF layer map of the platform's KLayout
# technology, the map that the GDS merge step writes with.

def read_layer_map(path):
    text = open(path).read()
    section = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    if not section:
        raise ValueError(f"{path}: no lefdef section")
    mapping = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", section.group(1), re.S)
    outline = re.search(r"<cell-outline-layer>\s*(\S+?)\s*</cell-outline-layer>", section.group(1))
    names = re.search(r"<net-property-name>\s*#(\d+)\s*</net-property-name>", section.group(1))
    if not mapping or not outline or not names:
        raise ValueError(f"{path}: no layer map, cell outline layer or net property name in the lefdef section")
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'\s*(\S+)\s*:\s*(\d+)/(\d+)\s*'", mapping.group(1))}
    if outline.group(1) not in layers:
        raise ValueError(f"{path}: outline layer {outline.group(1)} is not in the layer map")
    return layers, outline.group(1), int(names.group(1))


def read_gds(path, layer_map):
    import klayout.db as db

    layers, outline_name, net_key = read_layer_map(layer_map)
    layout = db.Layout()
    layout.read(path)
    scale = Fraction(layout.dbu).limit_denominator(10 ** 9)
    tops = layout.top_cells()
    gds = {"db": db, "layout": layout, "scale": scale, "layers": layers, "outline_name": outline_name,
           "tops": [cell.name for cell in tops]}
    if len(tops) != 1:
        return gds
    top = tops[0]
    gds["top"] = top
    gds["extent"] = top.bbox()

    def index(name):
        if name not in layers:
            raise ValueError(f"{layer_map}: no layer {name} in the layer map")
        found = layout.find_layer(*layers[name])
        return found

    gds["index"] = index

    # Shapes of the top cell with their net name
    def shapes(name):
        found = index(name)
        listed_shapes = []
        if found is None:
            return listed_shapes
        for shape in top.shapes(found).each():
            net = shape.property(net_key)
            if shape.is_text():
                listed_shapes.append(("text", shape.text_string, db.Point(shape.text.x, shape.text.y)))
            else:
                polygon = shape.polygon
                listed_shapes.append(("box" if polygon.is_box() else "polygon", net, polygon.bbox()))
        return listed_shapes

    gds["shapes"] = shapes
    gds["outline"] = shapes(outline_name)
    return gds


def gds_box(gds, box, dx, dy):
    scale = gds["scale"]
    return (box.left * scale + dx, box.bottom * scale + dy, box.right * scale + dx, box.top * scale + dy)


def gds_point(gds, point, dx, dy):
    return (point.x * gds["scale"] + dx, point.y * gds["scale"] + dy)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Pins against pins

def compare_pins(lef_pins, def_pins):
    wrong_layer, wrong_size, moved, wrong_kind = [], [], [], []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes = Counter(lef_pins[name]["shapes"])
        def_shapes = Counter(def_pins[name]["shapes"])
        if (lef_pins[name]["direction"], lef_pins[name]["use"]) != (def_pins[name]["direction"], def_pins[name]["use"]):
            wrong_kind.append(name)
        if lef_shapes == def_shapes:
            continue
        if {layer for layer, _ in lef_shapes} != {layer for layer, _ in def_shapes}:
            wrong_layer.append(name)
        elif (Counter((layer, box[2] - box[0], box[3] - box[1]) for layer, box in lef_shapes.elements())
              != Counter((layer, box[2] - box[0], box[3] - box[1]) for layer, box in def_shapes.elements())):
            wrong_size.append(name)
        else:
            moved.append(name)
    return wrong_layer, wrong_size, moved, wrong_kind


def judge(args):
    for path in (args.lef, args.def_file, args.gds, args.layer_map, args.tech_lef):
        open(path, "rb").close()
    lef = read_lef(args.lef, args.top)
    rule_width, rule_keyword = read_min_width(args.tech_lef, args.rule_width_layer)
    layout = read_def(args.def_file)
    gds = read_gds(args.gds, args.layer_map)

    origin = lef["origin"] or (Fraction(0), Fraction(0))
    lef_pins = {}
    for name, pin in lef["pins"].items():
        lef_pins[name] = dict(pin, shapes=[(layer, shifted(box, *origin)) for layer, box in pin["shapes"]])
    def_pins = layout["pins"]

    # Signal pins against the DEF
    lef_signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES}
    def_signal = {name: pin for name, pin in def_pins.items() if pin["use"] not in SUPPLY_USES}
    only_lef = set(lef_signal) - set(def_signal)
    only_def = set(def_signal) - set(lef_signal)
    wrong_layer, wrong_size, moved, wrong_kind = compare_pins(lef_signal, def_signal)
    shapes = sum(len(pin["shapes"]) for pin in lef_signal.values())
    layers = Counter(layer for pin in lef_signal.values() for layer, _ in pin["shapes"])
    verdict("signal_pins", bool(lef_signal) and not (only_lef or only_def or wrong_layer or wrong_size or moved
                                                     or wrong_kind),
            f"{len(lef_signal)} LEF and {len(def_signal)} DEF signal pins, {shapes} LEF shapes "
            f"({', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}); "
            f"{len(only_lef)} only in the LEF{listed(only_lef)}, {len(only_def)} only in the DEF{listed(only_def)}, "
            f"{len(wrong_layer)} on another layer{listed(wrong_layer)}, {len(wrong_size)} of another size"
            f"{listed(wrong_size)}, {len(moved)} moved{listed(moved)}, {len(wrong_kind)} of another direction or use"
            f"{listed(wrong_kind)}")

    # Supply pins against the DEF
    lef_supply = {name: pin for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES}
    def_supply = {name: pin for name, pin in def_pins.items() if pin["use"] in SUPPLY_USES}
    only_lef = set(lef_supply) - set(def_supply)
    only_def = set(def_supply) - set(lef_supply)
    extra_lef = []
    extra_def = []
    for name in sorted(set(lef_supply) & set(def_supply)):
        lef_shapes = Counter(lef_supply[name]["shapes"])
        def_shapes = Counter(def_supply[name]["shapes"])
        extra_lef += [f"{name} {layer} {box_text(box)}" for layer, box in (lef_shapes - def_shapes).elements()]
        extra_def += [f"{name} {layer} {box_text(box)}" for layer, box in (def_shapes - lef_shapes).elements()]
    _, _, _, wrong_kind = compare_pins(lef_supply, def_supply)
    summary = ", ".join(f"{name} {pin['use']} {len(pin['shapes'])}" for name, pin in sorted(lef_supply.items()))
    verdict("supply_pins", len(lef_supply) >= 2 and not (only_lef or only_def or extra_lef or extra_def or wrong_kind),
            f"LEF {summary or 'none'} rectangles; {len(only_lef)} pins only in the LEF{listed(only_lef)}, "
            f"{len(only_def)} only in the DEF{listed(only_def)}; {len(extra_lef)} LEF rectangles not in the DEF"
            f"{listed(extra_lef)}, {len(extra_def)} DEF rectangles not in the LEF{listed(extra_def)}, "
            f"{len(wrong_kind)} of another direction or use{listed(wrong_kind)}")

    # Outline against the DEF die and the GDS boundary
    problems = []
    units = layout["units"]
    die = tuple(Fraction(value, units) for value in layout["die"])
    width, height = lef["size"]
    if layout["design"] != args.top:
        problems.append(f"DEF design {layout['design']}")
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        problems.append("SIZE is not the die")
    if origin != (-die[0], -die[1]):
        problems.append(f"ORIGIN is not {micron(-die[0])} {micron(-die[1])}")
    foreign = lef["foreign"]
    if foreign is None:
        problems.append("no FOREIGN")
        foreign = (None, (Fraction(0), Fraction(0)), "N")
    elif foreign[0] != args.top or foreign[2] != "N":
        problems.append(f"FOREIGN {foreign[0]} {foreign[2]}")
    offset = (foreign[1][0] + origin[0], foreign[1][1] + origin[1])
    outline = (Fraction(0), Fraction(0), width, height)
    outline_layer = f"{gds['outline_name']} {'/'.join(map(str, gds['layers'][gds['outline_name']]))}"
    if len(gds["tops"]) != 1:
        problems.append(f"GDS top cells {sample(gds['tops']) or 'none'}")
        gds_text = "no single top cell"
    else:
        if gds["tops"][0] != foreign[0]:
            problems.append(f"GDS top cell {gds['tops'][0]} is not the FOREIGN cell")
        boxes = [gds_box(gds, box, *offset) for kind, _, box in gds["outline"] if kind == "box"]
        extent = gds_box(gds, gds["extent"], *offset) if not gds["extent"].empty() else None
        if len(boxes) != 1 or len(gds["outline"]) != 1:
            problems.append(f"{len(gds['outline'])} shapes on {outline_layer} in the GDS top cell, not one box")
        else:
            if boxes[0] != outline:
                problems.append("GDS boundary is not the LEF outline")
            if shifted(boxes[0], -offset[0], -offset[1]) != die:
                problems.append("GDS boundary is not the DEF die")
        if extent != outline:
            problems.append("GDS extent is not the LEF outline")
        gds_text = (f"GDS top cell {gds['tops'][0]}, boundary on {outline_layer} "
                    f"{' and '.join(box_text(box) for box in boxes) or 'none'}, extent "
                    f"{box_text(extent) if extent else 'empty'}")
    verdict("outline", not problems,
            f"LEF {args.top} SIZE {micron(width)} BY {micron(height)}, ORIGIN {micron(origin[0])} {micron(origin[1])}"
            f"{'' if lef['origin'] else ' (not given)'}, FOREIGN {foreign[0]} {micron(foreign[1][0])} "
            f"{micron(foreign[1][1])}; DEF DIEAREA {box_text(die)}; {gds_text}"
            f"{'; ' + '; '.join(problems) if problems else ''}")

    # Design-rule width of the obstructions on the stripe layer
    # The chip's detailed router spaces its wires from an obstruction as from
    # metal of the obstruction's width unless the statement gives another.
    layer = args.rule_width_layer
    statements = [statement for statement in lef["obstructions"] if statement["layer"] == layer]
    missing = [statement for statement in statements if statement["rule_width"] is None]
    other = [statement for statement in statements
             if statement["rule_width"] is not None and statement["rule_width"] != rule_width]
    empty = [statement for statement in statements if not statement["shapes"]]
    others = sorted({statement["layer"] for statement in lef["obstructions"]
                     if statement["layer"] != layer and statement["rule_width"] is not None})
    verdict("obstruction_width", bool(statements) and not (missing or other or empty),
            f"{len(statements) - len(missing) - len(other)} of {len(statements)} OBS statements on {layer} carry "
            f"DESIGNRULEWIDTH {micron(rule_width)}, the {layer} minimum width of the technology LEF "
            f"({rule_keyword}), over {sum(statement['shapes'] for statement in statements)} rectangles; "
            f"{len(missing)} without it, {len(other)} with another width"
            f"{listed([micron(statement['rule_width']) for statement in other])}, {len(empty)} without a rectangle; "
            f"other layers with a width: {', '.join(others) or 'none'}")

    if len(gds["tops"]) != 1:
        verdict("gds_supply", False, "no single top cell in the GDS")
        verdict("gds_signal", False, "no single top cell in the GDS")
        return

    # Supply pins against the GDS straps
    # A strap's net is the net property that the merge step writes on every
    # shape, and the one label of each net must sit on a pin shape of that net.
    layer = args.supply_layer
    drawn = gds["shapes"](layer)
    pinned = gds["shapes"](f"{layer}.PIN")
    labels = gds["shapes"](f"{layer}.LABEL")
    not_box = [f"{layer} {box_text(gds_box(gds, box, *offset))}" for kind, _, box in drawn + pinned if kind == "polygon"]
    unnamed = [f"{layer} {box_text(gds_box(gds, box, *offset))}" for kind, net, box in drawn + pinned
               if kind != "text" and not net]
    strap = Counter((net, gds_box(gds, box, *offset)) for kind, net, box in drawn if kind == "box" and net)
    pin_shape = Counter((net, gds_box(gds, box, *offset)) for kind, net, box in pinned if kind == "box" and net)
    wanted = Counter((name, box) for name, pin in lef_supply.items() for shape_layer, box in pin["shapes"]
                     if shape_layer == layer)
    off_layer = [name for name, pin in lef_supply.items() for shape_layer, _ in pin["shapes"] if shape_layer != layer]
    missing_strap = [f"{net} {box_text(box)}" for net, box in (wanted - strap).elements()]
    missing_pin = [f"{net} {box_text(box)}" for net, box in (wanted - pin_shape).elements()]
    extra_strap = [f"{net} {box_text(box)}" for net, box in (strap - wanted).elements()]
    extra_pin = [f"{net} {box_text(box)}" for net, box in (pin_shape - wanted).elements()]
    label_nets = Counter(text for _, text, _ in labels)
    astray = [text for _, text, position in labels
              if not any(kind == "box" and net == text and box.contains(position) for kind, net, box in pinned)]
    unlabelled = [name for name in lef_supply if name not in label_nets]

    # Every M9 shape of the hierarchy, via pads included, inside the pins
    db = gds["db"]
    scale = gds["scale"]
    pins_region = db.Region()
    for _, box in wanted.elements():
        corners = [(value - shift) / scale for value, shift in zip(box, offset + offset)]
        pins_region.insert(db.Box(int(corners[0] // 1), int(corners[1] // 1), -int(-corners[2] // 1),
                                  -int(-corners[3] // 1)))
    found = gds["index"](layer)
    everything = db.Region(gds["top"].begin_shapes_rec(found)) if found is not None else db.Region()
    in_cells = 0
    if found is not None:
        shapes_in_cells = gds["top"].begin_shapes_rec(found)
        while not shapes_in_cells.at_end():
            in_cells += shapes_in_cells.cell_index() != gds["top"].cell_index()
            shapes_in_cells.next()
    outside = (everything - pins_region).area() * scale * scale
    nets = Counter(net for net, _ in strap.elements())
    verdict("gds_supply", bool(wanted) and not (not_box or unnamed or off_layer or missing_strap or missing_pin
                                                or extra_strap or extra_pin or astray or unlabelled or outside),
            f"{', '.join(f'{net} {count}' for net, count in sorted(nets.items())) or 'no'} {layer} straps in the "
            f"GDS top cell, named by their net property; {len(wanted) - len(missing_strap)} of {len(wanted)} LEF "
            f"rectangles match a strap, {len(wanted) - len(missing_pin)} a shape on {layer}.PIN"
            f"{listed(set(missing_strap + missing_pin))}; {len(extra_strap)} straps and {len(extra_pin)} pin shapes "
            f"not in the abstract{listed(set(extra_strap + extra_pin))}; {len(labels) - len(astray)} of {len(labels)} "
            f"{layer}.LABEL texts on their own net{listed(astray)}, {len(unlabelled)} supply pins without one"
            f"{listed(unlabelled)}; {len(unnamed)} unnamed and {len(not_box)} non-rectangular shapes, "
            f"{len(off_layer)} LEF supply shapes off {layer}; {in_cells} {layer} shapes in subcells, "
            f"{micron(outside)} um2 of {layer} outside the supply pins")

    # Signal pins against the GDS pin shapes and labels
    supply_names = set(lef_supply)
    pin_layers = sorted({shape_layer for pin in lef_signal.values() for shape_layer, _ in pin["shapes"]}
                        | {name[:-4] for name in gds["layers"] if name.endswith(".PIN")})
    by_name = {}
    texts = {}
    not_box = []
    unnamed = 0
    for pin_layer in pin_layers:
        if f"{pin_layer}.PIN" not in gds["layers"] or f"{pin_layer}.LABEL" not in gds["layers"]:
            continue
        for kind, net, box in gds["shapes"](f"{pin_layer}.PIN"):
            if kind == "polygon":
                not_box.append(f"{net} {pin_layer}")
            elif not net:
                unnamed += 1
            elif not (net in supply_names and pin_layer == layer):
                by_name.setdefault(net, Counter())[(pin_layer, gds_box(gds, box, *offset))] += 1
        for _, text, position in gds["shapes"](f"{pin_layer}.LABEL"):
            if not (text in supply_names and pin_layer == layer):
                texts.setdefault(text, []).append((pin_layer, position))
    unmatched = [name for name, pin in lef_signal.items() if by_name.get(name) != Counter(pin["shapes"])]
    unlabelled = [name for name, pin in lef_signal.items()
                  if not any(shape_layer == text_layer and inside(gds_point(gds, position, *offset), box)
                             for shape_layer, box in pin["shapes"] for text_layer, position in texts.get(name, []))]
    extra = sorted((set(by_name) | set(texts)) - set(lef_signal))
    label_count = sum(len(places) for places in texts.values())
    verdict("gds_signal", bool(lef_signal) and not (unmatched or unlabelled or extra or unnamed or not_box),
            f"{len(lef_signal) - len(unmatched)} of {len(lef_signal)} LEF signal pins match their named pin shapes "
            f"in the GDS top cell{listed(unmatched)}, {len(lef_signal) - len(unlabelled)} carry their label"
            f"{listed(unlabelled)} ({label_count} labels); {len(extra)} GDS pin names not in the abstract"
            f"{listed(extra)}, {unnamed} unnamed and {len(not_box)} non-rectangular pin shapes")


# Bad copies of the abstract

def plant(args):
    lines = open(args.lef).read().split("\n")
    layout = read_def(args.def_file)
    units = layout["units"]
    lef = read_lef(args.lef, args.top)
    width = lef["size"][0]

    def block(name):
        start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", name]), None)
        if start is None:
            raise ValueError(f"{args.lef}: no pin {name}")
        end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", name])
        return start, end

    def first_rect(name):
        start, end = block(name)
        index = next(index for index in range(start, end) if lines[index].split()[:1] == ["RECT"])
        layer = next(lines[other].split()[1] for other in range(index, start, -1) if lines[other].split()[:1] == ["LAYER"])
        return index, layer, [Fraction(value) for value in lines[index].split()[1:5]]

    def write(name, copy, note):
        with open(f"{args.out}/{name}.lef", "w") as handle:
            handle.write("\n".join(copy))
        print(f"{name}.lef: {note}")

    def track(layer, axis):
        if (axis, layer) not in layout["tracks"]:
            raise ValueError(f"{args.def_file}: no TRACKS {axis} for {layer}")
        return Fraction(layout["tracks"][(axis, layer)], units)

    # Signal pin one track along its edge
    index, layer, box = first_rect(args.move)
    vertical_edge = box[0] == 0 or box[2] == width
    step = track(layer, "Y" if vertical_edge else "X")
    moved = [box[0], box[1] + step, box[2], box[3] + step] if vertical_edge else \
        [box[0] + step, box[1], box[2] + step, box[3]]
    copy = list(lines)
    copy[index] = f"        RECT  {' '.join(micron(value) for value in moved)} ;"
    write("moved", copy, f"{args.move} on {layer} moved by {micron(step)} um in {'y' if vertical_edge else 'x'}, "
                         f"one {layer} track")

    # Signal pin on another layer
    name, new_layer = args.relayer
    start, end = block(name)
    copy = list(lines)
    index = next(index for index in range(start, end) if copy[index].split()[:1] == ["LAYER"])
    old_layer = copy[index].split()[1]
    copy[index] = copy[index].replace(f"LAYER {old_layer} ", f"LAYER {new_layer} ")
    write("layer", copy, f"{name} on {new_layer} instead of {old_layer}")

    # Supply rectangle one track shorter
    index, layer, box = first_rect(args.shrink)
    step = track(layer, "Y")
    copy = list(lines)
    copy[index] = f"        RECT  {' '.join(micron(value) for value in box[:3] + [box[3] - step])} ;"
    write("shrunk", copy, f"{args.shrink} rectangle {box_text(box)} ends {micron(step)} um lower, one {layer} track")

    # Supply rectangle left out
    index, layer, box = first_rect(args.drop)
    copy = lines[:index] + lines[index + 1:]
    write("dropped", copy, f"{args.drop} rectangle {box_text(box)} on {layer} left out")

    # Outline one site wider
    if layout["site"] is None:
        raise ValueError(f"{args.def_file}: no ROW to take the site width from")
    site = Fraction(layout["site"], units)
    copy = [f"  SIZE {micron(width + site)} BY {micron(lef['size'][1])} ;" if line.split()[:1] == ["SIZE"] else line
            for line in lines]
    write("wider", copy, f"SIZE {micron(width + site)} BY {micron(lef['size'][1])}, one site ({micron(site)} um) wider")

    # Pin rectangle cut short
    index, layer, box = first_rect(args.cut)
    copy = list(lines)
    copy[index] = f"        RECT  {' '.join(micron(value) for value in box[:3])} ;"
    write("cut", copy, f"{args.cut} rectangle without its last coordinate")

    # Obstruction without its design-rule width
    layer = args.no_rule_width
    copy = list(lines)
    marked = [index for index, line in enumerate(copy)
              if line.split()[:3] == ["LAYER", layer, "DESIGNRULEWIDTH"]]
    if not marked:
        raise ValueError(f"{args.lef}: no {layer} statement with a DESIGNRULEWIDTH")
    for index in marked:
        indent = copy[index][:len(copy[index]) - len(copy[index].lstrip())]
        copy[index] = f"{indent}LAYER {layer} ;"
    write("no_width", copy, f"{len(marked)} {layer} obstruction statements without DESIGNRULEWIDTH")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="compare the abstract with the DEF and GDS")
    check.add_argument("--top", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    check.add_argument("--supply-layer", required=True)
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--rule-width-layer", required=True, metavar="LAYER",
                       help="layer whose obstructions must carry its minimum width as their design-rule width")
    damage = commands.add_parser("damage", help="write bad copies of the abstract")
    damage.add_argument("--top", required=True)
    damage.add_argument("--lef", required=True)
    damage.add_argument("--def", dest="def_file", required=True)
    damage.add_argument("--out", required=True)
    damage.add_argument("--move", required=True, metavar="PIN")
    damage.add_argument("--relayer", nargs=2, required=True, metavar=("PIN", "LAYER"))
    damage.add_argument("--shrink", required=True, metavar="PIN")
    damage.add_argument("--drop", required=True, metavar="PIN")
    damage.add_argument("--cut", required=True, metavar="PIN")
    damage.add_argument("--no-rule-width", required=True, metavar="LAYER")
    args = parser.parse_args()

    if args.command == "damage":
        try:
            plant(args)
        except (OSError, ValueError, StopIteration) as error:
            print(f"abstract damage: {error or 'pin without a rectangle'}")
            sys.exit(1)
        return
    try:
        judge(args)
    except (OSError, ValueError, IndexError, KeyError, ImportError, RuntimeError) as error:
        print(f"FAIL read: {error}")
        print("abstract-check: FAIL (an input could not be read)")
        sys.exit(1)
    failed = results.count(False)
    print(f"abstract-check: {'FAIL' if failed else 'PASS'} ({len(results) - failed} passed, {failed} failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
