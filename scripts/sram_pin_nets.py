import argparse
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found, layer, last = [], None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer, last = decoder.getLayer().getName(), None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and tuple(point) != last:
                found.append((layer, last, tuple(point)))
            last = tuple(point)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
            layer = bottom if layer == top else top


def touches(segment, box, slack):
    _, (x1, y1), (x2, y2) = segment
    return (min(x1, x2) <= box.xMax() + slack and max(x1, x2) >= box.xMin() - slack
            and min(y1, y2) <= box.yMax() + slack and max(y1, y2) >= box.yMin() - slack)


def on_segment(point, piece):
    _, (x1, y1), (x2, y2) = piece
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


# wire of one layer joined to the pin without a via, which the antenna rule weighs against the gate
def layer_run(start, pieces):
    same = [p for p in pieces if p[0] == start[0]]
    run, grown = {start}, True
    while grown:
        grown = False
        for piece in same:
            if piece in run:
                continue
            if any(on_segment(end, piece) or on_segment(piece[1], other) or on_segment(piece[2], other)
                   for other in run for end in other[1:]):
                run.add(piece)
                grown = True
    return sum(abs(p[0] - q[0]) + abs(p[1] - q[1]) for _, p, q in run)


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def antenna_ratios(design, net, folder):
    report = folder / "antenna_net.rpt"
    design.evalTclString(f"check_antennas -verbose -net {{{net.getName()}}} -report_file {{{report}}}")
    ratios, pin, layer = {}, None, None
    for line in report.read_text().splitlines():
        if m := re.match(r"\s+Pin:\s+(\S+)", line):
            pin = m.group(1)
        elif m := re.match(r"\s+Layer:\s+(\S+)", line):
            layer = m.group(1)
        elif m := re.match(r"\s+Partial area ratio:\s+(\S+)", line):
            value = float(m.group(1))
        elif m := re.match(r"\s+Required ratio:\s+(\S+) \(Side area\)", line):
            worst = ratios.get(pin)
            if worst is None or value / max(float(m.group(1)), 1e-9) > worst[1] / max(worst[2], 1e-9):
                ratios[pin] = (layer, value, float(m.group(1)))
    return ratios


def slews(path):
    found = {}
    if path is None:
        return found
    for line in path.read_text().splitlines():
        if m := re.match(r"(\S+)\s+\S+\s+(\d+\.\d+)\s+-?\d+\.\d+", line):
            found[m.group(1)] = max(found.get(m.group(1), 0.0), float(m.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description="wiring, diodes and antenna ratio of the nets into SRAM inputs")
    parser.add_argument("odb", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path, help="TSV to write")
    parser.add_argument("--slews", type=pathlib.Path, help="max_slew report of the slow corner")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {{{args.odb}}}")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    slew = slews(args.slews)

    rows = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getIoType() != "INPUT" or mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            if net is None:
                continue
            pin_box = iterm.getBBox()
            pin_layer = mterm.getMPins()[0].getGeometry()[0].getTechLayer().getName()
            drivers = [t for t in net.getITerms() if t.getIoType() == "OUTPUT"]
            driver = drivers[0].getInst().getName() + "/" + drivers[0].getMTerm().getName() if drivers else "port"
            driver_box = drivers[0].getBBox() if drivers else next(iter(net.getBTerms())).getBBox()
            (px, py), (dx, dy) = centre(pin_box), centre(driver_box)
            diodes = sum(1 for t in net.getITerms() if t.getInst().getMaster().getType() == "CORE_ANTENNACELL")
            sinks = sum(1 for t in net.getITerms() if t.getIoType() == "INPUT") - diodes

            lengths = dict.fromkeys(LAYERS, 0)
            last_layer, last_run = "-", 0
            wire = net.getWire()
            if wire is not None:
                pieces = segments(wire)
                for layer, p, q in pieces:
                    lengths[layer] += abs(p[0] - q[0]) + abs(p[1] - q[1])
                at_pin = [s for s in pieces if touches(s, pin_box, 200)]
                if at_pin:
                    best = max(at_pin, key=lambda s: layer_run(s, pieces))
                    last_layer, last_run = best[0], layer_run(best, pieces)

            ratio = antenna_ratios(design, net, args.out.parent).get(iterm.getInst().getName() + "/" + mterm.getName())
            rows.append([inst.getName(), mterm.getName(), pin_layer, net.getName(), driver,
                         f"{(abs(px - dx) + abs(py - dy)) / units:.1f}", str(sinks), str(diodes)]
                        + [f"{lengths[layer] / units:.1f}" for layer in LAYERS[1:5]]
                        + [last_layer, f"{last_run / units:.1f}"]
                        + ([ratio[0], f"{ratio[1]:.1f}", f"{ratio[2]:.1f}"] if ratio else ["-", "-", "-"])
                        + [f"{slew[iterm.getInst().getName() + '/' + mterm.getName()]:.3f}"
                           if iterm.getInst().getName() + "/" + mterm.getName() in slew else "-"])

    if not rows:
        sys.exit("sram_pin_nets: no SRAM input pin found")
    header = ["sram", "pin", "pin_layer", "net", "driver", "driver_um", "sinks", "diodes",
              "met1_um", "met2_um", "met3_um", "met4_um", "last_layer", "last_run_um",
              "ratio_layer", "side_ratio", "required", "slew_ns"]
    args.out.write_text("\t".join(header) + "\n" + "".join("\t".join(r) + "\n" for r in rows))
    print(f"sram_pin_nets: {len(rows)} pins in {args.out}")


if __name__ == "__main__":
    main()
