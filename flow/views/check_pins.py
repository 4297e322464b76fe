#!/usr/bin/env python3
"""Pins of an abstract LEF against the GDS of the same block."""
import argparse
import re
import sys

import klayout.db as db


def layer_map(tech):
    """{LEF layer: (drawing, pin, label)} as (layer, datatype), from the map that the .lyt gives its LEF and DEF reader."""
    text = open(tech).read()
    found = {}
    for entry in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        name, layer, datatype = entry[0], int(entry[1]), int(entry[2])
        base, _, purpose = name.partition(".")
        found.setdefault(base, {})[purpose or "DRAWING"] = (layer, datatype)
    layers = {}
    for base, purposes in found.items():
        if {"DRAWING", "PIN", "LABEL"} <= purposes.keys():
            layers[base] = (purposes["DRAWING"], purposes["PIN"], purposes["LABEL"])
    if not layers:
        sys.exit(f"MISS pins: no layer with drawing, pin and label purposes in {tech}")
    return layers


def read_lef(path):
    """Macro name, size and {pin: [(layer, x0, y0, x1, y1)]} in microns."""
    macro, size, pins = None, None, {}
    pin, layer, in_port, in_obs = None, None, False, False
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        if in_obs:
            in_obs = head != "END"
            continue
        if head == "MACRO":
            if macro is not None:
                sys.exit(f"MISS pins: {path} holds more than one macro")
            macro = words[1]
        elif head == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin, layer = words[1], None
            pins[pin] = []
        elif head == "PORT" and pin is not None:
            in_port = True
        elif head == "LAYER" and in_port:
            layer = words[1]
        elif head == "RECT" and in_port:
            if layer is None or len(words) != 5:
                sys.exit(f"MISS pins: unparsed line {number} of {path}: {raw.rstrip()}")
            x0, y0, x1, y1 = map(float, words[1:])
            pins[pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif head == "END" and in_port:
            in_port = False
        elif head == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif head == "OBS":
            in_obs = True
        elif in_port:
            sys.exit(f"MISS pins: unparsed line {number} of {path}: {raw.rstrip()}")
    if macro is None or size is None:
        sys.exit(f"MISS pins: no macro with a size in {path}")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF and DEF layer map")
    args = parser.parse_args()

    layers = layer_map(args.tech)
    macro, size, pins = read_lef(args.lef)

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(macro)
    if cell is None:
        sys.exit(f"MISS pins: no cell {macro} in {args.gds}")
    dbu = layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

    def region(spec):
        index = layout.find_layer(*spec)
        found = db.Region()
        if index is not None:
            found.insert(cell.shapes(index))
        found.merge()
        return found

    misses = []
    outline = cell.dbbox()
    if abs(outline.width() - size[0]) > dbu or abs(outline.height() - size[1]) > dbu:
        misses.append(f"outline: LEF {size[0]} x {size[1]} um, GDS {outline.width():.3f} x {outline.height():.3f} um")

    # every pin shape of the LEF on a pin shape and on drawn metal of its layer
    drawn, pin_shapes, shapes = {}, {}, 0
    for name, rects in sorted(pins.items()):
        if not rects:
            misses.append(f"{name}: no shape in the LEF")
        for layer, x0, y0, x1, y1 in rects:
            shapes += 1
            if layer not in layers:
                misses.append(f"{name}: LEF layer {layer} has no pin purpose in the map")
                continue
            if layer not in drawn:
                drawn[layer] = region(layers[layer][0])
                pin_shapes[layer] = region(layers[layer][1])
            shape = db.Region(box(x0, y0, x1, y1))
            where = f"{layer} ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})"
            if not (shape - pin_shapes[layer]).is_empty():
                misses.append(f"{name}: no GDS pin shape covers the LEF shape on {where}")
            elif (shape & drawn[layer]).is_empty():
                misses.append(f"{name}: no drawn metal under the LEF shape on {where}")

    # every label of the top cell inside a LEF shape of its pin, and every pin labelled
    labelled, labels = set(), 0
    by_label = {spec[2]: layer for layer, spec in layers.items()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels += 1
            text = shape.text
            name = text.string
            layer = by_label.get((info.layer, info.datatype))
            x, y = text.x * dbu, text.y * dbu
            if layer is None:
                misses.append(f"label {name} at ({x:.3f} {y:.3f}) on {info.layer}/{info.datatype}, no label layer")
                continue
            inside = [r for r in pins.get(name, []) if r[0] == layer and r[1] <= x <= r[3] and r[2] <= y <= r[4]]
            if name not in pins:
                misses.append(f"label {name} at ({x:.3f} {y:.3f}) on {layer}: no such pin in the LEF")
            elif not inside:
                misses.append(f"label {name} at ({x:.3f} {y:.3f}) on {layer}: outside every LEF shape of the pin")
            else:
                labelled.add(name)
    for name in sorted(set(pins) - labelled):
        misses.append(f"{name}: no label in the GDS inside a LEF shape of the pin")

    print(f"pins {macro}: {len(pins)} LEF pins with {shapes} shapes, {labels} GDS labels in the top cell")
    for miss in misses[:40]:
        print(f"MISS pins {macro}: {miss}")
    if len(misses) > 40:
        print(f"MISS pins {macro}: {len(misses) - 40} more")
    if misses:
        return 1
    print(f"pins {macro}: every LEF shape on a GDS pin shape and drawn metal, every label inside its LEF pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
