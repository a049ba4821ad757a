#!/usr/bin/env python3
# PLL black-box layout

import argparse
import os
import sys

import klayout.db as db

# Outline purpose of the kit's own cells (prBoundary.boundary)
BOUNDARY = (189, 4)


def read_layer_map(path):
    pins = {}
    labels = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes, number, datatype = fields
            gds = (int(number), int(datatype))
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[purposes[:-4]] = gds
            elif "LEFPIN" in purposes.split(","):
                pins.setdefault(name, []).append(gds)
    return pins, labels


def read_macro(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            tokens += line.split("#")[0].replace(";", " ; ").split()

    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    in_port = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO" and macro is None:
            macro = tokens[index + 1]
            index += 2
            continue
        if token == "SIZE" and pin is None:
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
            continue
        if token == "PIN":
            pin = tokens[index + 1]
            index += 2
            continue
        if token == "PORT":
            in_port = True
        elif token == "LAYER" and in_port:
            layer = tokens[index + 1]
            index += 2
            continue
        elif token in ("POLYGON", "PATH", "VIA") and in_port:
            sys.exit(f"pll_layout: pin {pin} has a {token}, and only RECT is drawn")
        elif token == "RECT" and in_port:
            corners = [float(value) for value in tokens[index + 1:index + 5]]
            pins.append((pin, layer, corners))
            index += 5
            continue
        elif token == "END" and in_port:
            in_port = False
        elif token == "END" and pin is not None and index + 1 < len(tokens) and tokens[index + 1] == pin:
            pin = None
            index += 2
            continue
        index += 1

    if macro is None or size is None:
        sys.exit(f"pll_layout: no macro with a size in {path}")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description="PLL black-box layout from its abstract")
    parser.add_argument("gds_file", nargs="?", default="build/ludlow/pll.gds")
    parser.add_argument("--lef", default="views/pll/pll.lef")
    default_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map")
    parser.add_argument("--map", default=default_map, help="the platform's layer map")
    args = parser.parse_args()

    # Read the layer map and the abstract
    pin_layers, label_layers = read_layer_map(args.map)
    macro, size, pins = read_macro(args.lef)
    print(f"pll_layout: {macro} is {size[0]:g} x {size[1]:g} um with {len(pins)} pin shapes")

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(macro)

    # Draw the boundary
    outline = db.DBox(0, 0, size[0], size[1])
    cell.shapes(layout.layer(*BOUNDARY)).insert(outline)

    # Draw each pin shape on every pin layer of its metal, with a label on the text layer
    errors = 0
    for name, layer, corners in pins:
        if layer not in pin_layers or layer not in label_layers:
            print(f"pll_layout: ERROR, pin {name} is on {layer}, which the layer map does not give")
            errors += 1
            continue
        box = db.DBox(*corners)
        if not outline.contains(box.p1) or not outline.contains(box.p2):
            print(f"pll_layout: WARNING, pin {name} on {layer} at {box} leaves the boundary {outline}")
        for gds in pin_layers[layer]:
            cell.shapes(layout.layer(*gds)).insert(box)
        label = db.DText(name, db.DTrans(box.center().to_v()))
        cell.shapes(layout.layer(*label_layers[layer])).insert(label)
    if errors:
        sys.exit(f"pll_layout: FAIL, {errors} errors")

    # Write without context information, as the kit's scripts do
    os.makedirs(os.path.dirname(os.path.abspath(args.gds_file)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.gds_file, options)
    print(f"pll_layout: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
