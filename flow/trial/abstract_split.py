#!/usr/bin/env python3
"""Takes the routing obstructions off a LEF abstract, for placing them at chip level."""
import argparse
import re
import sys


def routing_layers(tech_lef):
    layers, name = set(), None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name:
            if words[1] == "ROUTING":
                layers.add(name)
            name = None
    if not layers:
        sys.exit(f"abstract_split: no routing layers in {tech_lef}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--open", required=True, help="abstract without routing obstructions")
    parser.add_argument("--obstructions", required=True,
                        help="the obstructions taken off, in microns, with the design-rule width where the abstract gives one")
    args = parser.parse_args()

    routing = routing_layers(args.tech)
    kept, moved = [], []
    macros, in_obs, layer, width = 0, False, None, None
    for number, line in enumerate(open(args.lef), 1):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["MACRO"]:
            macros += 1
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs:
            if words[:1] == ["LAYER"] and words[2:] == [";"]:
                layer, width = words[1], None
            elif words[:1] == ["LAYER"] and words[2:3] == ["DESIGNRULEWIDTH"] and words[4:] == [";"]:
                layer, width = words[1], words[3]
            elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
                if layer in routing:
                    moved.append((layer, *words[1:5]) + ((width,) if width else ()))
                    continue
            else:
                # Spacing, masks and polygons would need more than a plain copy.
                sys.exit(f"abstract_split: {args.lef}:{number}: cannot read obstruction line: {line.strip()}")
        kept.append(line)

    if macros != 1:
        sys.exit(f"abstract_split: {args.lef} holds {macros} macros, not one")
    if not moved:
        sys.exit(f"abstract_split: no routing obstructions in {args.lef}")

    # Layer statements left without a rectangle are dropped
    text = re.sub(r"^\s*LAYER \S+( DESIGNRULEWIDTH \S+)? ;\n(?=\s*(LAYER|END)\b)", "", "".join(kept), flags=re.M)
    with open(args.open, "w") as out:
        out.write(text)
    with open(args.obstructions, "w") as out:
        for row in moved:
            out.write(" ".join(row) + "\n")
    layers = sorted({row[0] for row in moved}, key=lambda name: (len(name), name))
    print(f"abstract_split: {len(moved)} obstructions on {' '.join(layers)} taken off {args.lef}")


main()
