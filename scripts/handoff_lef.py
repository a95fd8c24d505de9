#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def cell_antenna(paths):
    areas = {}
    macro = pin = None
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                key = (macro, pin, "gate" if words[0] == "ANTENNAGATEAREA" else "diff")
                areas.setdefault(key, []).append(float(words[1]))
    return areas


def port_pins(path):
    ports = {}
    port = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["port"]:
            port = words[1]
            ports[port] = {"direction": words[2], "pins": []}
        elif words[:1] == ["pin"] and port:
            instance, master, name, direction = words[1:5]
            ports[port]["pins"].append((instance, master, name, direction))
        elif words:
            raise ValueError(f"{path}: unparsed line: {line}")
    return ports


def supply_rects(lines, wanted):
    rects = []
    pin = use = layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin, use = words[1], None
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and use in ("POWER", "GROUND") and layer == wanted and words[:1] == ["RECT"]:
            rects.append(" ".join(words))
    return rects


def main():
    parser = argparse.ArgumentParser(description="antenna areas and the met5 obstruction of the abstract LEF")
    parser.add_argument("--lef", type=pathlib.Path, required=True, help="abstract from write_abstract_lef")
    parser.add_argument("--port-pins", type=pathlib.Path, required=True)
    parser.add_argument("--cell-lef", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    areas = cell_antenna(args.cell_lef)
    ports = port_pins(args.port_pins)
    errors = []
    unloaded = []
    values = {}
    for port, entry in ports.items():
        gate = diff = 0.0
        for instance, master, name, direction in entry["pins"]:
            for kind in ("gate", "diff"):
                found = areas.get((master, name, kind), [])
                # values given per layer would need the layers' model, which no cell on a port net has
                if len(found) > 1:
                    errors.append(f"{port}: {master}/{name} has {len(found)} {kind} areas in the cell LEF")
                elif found and kind == "gate":
                    gate += found[0]
                elif found:
                    diff += found[0]
            if direction == "INPUT" and (master, name, "gate") not in areas and (master, name, "diff") not in areas:
                errors.append(f"{port}: {master}/{name} ({instance}) has no antenna area in the cell LEF")
            if direction == "OUTPUT" and (master, name, "diff") not in areas:
                errors.append(f"{port}: driver {master}/{name} ({instance}) has no ANTENNADIFFAREA in the cell LEF")
        if entry["direction"] == "INPUT" and not entry["pins"]:
            unloaded.append(port)
        elif entry["direction"] == "INPUT" and gate == 0:
            errors.append(f"{port}: input with no gate area on its net")
        if entry["direction"] == "OUTPUT" and diff == 0:
            errors.append(f"{port}: output with no driver diffusion on its net")
        values[port] = (gate, diff)

    lines = args.lef.read_text().splitlines()
    straps = [[float(value) for value in line.split()[1:5]] for line in supply_rects(lines, "met5")]
    if not straps:
        errors.append("no met5 supply shape in the LEF")
    out = []
    pin = None
    written = set()
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        # Met5 holds the supply straps only. Its obstruction is cut back to their extent, so that the top's
        # straps can come in over the margin to each pin's end.
        if in_obs and layer == "met5" and words[:1] == ["RECT"] and straps:
            indent = line[: len(line) - len(line.lstrip())]
            box = (min(rect[0] for rect in straps), min(rect[1] for rect in straps),
                   max(rect[2] for rect in straps), max(rect[3] for rect in straps))
            out.append(f"{indent}RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;")
            continue
        out.append(line)
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = match.group(1)
            continue
        if pin and re.match(r"^\s*DIRECTION\s", line) and pin in values:
            gate, diff = values[pin]
            indent = line[: len(line) - len(line.lstrip())]
            if gate > 0:
                out.append(f"{indent}ANTENNAGATEAREA {gate:.6f} ;")
            if diff > 0:
                out.append(f"{indent}ANTENNADIFFAREA {diff:.6f} ;")
            written.add(pin)
            pin = None

    missing = sorted(set(values) - written)
    errors += [f"{port}: no PIN with a DIRECTION in {args.lef}" for port in missing]
    if errors:
        for error in errors:
            print(f"handoff_lef: ERROR: {error}")
        sys.exit(1)
    args.out.write_text("\n".join(out) + "\n")
    inputs = sum(1 for entry in ports.values() if entry["direction"] == "INPUT")
    print(f"handoff_lef: {len(written)} signal pins, {inputs} of them inputs, in {args.out}")
    # an input that no cell inside loads gets no antenna statement
    print(f"handoff_lef: inputs without a load inside: {' '.join(unloaded) if unloaded else 'none'}")


if __name__ == "__main__":
    main()
