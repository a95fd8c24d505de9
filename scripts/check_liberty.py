#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

TOP = "honeyguide_rch"
CLOCKS = ("clk_dsp", "hclk", "clk_xport")
SCRIPT = pathlib.Path(__file__).with_name("liberty_check.tcl")


def block_ports(netlist):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{TOP}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{netlist}: no module {TOP}")
    end = text.find("endmodule", start.end())
    declaration = re.compile(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", re.M)
    return [(direction, width or "", name) for direction, width, name in declaration.findall(text[start.end():end])]


def write_top(ports, path):
    lines = ["module node_top ("]
    names = [name for direction, width, name in ports if name in CLOCKS]
    for instance in ("rch0", "rch1"):
        names += [f"{instance}_{name}" for direction, width, name in ports if name not in CLOCKS]
    lines.append(",\n".join(f"  {name}" for name in names) + ");")
    for direction, width, name in ports:
        if name in CLOCKS:
            lines.append(f"  input {name};")
    for instance in ("rch0", "rch1"):
        for direction, width, name in ports:
            if name not in CLOCKS:
                lines.append(f"  {direction} {width} {instance}_{name};".replace("  ;", ";"))
    for instance in ("rch0", "rch1"):
        connections = []
        for direction, width, name in ports:
            wire = name if name in CLOCKS else f"{instance}_{name}"
            connections.append(f"    .{name}({wire})")
        lines.append(f"  {TOP} u_{instance} (\n" + ",\n".join(connections) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(environment, log):
    command = ["sta", "-no_init", "-exit", str(SCRIPT)]
    with log.open("w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error|^\[ERROR", text, re.M):
        raise RuntimeError(f"sta failed (exit {result.returncode}), log {log}")
    return text


def read_result(path):
    means = {}
    ports = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "mean":
            means[words[1]] = float(words[2])
        elif words[0] == "port":
            instance, port, direction, clock, period, delay_max, delay_min, setup, hold = words[1:]
            ports[(instance, port)] = {
                "direction": direction, "clock": clock, "period": float(period),
                "max": float(delay_max), "min": float(delay_min),
                "setup": None if setup == "none" else float(setup),
                "hold": None if hold == "none" else float(hold)}
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    return means, ports


def figures(entry):
    # setup and hold time at an input, or the longest and shortest clock-to-output, from the clock at the pin
    if entry["setup"] is None or entry["hold"] is None:
        return None
    if entry["direction"] == "input":
        return entry["period"] - entry["max"] - entry["setup"], entry["min"] - entry["hold"]
    return entry["period"] - entry["max"] - entry["setup"], entry["hold"] - entry["min"]


def main():
    parser = argparse.ArgumentParser(description="Liberty models in a top of two instances against the flat block")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--sram-lib", type=pathlib.Path, required=True)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "CELL_LIB", "SPEF", "MODEL"))
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    for path in [args.netlist, args.sram_lib] + [pathlib.Path(item) for corner in args.corner for item in corner[1:]]:
        if not path.is_file():
            sys.exit(f"check_liberty: ERROR: {path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    top = args.work / "node_top.v"
    write_top(block_ports(args.netlist), top)

    def flat(corner):
        name, cell_lib, spef, model = corner
        result = args.work / f"flat_{name}.txt"
        run({"CHECK_SIDE": "flat", "CHECK_OUT": str(result), "CHECK_CELL_LIB": cell_lib,
             "CHECK_SRAM_LIB": str(args.sram_lib), "CHECK_NETLIST": str(args.netlist), "CHECK_SPEF": spef},
            args.work / f"flat_{name}.log")
        return result

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        flats = dict(zip([corner[0] for corner in args.corner], pool.map(flat, args.corner)))

    lines = [f"check_liberty: models of {TOP} in node_top (u_rch0, u_rch1) against the flat block with its SPEF",
             f"tolerance {args.tolerance:.3f} ns on each setup, hold and clock-to-output figure", ""]
    failures = 0
    for name, cell_lib, spef, model in args.corner:
        result = args.work / f"top_{name}.txt"
        run({"CHECK_SIDE": "top", "CHECK_OUT": str(result), "CHECK_MODEL": model, "CHECK_TOP": str(top),
             "CHECK_MEANS": str(flats[name])}, args.work / f"top_{name}.log")
        means, reference = read_result(flats[name])
        unused, modelled = read_result(result)
        lines.append(f"corner {name}: {pathlib.Path(model).name} against {pathlib.Path(spef).name}")
        lines.append("  mean clock arrival at the port registers: "
                     + ", ".join(f"{clock} {means[clock]:.3f} ns" for clock in CLOCKS))
        lines.append(f"  {'port':<16}{'kind':<8}{'flat':>9}{'u_rch0':>9}{'u_rch1':>9}   (setup or clock-to-output max, "
                     "then hold or clock-to-output min, ns)")
        worst = 0.0
        compared = 0
        for (instance, port), entry in sorted(reference.items()):
            flat_figures = figures(entry)
            rows = []
            for copy in ("rch0", "rch1"):
                if (copy, port) not in modelled:
                    lines.append(f"  FAIL {port}: no figure for u_{copy}")
                    failures += 1
                    rows.append(None)
                else:
                    rows.append(figures(modelled[(copy, port)]))
            if flat_figures is None:
                if any(row is not None for row in rows):
                    lines.append(f"  FAIL {port}: unconstrained in the flat block but timed in the model")
                    failures += 1
                else:
                    lines.append(f"  {port:<16}unconstrained in the flat block and in the model")
                continue
            kinds = ("setup", "hold") if entry["direction"] == "input" else ("tco max", "tco min")
            for index, kind in enumerate(kinds):
                values = [row[index] if row else None for row in rows]
                bad = [value is None or abs(value - flat_figures[index]) > args.tolerance for value in values]
                shown = "".join(f"{value:9.3f}" if value is not None else f"{'none':>9}" for value in values)
                mark = "  FAIL" if any(bad) else ""
                lines.append(f"  {port:<16}{kind:<8}{flat_figures[index]:9.3f}{shown}{mark}")
                failures += sum(bad)
                compared += 1
                worst = max([worst] + [abs(value - flat_figures[index]) for value in values if value is not None])
        lines.append(f"  corner {name}: {compared} figures on each instance, largest difference {worst:.4f} ns")
        lines.append("")
    verdict = "PASS" if failures == 0 else f"FAIL, {failures} figures outside the tolerance or missing"
    lines.append(f"check_liberty: {verdict}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ") or "FAIL" in line or "corner" in line
                    or "mean" in line))
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, ValueError, KeyError) as error:
        sys.exit(f"check_liberty: ERROR: {error}")
