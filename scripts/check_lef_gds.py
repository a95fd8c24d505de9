#!/usr/bin/env python3
import argparse
import pathlib
import sys

import klayout.db as db

TOP = "honeyguide_rch"
# sky130 GDS numbers: drawing, pin and label datatypes of each LEF layer
LAYERS = {
    "li1": (67, 20, 16, 5),
    "met1": (68, 20, 16, 5),
    "met2": (69, 20, 16, 5),
    "met3": (70, 20, 16, 5),
    "met4": (71, 20, 16, 5),
    "met5": (72, 20, 16, 5),
}
WELLS = {"nwell": (64, 20)}
# cut layers below and above each metal
CUTS = {
    "li1": [(67, 44)],
    "met1": [(67, 44), (68, 44)],
    "met2": [(68, 44), (69, 44)],
    "met3": [(69, 44), (70, 44)],
    "met4": [(70, 44), (71, 44)],
    "met5": [(71, 44)],
}


def parse_lef(path):
    lef = {"size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            lef["pins"][pin] = {"direction": None, "use": None, "rects": [], "gate": None, "diff": None}
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[0] == "DIRECTION":
            lef["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            lef["pins"][pin]["use"] = words[1]
        elif pin and words[0] == "ANTENNAGATEAREA":
            lef["pins"][pin]["gate"] = float(words[1])
        elif pin and words[0] == "ANTENNADIFFAREA":
            lef["pins"][pin]["diff"] = float(words[1])
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and (pin or in_obs):
            rect = tuple(float(value) for value in words[1:5])
            if pin:
                lef["pins"][pin]["rects"].append((layer, rect))
            else:
                lef["obs"].setdefault(layer, []).append(rect)
        elif words[0] in ("RECT", "POLYGON", "PATH"):
            raise ValueError(f"{path}:{number}: shape outside a PIN or OBS: {line.strip()}")
        elif pin and words[0] not in ("PORT", "END", "SHAPE", "CLASS"):
            raise ValueError(f"{path}:{number}: unparsed line in PIN {pin}: {line.strip()}")
    return lef


def port_loads(path):
    loads = {}
    port = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["port"]:
            port = words[1]
            loads[port] = 0
        elif words[:1] == ["pin"]:
            loads[port] += 1
    return loads


def main():
    parser = argparse.ArgumentParser(description="abstract LEF against the GDS")
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--port-pins", type=pathlib.Path, required=True, help="cell pins on each port net")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"check_lef_gds: FAIL: {message}")

    lef = parse_lef(args.lef)
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"check_lef_gds: ERROR: {args.gds} has no cell {TOP}")
    dbu = layout.dbu

    def units(rect):
        return db.Box(*(round(value / dbu) for value in rect))

    # outline
    box = top.bbox()
    width, height = lef["size"]
    if box.left != 0 or box.bottom != 0 or box != units((0, 0, width, height)):
        fail(f"GDS extent {top.dbbox()} is not the LEF SIZE {width} BY {height} at the origin")

    # pin shapes and labels of the top cell
    gds_pins = {}
    labels = {}
    drawn = {}
    for name, (number, drawing, pin_type, label_type) in LAYERS.items():
        index = layout.find_layer(number, pin_type)
        gds_pins[name] = [] if index is None else [shape.box for shape in top.shapes(index).each() if shape.is_box()]
        if index is not None and len(gds_pins[name]) != top.shapes(index).size():
            fail(f"{name}: the top cell has pin shapes that are not rectangles")
        index = layout.find_layer(number, label_type)
        labels[name] = [] if index is None else [
            (shape.text_string, shape.text_pos) for shape in top.shapes(index).each() if shape.is_text()]
        index = layout.find_layer(number, drawing)
        drawn[name] = index

    loads = port_loads(args.port_pins)
    claimed = {name: set() for name in LAYERS}
    bare_pins = []
    loose_pins = []
    for pin, entry in sorted(lef["pins"].items()):
        if not entry["rects"]:
            fail(f"PIN {pin} has no shape")
        for layer, rect in entry["rects"]:
            if layer not in LAYERS:
                fail(f"PIN {pin} on layer {layer}, which the check does not know")
                continue
            box = units(rect)
            matches = [number for number, shape in enumerate(gds_pins[layer]) if shape == box]
            if not matches:
                fail(f"PIN {pin}: {layer} {rect} is no pin shape of the GDS")
                continue
            claimed[layer].add(matches[0])
            names = {text for text, position in labels[layer] if box.contains(position)}
            if entry["use"] in ("POWER", "GROUND"):
                # the GDS labels one shape of each supply only
                if names - {pin}:
                    fail(f"PIN {pin}: {layer} {rect} carries the label {' '.join(sorted(names))}")
            elif names != {pin}:
                fail(f"PIN {pin}: {layer} {rect} is labelled {' '.join(sorted(names)) or 'nothing'} in the GDS")
            metal = db.Region(top.begin_shapes_rec_touching(drawn[layer], box)) if drawn[layer] is not None else db.Region()
            bare = db.Region(box) - metal
            if not bare.is_empty():
                bare_pins.append((pin, layer, rect, bare.area() * dbu * dbu / ((rect[2] - rect[0]) * (rect[3] - rect[1]))))
            elif entry["use"] not in ("POWER", "GROUND") and (loads.get(pin) or entry["direction"] != "INPUT"):
                # the pin's metal must reach further than its own shape, on its layer or through a cut
                cuts = db.Region()
                for number, datatype in CUTS[layer]:
                    index = layout.find_layer(number, datatype)
                    if index is not None:
                        cuts += db.Region(top.begin_shapes_rec_touching(index, box))
                if (metal - db.Region(box)).is_empty() and cuts.is_empty():
                    loose_pins.append((pin, layer, rect))
    # the pin datatype is no mask layer, so the part of a pin shape without drawing has no metal
    if bare_pins:
        worst = max(bare_pins, key=lambda entry: entry[3])
        fail(f"pin metal: {len(bare_pins)} LEF pins are drawn in the GDS only in part, worst {worst[0]} "
             f"({worst[1]} {worst[2]}, {100 * worst[3]:.0f}% of the shape without drawing)")
        for pin, layer, rect, share in bare_pins[:5]:
            print(f"check_lef_gds:   {pin} {layer} {rect}: {100 * share:.0f}% without drawing")
    for pin, layer, rect in loose_pins:
        fail(f"PIN {pin}: the drawn {layer} over {rect} joins no wire or via of the net")
    for layer, shapes in gds_pins.items():
        for number, shape in enumerate(shapes):
            if number not in claimed[layer]:
                fail(f"GDS pin shape {layer} {shape.to_dtype(dbu)} belongs to no LEF pin")
    for layer, found in labels.items():
        for text, position in found:
            if text not in lef["pins"]:
                fail(f"GDS label {text} on {layer} names no LEF pin")

    supplies = {pin: entry for pin, entry in lef["pins"].items() if entry["use"] in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"]:
        fail(f"supply pins are {' '.join(sorted(supplies)) or 'none'}, not VDD and VSS")
    for pin, entry in supplies.items():
        layers = {layer for layer, rect in entry["rects"]}
        if layers != {"met5"}:
            fail(f"supply {pin} has shapes on {' '.join(sorted(layers))}, not on met5 only")
        print(f"check_lef_gds: supply {pin}: {len(entry['rects'])} met5 shapes, each a pin shape of the GDS")

    # obstructions: every shape of a layer lies under the layer's OBS or one of its pin shapes
    for layer, spec in list(LAYERS.items()) + list(WELLS.items()):
        number, datatype = spec[0], spec[1]
        indexes = [layout.find_layer(number, datatype)]
        if layer in LAYERS:
            indexes.append(layout.find_layer(number, spec[2]))
        indexes = [index for index in indexes if index is not None]
        extent = db.Box()
        for index in indexes:
            extent += top.bbox(index)
        if extent.empty():
            print(f"check_lef_gds: {layer}: no shape in the GDS")
            continue
        cover = db.Region([units(rect) for rect in lef["obs"].get(layer, [])])
        cover += db.Region([units(rect) for entry in lef["pins"].values()
                            for pin_layer, rect in entry["rects"] if pin_layer == layer])
        cover.merge()
        if (db.Region(extent) - cover).is_empty():
            print(f"check_lef_gds: {layer}: the GDS extent {extent.to_dtype(dbu)} lies under the LEF's OBS and pins")
            continue
        shapes = db.Region()
        for index in indexes:
            shapes += db.Region(top.begin_shapes_rec(index))
        outside = shapes - cover
        if outside.is_empty():
            print(f"check_lef_gds: {layer}: every GDS shape lies under the LEF's OBS and pins")
        else:
            fail(f"{layer}: {outside.count()} GDS shapes lie outside the LEF's OBS, within {outside.bbox().to_dtype(dbu)}")

    # antenna areas
    for pin, entry in sorted(lef["pins"].items()):
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if pin not in loads:
            fail(f"PIN {pin} is not in {args.port_pins}")
        elif entry["direction"] == "INPUT" and loads[pin] and not entry["gate"]:
            fail(f"PIN {pin}: input without ANTENNAGATEAREA")
        elif entry["direction"] == "OUTPUT" and not entry["diff"]:
            fail(f"PIN {pin}: output without ANTENNADIFFAREA")
    unloaded = sorted(pin for pin, count in loads.items() if count == 0)
    print(f"check_lef_gds: inputs without a load inside, so without antenna area: {' '.join(unloaded) or 'none'}")

    signal = len(lef["pins"]) - len(supplies)
    print(f"check_lef_gds: {signal} signal and {len(supplies)} supply pins, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
