#!/usr/bin/env python3
"""Register and SRAM activity of a signed-off build, from the sign-off run's workload.

Reads the final netlist, the sign-off power run's activity annotation and its per-instance
power, and prints reStructuredText tables: clk_dsp registers by unit and by load enable,
register power by cell kind, SRAM accesses per port, and the leaf buffers whose sinks all
hold in most cycles.

    register_activity.py BUILD [--hold-share 0.5] [--label NAME]

BUILD is a build folder that holds flow/results/.../6_final.v and signoff/honeyguide_rch/.
"""
import argparse
import collections
import re
import sys

PERIOD_NS = 12.207
CYCLES_PER_S = 1e9 / PERIOD_NS

FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df[a-z]*|sdf[a-z]*)_(\d+)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^\s(){},]+(?:\[\d+\])?|\{[^}]*\})\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name] = (cell, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            fail(f"unparsed activity line: {line.strip()[:80]}")
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail(f"unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = tuple(float(value) for value in fields[2:6])
    return power


def unit_of(name):
    head = re.split(r"[./]", name, 1)[0]
    return head if head.startswith("u_") else "top"


def register_of(name):
    # strip the bit index and yosys's cell-type suffix: u_regs.gain_q[3]$_DFFE_PP_ -> u_regs.gain_q
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--hold-share", type=float, default=0.5)
    parser.add_argument("--label", help="the build's name in the first line, default its path")
    args = parser.parse_args()
    base = f"{args.build}/flow/results/sky130hd/honeyguide_rch/base"
    signoff = f"{args.build}/signoff/honeyguide_rch"
    cells = read_netlist(f"{base}/6_final.v")
    activity = read_activity(f"{signoff}/activity/activity.tcl")
    power = read_power(f"{signoff}/power/instances.tsv")

    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK", "LO", "HI"):
                drivers[net] = (name, cell)

    def region(net):
        for _ in range(40):
            if net == "clk_dsp":
                return "root"
            if net in ("hclk", "clk_xport") or net.endswith("hclk_buffered") or "clk_xport" in net:
                return None
            driver = drivers.get(net)
            if driver is None:
                return None
            name, cell = driver
            match = re.match(r"u_clock_regions\.u_gate_(\w+)", name)
            if match:
                return match.group(1)
            pins = cells[name][1]
            if "dlclkp" in cell:
                # a local gate keeps the region of its own clock pin
                net = pins.get("CLK")
                continue
            net = pins.get("A", pins.get("CLK"))
            if net is None:
                return None
        return None

    def rate(pin):
        pin = pin.replace("/", ".")
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin]

    # clock-edge energy of each flop kind, from flops whose Q never moved
    edge_energy = collections.defaultdict(list)
    flops = []
    for name, (cell, pins) in cells.items():
        kind = re.sub(r"^sky130_fd_sc_hd__", "", cell)
        if not FLOP.match(cell) or "CLK" not in pins or name.startswith("spare_"):
            continue
        clock_region = region(pins["CLK"])
        if clock_region is None:
            continue
        if name not in power:
            fail(f"no power for {name}")
        clock_rate = rate(f"{name}.CLK")[0] / 2
        q_rate = rate(f"{name}.Q")[0] if "Q" in pins else 0.0
        enable = pins.get("DE")
        enable_duty = rate(f"{name}.DE")[1] if enable else None
        flops.append(dict(name=name, kind=kind, region=clock_region, clock=clock_rate, change=q_rate,
                          enable=enable, enable_duty=enable_duty, internal=power[name][0],
                          total=power[name][3], reset="RESET_B" in pins or "SET_B" in pins,
                          d=pins.get("D")))
        if clock_rate > 0:
            edge_energy[kind].append((q_rate, power[name][0] / clock_rate))
    # a kind with no flop whose Q held still takes its least active flop's energy, an upper bound
    energy = {}
    still = {}
    for kind, values in edge_energy.items():
        held = sorted(e for q, e in values if q == 0)
        still[kind] = len(held)
        energy[kind] = held[len(held) // 2] if held else min(values)[1]
    for flop in flops:
        if flop["kind"] not in energy:
            fail(f"no clocked flop of kind {flop['kind']}, so its clock-edge energy is unknown")
        cycles = CYCLES_PER_S
        flop["clock_share"] = flop["clock"] / cycles
        flop["change_share"] = min(flop["change"] / cycles, flop["clock_share"])
        flop["hold_share"] = flop["clock_share"] - flop["change_share"]
        flop["hold_w"] = energy[flop["kind"]] * flop["hold_share"] * cycles

    def table(title, header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(title)
        print("-" * len(title))
        print()
        print(rule)
        print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
        print(rule)
        for row in rows:
            print("  ".join((str(v).ljust(w) if i == 0 else str(v).rjust(w))
                            for i, (v, w) in enumerate(zip(row, widths))))
        print(rule)
        print()

    print(f"Generated by scripts/register_activity.py from the sign-off run of {args.label or args.build}.")
    print()
    print(f"clk_dsp cycles per second {CYCLES_PER_S:.4g}; {len(flops)} clk_dsp registers.")
    print()
    rows = []
    for kind in sorted(energy):
        rows.append([kind, still[kind] or "none, least active flop", f"{energy[kind] * 1e15:.1f}"])
    table("Clock-edge energy by cell kind (median of flops whose Q held still)", ["Kind", "Flops held still",
                                                                              "fJ per edge"], rows)

    # by unit
    by_unit = collections.defaultdict(list)
    for flop in flops:
        by_unit[unit_of(flop["name"])].append(flop)
    rows = []
    for unit, members in sorted(by_unit.items(), key=lambda item: -sum(f["hold_w"] for f in item[1])):
        count = len(members)
        rows.append([unit, count,
                     f"{sum(f['clock_share'] for f in members) / count:.3f}",
                     f"{sum(f['change_share'] for f in members) / count:.3f}",
                     sum(f["hold_share"] > args.hold_share for f in members),
                     f"{sum(f['internal'] for f in members) * 1e3:.3f}",
                     f"{sum(f['hold_w'] for f in members) * 1e3:.3f}"])
    rows.append(["total", len(flops), "", "", sum(f["hold_share"] > args.hold_share for f in flops),
                 f"{sum(f['internal'] for f in flops) * 1e3:.3f}", f"{sum(f['hold_w'] for f in flops) * 1e3:.3f}"])
    table("clk_dsp registers by unit",
          ["Unit", "Flops", "Clocked share", "Change share", f"Hold > {args.hold_share}", "Internal mW",
           "Held-edge mW"], rows)

    # by register (bank) and its load enable
    by_register = collections.defaultdict(list)
    for flop in flops:
        by_register[register_of(flop["name"])].append(flop)
    rows = []
    for register, members in sorted(by_register.items(), key=lambda item: -sum(f["hold_w"] for f in item[1])):
        held = sum(f["hold_w"] for f in members)
        if held < 2e-5:
            continue
        enables = {f["enable"] for f in members}
        duty = [f["enable_duty"] for f in members if f["enable_duty"] is not None]
        rows.append([register, len(members), members[0]["region"],
                     "DE" if all(f["enable"] for f in members) else ("mixed" if duty else "none"),
                     f"{sum(duty) / len(duty):.3f}" if duty else "",
                     f"{sum(f['change_share'] for f in members) / len(members):.3f}",
                     f"{sum(f['hold_share'] for f in members) / len(members):.3f}",
                     f"{held * 1e3:.3f}"])
    table("clk_dsp registers by bank, held-edge power of 0.02 mW and more",
          ["Register", "Bits", "Region", "Enable pin", "Enable duty", "Change share", "Hold share",
           "Held-edge mW"], rows)

    # by cell kind
    by_kind = collections.defaultdict(list)
    for flop in flops:
        by_kind[flop["kind"]].append(flop)
    rows = []
    for kind, members in sorted(by_kind.items()):
        rows.append([kind, len(members), "yes" if kind.startswith("s") else "no",
                     "yes" if members[0]["reset"] else "no", kind.rsplit("_", 1)[1],
                     f"{sum(f['internal'] for f in members) * 1e3:.3f}",
                     f"{sum(f['total'] for f in members) * 1e3:.3f}"])
    table("clk_dsp register power by cell kind", ["Kind", "Flops", "Scan", "Reset", "Drive", "Internal mW",
                                                 "Total mW"], rows)

    # registers above drive 1, by the load on their output
    loads = collections.Counter()
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"):
                loads[net] += 1
    rows = []
    strong = [f for f in flops if not f["kind"].endswith("_1")]
    buckets = [(0, 2, "1 to 2"), (3, 8, "3 to 8"), (9, 16, "9 to 16"), (17, 10**9, "17 and more")]
    for low, high, label in buckets:
        members = [f for f in strong if low <= loads[cells[f["name"]][1].get("Q", "")] <= high]
        units = collections.Counter(unit_of(f["name"]) for f in members)
        rows.append([label, len(members), sum(f["kind"].endswith("_2") for f in members),
                     sum(f["kind"].endswith("_4") for f in members),
                     ", ".join(f"{unit} {count}" for unit, count in units.most_common(4))])
    table("clk_dsp registers above drive 1, by the pin loads on Q",
          ["Q loads", "Flops", "Drive 2", "Drive 4", "Largest units"], rows)
    rows = []
    for flop in sorted(strong, key=lambda f: f["name"]):
        count = loads[cells[flop["name"]][1].get("Q", "")]
        rows.append([flop["name"], flop["kind"], count,
                     "load of 9 pins or more" if count >= 9 else "timing or wire, 8 pins or fewer"])
    table("Each clk_dsp register above drive 1, classed by its Q loads",
          ["Register", "Kind", "Q loads", "Class"], rows)

    # leaf buffers whose sinks all hold
    leaves = collections.defaultdict(list)
    for flop in flops:
        leaves[cells[flop["name"]][1]["CLK"]].append(flop)
    rows = []
    for net, members in sorted(leaves.items()):
        if all(f["hold_share"] > args.hold_share for f in members):
            driver = drivers.get(net, ("?", "?"))
            buffer_power = power.get(driver[0], (0, 0, 0, 0))[3]
            rows.append([driver[0], driver[1].replace("sky130_fd_sc_hd__", ""), len(members),
                         f"{buffer_power * 1e3:.3f}", ", ".join(sorted({unit_of(f['name']) for f in members}))])
    table(f"Leaf buffers whose flops all hold in more than {args.hold_share:.0%} of cycles",
          ["Buffer", "Cell", "Sinks", "Buffer mW", "Units"], rows)

    # SRAMs
    rows = []
    for name, (cell, pins) in sorted(cells.items()):
        if "sram" not in cell:
            continue
        for port, select in (("0", "csb0"), ("1", "csb1")):
            clock = rate(f"{name}.clk{port}")[0] / 2 / CYCLES_PER_S
            active = 1 - rate(f"{name}.{select}")[1]
            write = 1 - rate(f"{name}.web0")[1] if port == "0" else 0
            rows.append([name, port, f"{clock:.3f}", f"{active:.3f}", f"{write:.3f}" if port == "0" else "",
                         f"{power[name][0] * 1e3:.3f}" if port == "0" else ""])
    table("SRAM ports: clocked share, selected share (csb low) and write share, of clk_dsp cycles",
          ["SRAM", "Port", "Clocked", "Selected", "Written", "Internal mW"], rows)


if __name__ == "__main__":
    main()
