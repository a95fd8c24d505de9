#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOP = "honeyguide_rch"


def main():
    parser = argparse.ArgumentParser(description="copy of the block's GDS with one port's wire cut off at its pin shape")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--layer", type=int, required=True, help="GDS layer number of the pin's metal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(TOP)
    drawing = layout.find_layer(args.layer, 20)
    pins = layout.find_layer(args.layer, 16)
    labels = layout.find_layer(args.layer, 5)
    if top is None or None in (drawing, pins, labels):
        sys.exit(f"bad_pin_gds: {args.gds} has no {TOP} or no layer {args.layer}")

    positions = [shape.text_pos for shape in top.shapes(labels).each() if shape.is_text() and shape.text_string == args.pin]
    boxes = [shape.box for shape in top.shapes(pins).each() if shape.is_box() and any(shape.box.contains(p) for p in positions)]
    if len(boxes) != 1:
        sys.exit(f"bad_pin_gds: {len(boxes)} pin shapes labelled {args.pin} on layer {args.layer}, not one")
    box = boxes[0]

    # keep the metal that is exactly the pin shape and remove the rest of the wire that touches it
    removed = [shape for shape in top.shapes(drawing).each_touching(box) if shape.bbox() != box]
    for shape in removed:
        top.shapes(drawing).erase(shape)
    if not removed:
        sys.exit(f"bad_pin_gds: no wire touches the pin shape of {args.pin}")
    layout.write(args.out)
    print(f"bad_pin_gds: {len(removed)} shapes touching {args.pin} at {box.to_dtype(layout.dbu)} removed")


if __name__ == "__main__":
    main()
