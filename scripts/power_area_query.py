import collections
import sys

import odb

# usage: openroad -python -exit power_area_query.py OUT_DIR LABEL=DB ... [--final LABEL]
# writes OUT_DIR/cells_LABEL.tsv for every database, and clock_nets.tsv and
# flow_units.tsv for the final one

out_dir = sys.argv[1]
final_label = None
databases = []
arguments = sys.argv[2:]
while arguments:
    argument = arguments.pop(0)
    if argument == "--final":
        final_label = arguments.pop(0)
    else:
        label, path = argument.split("=", 1)
        databases.append((label, path))


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else None


def input_iterms(inst):
    return [term for term in inst.getITerms()
            if term.isInputSignal() and term.getNet() is not None]


def output_iterms(inst):
    return [term for term in inst.getITerms()
            if term.isOutputSignal() and term.getNet() is not None]


def clock_root(net, clock_nets, seen):
    # walk back through the clock cells to a port, a flop or a logic gate
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return "undriven:" + net.getName()
        inst = drivers[0].getInst()
        if inst.getName() in seen:
            return "loop:" + net.getName()
        seen.add(inst.getName())
        upstream = [term.getNet() for term in input_iterms(inst)
                    if term.getNet().getName() in clock_nets]
        if not upstream:
            return "cell:" + inst.getName()
        net = upstream[0]


def write_cells(block, path):
    with open(path, "w") as table:
        table.write("instance\tmaster\tarea_um2\tmaster_type\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / 1e6
            table.write(f"{inst.getName()}\t{master.getName()}\t{area:.4f}\t{master.getType()}\n")


def write_clock_nets(block, path):
    clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}

    # nets on register and macro clock pins that are not marked as clock
    for inst in block.getInsts():
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or not term.isInputSignal():
                continue
            if term.getMTerm().getSigType() == "CLOCK" and net.getName() not in clock_nets:
                clock_nets.add(net.getName())

    with open(path, "w") as table:
        table.write("net\troot\tdriver\tdriver_master\tsinks\n")
        for name in sorted(clock_nets):
            net = block.findNet(name)
            root = clock_root(net, clock_nets, set())
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            driver = drivers[0].getInst().getName() if drivers else "-"
            driver_master = drivers[0].getInst().getMaster().getName() if drivers else "-"
            sinks = [f"{term.getInst().getName()}|{term.getMTerm().getName()}|{term.getInst().getMaster().getName()}"
                     for term in net.getITerms() if term.isInputSignal()]
            table.write(f"{name}\t{root}\t{driver}\t{driver_master}\t{' '.join(sinks)}\n")


def write_flow_units(block, path):
    # a top-level cell takes the unit that most of its loads belong to,
    # repeated so that chains of top-level buffers resolve
    top = [inst for inst in block.getInsts()
           if unit_of(inst.getName()) is None and inst.getMaster().getType() == "CORE"]
    loads = {}
    for inst in top:
        names = []
        for term in output_iterms(inst):
            names += [load.getInst().getName() for load in term.getNet().getITerms()
                      if load.isInputSignal()]
            if term.getNet().getBTerms():
                names.append("<port>")
        loads[inst.getName()] = names
    units = {}
    for _ in range(30):
        changed = False
        for name, names in loads.items():
            votes = collections.Counter()
            for load in names:
                unit = unit_of(load) or units.get(load)
                if load == "<port>":
                    unit = "ports"
                if unit:
                    votes[unit] += 1
            if votes:
                unit = votes.most_common(1)[0][0]
                if units.get(name) != unit:
                    units[name] = unit
                    changed = True
        if not changed:
            break
    with open(path, "w") as table:
        table.write("instance\tunit\n")
        for name in sorted(loads):
            table.write(f"{name}\t{units.get(name, '-')}\n")


for label, path in databases:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    write_cells(block, f"{out_dir}/cells_{label}.tsv")
    if label == final_label:
        write_clock_nets(block, f"{out_dir}/clock_nets.tsv")
        write_flow_units(block, f"{out_dir}/flow_units.tsv")
    odb.dbDatabase.destroy(db)
    print(f"power_area_query: {label} read from {path}", flush=True)
