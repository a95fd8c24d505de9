#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

STAGE_NAMES = {
    "1_synth": "synthesis",
    "2_floorplan": "floorplan",
    "3_3_place_gp": "global placement (timing-driven repair, scan enable tree, port and SRAM input buffers)",
    "3_4_place_resized": "placement repair_design (3_4)",
    "3_5_place_dp": "detailed placement",
    "3_place": "placement end",
    "4_cts": "CTS with post-CTS repair",
    "5_1_grt": "global route with its repair rounds and antenna rounds",
    "5_2_route": "detailed route antenna rounds",
    "6_final": "fill and finish",
    "eco": "release 1.1 ECO",
}

SEQUENTIAL = re.compile(r"__(s?e?df|dl[xr])")
BUFFER = re.compile(r"__(buf_|inv_|clkbuf_|clkinv|clkinvlp|clkdlybuf|dlygate|dlymetal|bufinv|bufbuf)")
CLOCK_GATE = re.compile(r"__s?dlclkp")


def fail(message):
    print(f"power_area_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_tsv(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


# database queries

def query_databases(work, stages, final):
    arguments = [f"{label}={path}" for label, path in stages] + [f"final={final}", "--final", "final"]
    command = ["openroad", "-python", "-exit", "-threads", "3",
               os.path.join(HERE, "power_area_query.py"), work] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    expected = len(stages) + 1
    if result.returncode != 0 or result.stdout.count("power_area_query:") != expected:
        fail(f"database query failed:\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")


# liberty pin capacitance

def read_pin_caps(paths):
    caps = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    cap_pattern = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE+]+)')
    for path in paths:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = cap_pattern.match(line)
                if match and cell and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(match.group(1))
    return caps


# spef wire capacitance of the named nets

def read_wire_caps(path, wanted):
    names = {}
    caps = {}
    in_map = False
    unit = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                if line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    in_map = False
                    continue
                parts = line.split(None, 1)
                if len(parts) == 2:
                    name = clean(parts[1].strip())
                    if name in wanted:
                        names[parts[0]] = name
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                name = names.get(key, clean(key))
                if name in wanted:
                    caps[name] = float(total) * unit
    return caps


# repair rounds of the global-route stage from its logs

def read_grt_logs(paths):
    rounds = []
    for path in paths:
        text = open(path).read()
        margin = re.search(r"-slew_margin (\d+)|slew margin (\d+)%", text)
        area = re.findall(r"^\s*final \|\s*\+?(-?[0-9.]+)%", text, re.M)
        resized = re.findall(r"Resized (\d+) instances", text)
        buffers = re.findall(r"Inserted (\d+) buffers", text)
        diodes = [int(count) for count in re.findall(r"Inserted (\d+) diodes", text)]
        if not (margin and area and resized and buffers):
            fail(f"{path}: no repair_design summary found")
        rounds.append({
            "log": os.path.basename(path),
            "margin": int(margin.group(1) or margin.group(2)),
            "area_pct": float(area[0]),
            "resized": int(resized[0]),
            "buffers": int(buffers[0]),
            "diodes": sum(diodes),
        })
    return rounds


def find_cell_area_figure(report):
    found = []

    def walk(node, path):
        if isinstance(node, dict):
            for key, value in node.items():
                if key == "cell_area_um2":
                    value = value.get("value") if isinstance(value, dict) else value
                    found.append((path + "/" + key, value))
                else:
                    walk(value, path + "/" + key)

    walk(report, "")
    checks = [item for item in found if item[0].startswith("/checks/")]
    if not checks:
        fail("no checks/.../figures/cell_area_um2 in the report")
    return checks[0]


# tables

