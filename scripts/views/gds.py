#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ports import lef_pins  # noqa: E402

# the banks are abstracts, merged at the chip
ALLOWED_EMPTY = re.compile(r"fakeram_")

failures = []


def judge(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def label_layers(technology):
    with open(technology) as file:
        text = file.read()
    pairs = re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--technology", required=True, help="the platform's klayout technology, which holds its layer map")
    parser.add_argument("--top", default="mpc")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    judge("gds_top", tops == [args.top], f"top cells {tops}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(1)

    outline, pins = lef_pins(args.lef, args.top)
    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    judge("gds_outline", outline is not None and box.left == 0 and box.bottom == 0 and size == outline,
          f"layout from {box.left} {box.bottom}, {size[0]} x {size[1]} um against the abstract's {outline}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name))
    judge("gds_cells", not empty, f"{layout.cells()} cells, {len(empty)} empty outside the banks {empty[:4]}")

    # every pin of the abstract labelled on its layer and inside its shape
    layers = label_layers(args.technology)
    labels = {}
    for (layer, datatype) in set(layers.values()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.dtext.position()
            labels.setdefault(shape.text_string, []).append(((layer, datatype), position.x, position.y))
    missing = []
    for name, pin in pins.items():
        found = False
        for layer_name, left, bottom, right, upper in pin["shapes"]:
            for layer, x, y in labels.get(name, []):
                if layers.get(layer_name) == layer and left <= x <= right and bottom <= y <= upper:
                    found = True
        if not found:
            missing.append(name)
    extra = sorted(name for name in labels if name not in pins)
    judge("gds_labels", pins and not missing and not extra,
          f"{len(pins) - len(missing)} of {len(pins)} abstract pins labelled on their shape, {len(missing)} not {missing[:4]}, "
          f"{len(extra)} labels without a pin {extra[:4]}")

    if failures:
        print(f"check_gds: {len(failures)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("check_gds: all passed")


if __name__ == "__main__":
    main()
