import argparse
import json
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("out")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None:
    sys.exit(f"spare geometry: cannot read {args.odb}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def box(shape):
    return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]


# spare_<cluster>_<cell>, with cells nand0, nor1, inv0, mux0, buf0, flop0, flop1 and tie
spare_name = re.compile(r"spare_(.+)_(nand\d+|nor\d+|inv\d+|mux\d+|buf\d+|flop\d+|tie)$")

macros = []
cells = []
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isFiller():
        continue
    if master.getType() == "BLOCK":
        macros.append({"name": name, "box": box(inst.getBBox())})
        continue
    if not inst.isPlaced():
        sys.exit(f"spare geometry: {name} is not placed")
    if name.startswith("spare_"):
        match = spare_name.match(name)
        if match is None:
            sys.exit(f"spare geometry: {name} is not named spare_<cluster>_<cell>")
        spares.append({
            "name": name,
            "cluster": match.group(1),
            "cell": match.group(2),
            "master": master.getName(),
            "box": box(inst.getBBox()),
        })
        continue
    kind = "tap" if master.getType() in ("CORE_WELLTAP", "CORE_ANTENNACELL") else "logic"
    cells.append([kind] + box(inst.getBBox()))

if not spares:
    sys.exit(f"spare geometry: no spare_* cell in {args.odb}")
if not macros:
    sys.exit(f"spare geometry: no macro in {args.odb}")

with open(args.out, "w") as out:
    json.dump({
        "odb": args.odb,
        "block": block.getName(),
        "die": box(block.getDieArea()),
        "macros": macros,
        "spares": spares,
        "cells": cells,
    }, out)
clusters = {spare["cluster"] for spare in spares}
print(f"spare geometry: {len(spares)} spare cells in {len(clusters)} clusters, {len(cells)} other cells, "
      f"{len(macros)} macros from {args.odb} in {args.out}")