def rst_table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(v.ljust(w) if i == 0 else v.rjust(w)
                               for i, (v, w) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def um2(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of the power run")
    parser.add_argument("--final", required=True, help="routed database the power run read")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=ODB",
                        help="stage database, in flow order")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--grt-log", action="append", default=[],
                        help="first session and repair-round logs of the global-route stage, in order")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--macro-mw", type=float, default=8.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    stages = [tuple(item.split("=", 1)) for item in arguments.stage]
    os.makedirs(arguments.work, exist_ok=True)
    query_databases(arguments.work, stages, arguments.final)

    # power run
    power = {}
    for row in read_tsv(arguments.instances):
        power[clean(row["instance"])] = (row["cell"], float(row["internal_w"]),
                                         float(row["switching_w"]), float(row["leakage_w"]))
    final_cells = {clean(row["instance"]): row for row in read_tsv(f"{arguments.work}/cells_final.tsv")}
    missing = set(final_cells) ^ set(power)
    if missing:
        fail(f"{len(missing)} instances differ between the power run and the database, e.g. {sorted(missing)[:3]}")
    report = json.load(open(arguments.report))
    figures = report["figures"]

    # clock networks
    clock_rows = read_tsv(f"{arguments.work}/clock_nets.tsv")
    clock_nets = {clean(row["net"]): row for row in clock_rows}
    clock_cells = {}
    leaf_pins = []
    for row in clock_rows:
        root = row["root"]
        if row["driver"] != "-":
            clock_cells[clean(row["driver"])] = root
        for sink in row["sinks"].split():
            inst, pin, master = sink.split("|")
            inst = clean(inst)
            if SEQUENTIAL.search(master) or master.startswith("sky130_sram"):
                leaf_pins.append((clean(row["net"]), inst, pin, master))
            elif final_cells[inst]["master_type"] == "CORE" and not CLOCK_GATE.search(master):
                # dummy loads of CTS end on no net but belong to the tree
                clock_cells.setdefault(inst, root)
    roots = sorted(set(clock_cells.values()))
    bad_roots = [root for root in roots if root not in {"clk_dsp", "clk_xport", "hclk"} and ":" in root]
    if bad_roots:
        fail(f"clock nets with roots that are not ports: {bad_roots}")

    # every register clock pin must be on a traced clock net
    on_clock = {(inst, pin) for _, inst, pin, _ in leaf_pins}
    registers = [name for name, row in final_cells.items()
                 if SEQUENTIAL.search(row["master"]) and name not in clock_cells]
    unclocked = [name for name in registers if (name, "CLK") not in on_clock]
    if unclocked:
        fail(f"{len(unclocked)} registers whose CLK is on no traced clock net, e.g. {unclocked[:3]}")

    # flop and macro clock pins take the share of their net's switching power that their
    # capacitance has of the net's total (wire from the spef, pins from liberty)
    pin_caps = read_pin_caps(arguments.liberty)
    wire_caps = read_wire_caps(arguments.spef, set(clock_nets))
    net_pin_cap = {}
    for name, row in clock_nets.items():
        total = 0.0
        for sink in row["sinks"].split():
            inst, pin, master = sink.split("|")
            if (master, pin) not in pin_caps:
                fail(f"no liberty capacitance for {master}/{pin}")
            total += pin_caps[(master, pin)]
        net_pin_cap[name] = total
    leaf_share = collections.defaultdict(float)
    for net, inst, pin, master in leaf_pins:
        driver = clean(clock_nets[net]["driver"])
        if driver == "-":
            fail(f"leaf clock net {net} has no driver")
        if net not in wire_caps:
            fail(f"clock net {net} is not in the spef")
        share = pin_caps[(master, pin)] / (wire_caps[net] + net_pin_cap[net])
        kind = "macro" if master.startswith("sky130_sram") else "flop"
        leaf_share[(driver, kind)] += share * power[driver][2]

    # power groups
    def clock_group(name, root):
        if root != "clk_dsp":
            return f"{root} network"
        if name.startswith("clk_dsp_trunk_") or name == "clk_dsp_root_buf":
            return "clk_dsp trunk"
        if CLOCK_GATE.search(final_cells[name]["master"]):
            return "clk_dsp clock gates"
        return "clk_dsp tree buffers"

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    unit_power = collections.defaultdict(lambda: [0.0, 0.0])
    flow_units = {clean(row["instance"]): row["unit"] for row in read_tsv(f"{arguments.work}/flow_units.tsv")}
    srams = 0
    for name, (cell, internal, switching, leakage) in power.items():
        master_type = final_cells[name]["master_type"]
        if name in clock_cells:
            root = clock_cells[name]
            group = clock_group(name, root)
            moved = leaf_share.get((name, "flop"), 0.0) + leaf_share.get((name, "macro"), 0.0)
            pins_group = "clk_dsp flop clock pins" if root == "clk_dsp" else group
            for kind in ("flop", "macro"):
                share = leaf_share.get((name, kind), 0.0)
                target = pins_group if kind == "flop" else (
                    "clk_dsp SRAM clock pins" if root == "clk_dsp" else group)
                groups[target][1] += share
            switching -= moved
        elif master_type == "BLOCK":
            group = "SRAM (Liberty)"
            srams += 1
        elif SEQUENTIAL.search(cell):
            group = "registers"
        elif BUFFER.search(cell):
            group = "buffers and inverters, not clock"
        elif master_type == "CORE":
            group = "combinational logic"
        else:
            group = "taps, diodes, fillers"
        entry = groups[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1

        total = internal + switching + leakage
        if name in clock_cells:
            unit = "clock networks (all clocks)"
        elif "/" in name:
            unit = name.split("/", 1)[0]
        else:
            unit = flow_units.get(name)
            unit = f"flow-inserted, to {unit}" if unit and unit != "-" else "flow-inserted, unattributed"
        unit_power[unit][0] += total
        if master_type == "BLOCK":
            unit_power[unit][1] += arguments.macro_mw * 1e-3
    macro_fixed = srams * arguments.macro_mw * 1e-3

    grand_liberty = sum(sum(entry[:3]) for entry in groups.values())
    grand = grand_liberty + macro_fixed
    order = ["SRAM (Liberty)", "clk_dsp trunk", "clk_dsp clock gates", "clk_dsp tree buffers",
             "clk_dsp flop clock pins", "clk_dsp SRAM clock pins", "hclk network", "clk_xport network",
             "registers", "combinational logic", "buffers and inverters, not clock", "taps, diodes, fillers"]
    order += sorted(set(groups) - set(order))
    rows = []
    for group in order:
        if group not in groups:
            continue
        internal, switching, leakage, count = groups[group]
        total = internal + switching + leakage
        rows.append([group, count or "", mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100 * total / grand:.1f}"])
        if group == "SRAM (Liberty)":
            rows.append([f"SRAM fixed macro_mw ({srams} x {arguments.macro_mw:g} mW)", "", "", "", "",
                         mw(macro_fixed), f"{100 * macro_fixed / grand:.1f}"])
    clock_total = sum(sum(groups[g][:3]) for g in groups if g.startswith("clk_dsp"))
    rows.append(["total", len(power), mw(sum(e[0] for e in groups.values())),
                 mw(sum(e[1] for e in groups.values())), mw(sum(e[2] for e in groups.values())),
                 mw(grand), "100.0"])
    power_table = rst_table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"], rows)

    unit_rows = []
    for unit, (liberty, fixed) in sorted(unit_power.items(), key=lambda item: -sum(item[1])):
        unit_rows.append([unit, mw(liberty), mw(fixed) if fixed else "", mw(liberty + fixed),
                          f"{100 * (liberty + fixed) / grand:.1f}"])
    unit_table = rst_table(["Unit", "Liberty mW", "Fixed SRAM mW", "Total mW", "Share %"], unit_rows)

    # area: stage by stage over the saved databases
    history = []
    for label, _ in stages:
        history.append((label, {clean(row["instance"]): (row["master"], float(row["area_um2"]))
                                for row in read_tsv(f"{arguments.work}/cells_{label}.tsv")}))
    history.append(("eco", {name: (row["master"], float(row["area_um2"])) for name, row in final_cells.items()}))

    def area_kind(name, row):
        master = row["master"]
        master_type = row["master_type"]
        if master_type == "BLOCK":
            return "SRAM macros"
        if master_type == "CORE_SPACER":
            return "decaps" if "decap" in master else "fillers"
        if master_type == "CORE_WELLTAP" or "tapvpwrvgnd" in master:
            return "tap cells"
        if master_type == "CORE_ANTENNACELL" or "diode" in master:
            return "antenna diodes"
        if "conb" in master:
            return "tie cells"
        if name in clock_cells or CLOCK_GATE.search(master):
            return "clock tree"
        if SEQUENTIAL.search(master):
            return "flip-flops"
        if BUFFER.search(master):
            return "buffers and inverters"
        return "logic"

    kinds = {name: area_kind(name, row) for name, row in final_cells.items()}
    stage_added = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, kind in kinds.items():
        previous = None
        for label, cells in history:
            if name not in cells:
                continue
            area = cells[name][1]
            entry = stage_added[(label, kind)]
            if previous is None:
                entry[0] += 1
                entry[1] += area
            elif area != previous:
                entry[2] += 1
                entry[3] += area - previous
            previous = area
    removed = collections.Counter()
    removed_area = collections.defaultdict(float)
    for (label, cells), (_, later) in zip(history, history[1:]):
        for name, (master, area) in cells.items():
            if name not in later:
                removed[label] += 1
                removed_area[label] += area

    stage_kinds = ["logic", "flip-flops", "buffers and inverters", "clock tree", "antenna diodes",
                   "tie cells", "tap cells"]
    stage_rows = []
    for index, (label, _) in enumerate(history):
        for kind in stage_kinds:
            new_count, new_area, grown_count, grown_area = stage_added.get((label, kind), [0, 0.0, 0, 0.0])
            if new_count == 0 and grown_count == 0:
                continue
            stage_rows.append([f"{label}: {kind}", new_count, um2(new_area), grown_count,
                               f"{grown_area:+,.0f}", um2(new_area + grown_area)])
        if index + 1 < len(history) and removed[history[index][0]]:
            stage_rows.append([f"{label}: removed by the next stage", removed[label],
                               f"-{um2(removed_area[label])}", "", "", ""])
    stage_table = rst_table(["Stage and kind (cells in the final database)", "New", "New um2",
                             "Resized", "Resize um2", "Net um2"], stage_rows)

    kind_totals = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in kinds.items():
        kind_totals[kind][0] += 1
        kind_totals[kind][1] += float(final_cells[name]["area_um2"])
    kind_order = ["logic", "flip-flops", "buffers and inverters", "clock tree", "antenna diodes",
                  "tap cells", "tie cells", "fillers", "decaps", "SRAM macros"]
    kind_rows = [[kind, kind_totals[kind][0], um2(kind_totals[kind][1])] for kind in kind_order if kind in kind_totals]
    standard = sum(kind_totals[kind][1] for kind in kind_totals if kind not in ("SRAM macros", "fillers", "decaps"))
    with_fill = standard + kind_totals["fillers"][1] + kind_totals["decaps"][1]
    figure_path, figure = find_cell_area_figure(report)
    kind_rows.append(["standard cells without fillers and decaps", "", um2(standard)])
    kind_rows.append(["standard cells with fillers and decaps", "", um2(with_fill)])
    kind_rows.append([f"sign-off figure {figure_path}", "", um2(figure)])
    kind_table = rst_table(["Kind (final database)", "Cells", "Area um2"], kind_rows)
    without_taps = standard - kind_totals["tap cells"][1]
    kind_rows.insert(-1, ["standard cells without fillers, decaps and taps", "", um2(without_taps)])
    includes = ("excludes fillers, decaps and tap cells" if abs(figure - without_taps) < 1.0 else
                "excludes fillers and decaps" if abs(figure - standard) < 1.0 else
                "includes fillers and decaps" if abs(figure - with_fill) < 1.0 else
                "matches none of the sums above")

    grt_rows = []
    if arguments.grt_log:
        rounds = read_grt_logs(arguments.grt_log)
        grt_net = sum(stage_added.get(("5_1_grt", kind), [0, 0.0, 0, 0.0])[1] +
                      stage_added.get(("5_1_grt", kind), [0, 0.0, 0, 0.0])[3]
                      for kind in stage_kinds if kind != "antenna diodes")
        weight = sum(item["area_pct"] for item in rounds)
        for item in rounds:
            share = grt_net * item["area_pct"] / weight if weight else 0.0
            grt_rows.append([item["log"], f"{item['margin']}%", item["resized"], item["buffers"],
                             item["diodes"], f"+{item['area_pct']:.1f}%", um2(share)])
        grt_table = rst_table(["Global-route session", "Slew margin", "Resized", "Buffers", "Diodes",
                               "Log area", "Approx. um2"], grt_rows)
    else:
        grt_table = "(no global-route logs given)"

    text = "\n\n".join([
        "Power by group\n--------------",
        power_table,
        f"Flop and SRAM clock-pin rows hold the share of each leaf net's switching power that the pins' "
        f"Liberty capacitance has of the net's total (SPEF wire capacitance plus all pin capacitances); "
        f"the driving buffers' switching power is reduced by the same amount. The clk_dsp network "
        f"totals {mw(clock_total)} mW. Register internal power includes the clock-pin internal energy "
        f"of the flops, which is not split out.",
        "Power by unit\n-------------",
        unit_table,
        "Cell area by stage\n------------------",
        stage_table,
        "Cell area by kind\n-----------------",
        kind_table,
        f"The sign-off's cell area figure {includes}.",
        "Global-route stage by session\n-----------------------------",
        grt_table,
        "The session rows split the stage's database growth (diodes excluded) by the area percentages "
        "that each session's repair_design printed, so they are approximations.",
    ]) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    checks = {"liberty_mw": grand_liberty * 1e3, "power_mw_report": figures["power_mw"],
              "power_mw_here": grand * 1e3}
    print("power_area_breakdown: " + ", ".join(f"{k} {v:.3f}" for k, v in checks.items()), file=sys.stderr)


if __name__ == "__main__":
    main()
