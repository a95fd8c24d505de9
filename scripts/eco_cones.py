#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists of honeyguide_rch."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

TOP = "honeyguide_rch"


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r'^\s*(ff|latch|ff_bank|latch_bank)\s*\(', body, re.M)) or \
                "clock_gating_integrated_cell" in body
            clocks = set()
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body, re.M):
                tail = re.split(r'^\s*pin\s*\(', body[pin.end():], maxsplit=1, flags=re.M)[0]
                if re.search(r'^\s*clock\s*:\s*"?true"?', tail, re.M):
                    clocks.add(pin.group(1))
            cells[match.group(1)] = {"sequential": sequential, "clocks": clocks}
    return cells


def netlist_json(netlist, liberty, work, label):
    out = Path(work) / f"{label}.json"
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
    script += f"read_verilog {netlist}; hierarchy -top {TOP}; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"yosys could not read {netlist}")
    return json.loads(out.read_text())


def register_base(name):
    return name.split("$", 1)[0]


class Netlist:
    """The top module as a bit-level graph: sources, sinks and combinational cells."""

    def __init__(self, design, library, label):
        self.label = label
        self.modules = {name: module for name, module in design["modules"].items()
                        if "blackbox" not in module.get("attributes", {})}
        self.top = self.modules[TOP]
        self.cells = self.top["cells"]
        self.library = library
        self.driver = {}
        self.sources = {}
        self.sinks = {}
        self.registers = {}
        for name, port in self.top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = ("port", name, index)
                if port["direction"] == "input":
                    self.sources[key] = bit
                    self.driver[bit] = ("source", key)
                else:
                    self.sinks[key] = bit
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in self.modules:
                for port, bits in cell["connections"].items():
                    direction = cell["port_directions"][port]
                    for index, bit in enumerate(bits):
                        key = ("hier", name, port, index)
                        if direction == "output":
                            self.sources[key] = bit
                            self.driver[bit] = ("source", key)
                        else:
                            self.sinks[key] = bit
            elif kind in library and library[kind]["sequential"]:
                base = register_base(name)
                if base in self.registers:
                    fail(f"{label}: two registers named {base}")
                self.registers[base] = name
                for port, bits in cell["connections"].items():
                    if len(bits) != 1:
                        fail(f"{label}: {name}.{port} is not one bit")
                    key = ("reg", base, port)
                    if cell["port_directions"][port] == "output":
                        self.sources[key] = bits[0]
                        self.driver[bits[0]] = ("source", key)
                    elif port in library[kind]["clocks"]:
                        continue
                    else:
                        self.sinks[key] = bits[0]
            elif kind in library:
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "output":
                        self.driver[bits[0]] = ("cell", name, port)
            else:
                fail(f"{label}: cell {name} of unknown type {kind}")
        self.shapes = {}

    def register_type(self, base):
        return self.cells[self.registers[base]]["type"]

    def shape(self, bit):
        """A structural description of the logic driving a bit, with sources by name."""
        if isinstance(bit, str):
            return ("const", bit)
        if bit in self.shapes:
            return self.shapes[bit]
        driver = self.driver.get(bit)
        if driver is None:
            fail(f"{self.label}: bit {bit} has no driver")
        if driver[0] == "source":
            result = ("source", driver[1])
        else:
            cell = self.cells[driver[1]]
            inputs = tuple(sorted((port, self.shape(bits[0])) for port, bits in cell["connections"].items()
                                  if cell["port_directions"][port] == "input"))
            result = (cell["type"], driver[2], inputs)
        self.shapes[bit] = result
        return result

    def cone(self, bit, cells, leaves):
        stack = [bit]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str):
                continue
            driver = self.driver[bit]
            if driver[0] == "source":
                leaves.add(driver[1])
                continue
            if driver[1] in cells:
                continue
            cells.add(driver[1])
            cell = self.cells[driver[1]]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack.append(bits[0])


def key_text(key):
    return ":".join(str(part) for part in key)


def verilog_name(text):
    return "\\" + text + " "


def write_view(netlist, module, roots, leaf_names, path_lines):
    """A combinational view of the cones of the roots: leaves in, roots out."""
    cells = set()
    leaves = set()
    for key in roots:
        netlist.cone(netlist.sinks[key], cells, leaves)
    lines = [f"module {module} ("]
    ports = [f"  input {leaf_names[leaf]}" for leaf in sorted(leaf_names, key=key_text)]
    ports += [f"  output R{index}" for index in range(len(roots))]
    lines.append(",\n".join(ports))
    lines.append(");")

    def signal(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        driver = netlist.driver[bit]
        if driver[0] == "source":
            return leaf_names[driver[1]]
        return f"w{bit}"

    wires = set()
    for name in sorted(cells):
        cell = netlist.cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                wires.add(bits[0])
    for bit in sorted(wires, key=str):
        lines.append(f"  wire w{bit};")
    for index, name in enumerate(sorted(cells)):
        cell = netlist.cells[name]
        pins = ", ".join(f".{port}({signal(bits[0])})" for port, bits in sorted(cell["connections"].items()))
        lines.append(f"  {cell['type']} g{index} ({pins});")
    for index, key in enumerate(roots):
        lines.append(f"  assign R{index} = {signal(netlist.sinks[key])};")
    lines.append("endmodule")
    path_lines.extend(lines)
    return cells


def prove(old, new, roots, liberty, work):
    """Each root's function in the two netlists, compared by SAT on a miter. Returns the roots that differ."""
    leaf_names = {}
    for netlist in (old, new):
        for key in roots:
            cells = set()
            leaves = set()
            netlist.cone(netlist.sinks[key], cells, leaves)
            for leaf in leaves:
                leaf_names.setdefault(leaf, f"L{len(leaf_names)}")
    lines = []
    write_view(old, "view_old", roots, leaf_names, lines)
    write_view(new, "view_new", roots, leaf_names, lines)
    inputs = sorted(leaf_names, key=key_text)
    lines.append("module miter (")
    ports = [f"  input {leaf_names[leaf]}" for leaf in inputs]
    ports += [f"  output D{index}" for index in range(len(roots))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for module in ("old", "new"):
        for index in range(len(roots)):
            lines.append(f"  wire {module}_R{index};")
        pins = [f".{leaf_names[leaf]}({leaf_names[leaf]})" for leaf in inputs]
        pins += [f".R{index}({module}_R{index})" for index in range(len(roots))]
        lines.append(f"  view_{module} u_{module} ({', '.join(pins)});")
    for index in range(len(roots)):
        lines.append(f"  assign D{index} = old_R{index} ^ new_R{index};")
    lines.append("endmodule")
    miter = Path(work) / "miter.v"
    miter.write_text("\n".join(lines) + "\n")

    script = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty[:1]]
    script += [f"read_verilog {miter}", "hierarchy -top miter", "flatten", "opt_clean"]
    for index in range(len(roots)):
        script.append(f"log eco_cones: root {index}")
        script.append(f"sat -prove D{index} 0")
    (Path(work) / "miter.ys").write_text("\n".join(script) + "\n")
    log = Path(work) / "miter.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(Path(work) / "miter.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail("the miter did not run")
    verdicts = {}
    current = None
    for line in log.read_text().splitlines():
        match = re.match(r"eco_cones: root (\d+)", line.strip())
        if match:
            current = int(match.group(1))
        elif "SUCCESS!" in line and current is not None:
            verdicts[current] = True
        elif "FAIL!" in line and current is not None:
            verdicts[current] = False
    missing = [index for index in range(len(roots)) if index not in verdicts]
    if missing:
        fail(f"no SAT verdict for {len(missing)} roots, first {key_text(roots[missing[0]])}")
    return [roots[index] for index in range(len(roots)) if not verdicts[index]]


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the released synthesized netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty first, then macros")
    parser.add_argument("--changed-rtl", nargs="+", required=True, help="RTL files that the patch changes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="the change list for the database edit (JSON)")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    library = read_liberty(args.liberty)
    old = Netlist(netlist_json(args.old, args.liberty, work, "old"), library, "old")
    new = Netlist(netlist_json(args.new, args.liberty, work, "new"), library, "new")

    # kept modules whose cells come from a changed file would need their own cones
    changed = {Path(path).name for path in args.changed_rtl}
    for name, cell in new.cells.items():
        if cell["type"] not in new.modules:
            continue
        if old.cells.get(name, {}).get("type") != cell["type"]:
            fail(f"kept module {name} ({cell['type']}) is not in the released netlist")
        sources = set()
        for inner in new.modules[cell["type"]]["cells"].values():
            for src in inner.get("attributes", {}).get("src", "").split("|"):
                if src:
                    sources.add(Path(src.split(":")[0]).name)
        touched = sources & changed
        if touched:
            fail(f"kept module {name} has cells from changed files {sorted(touched)}")
    print(f"eco_cones: {len(new.cells)} cells in the new top, {len(old.cells)} in the released one; "
          f"kept modules have no cells from {sorted(changed)}")

    only_old = sorted(set(old.sinks) - set(new.sinks), key=key_text)
    only_new = sorted(set(new.sinks) - set(old.sinks), key=key_text)
    if only_old or only_new:
        fail(f"registers or pins differ: only released {[key_text(k) for k in only_old][:10]}, "
             f"only new {[key_text(k) for k in only_new][:10]}")
    for base in new.registers:
        if old.register_type(base) != new.register_type(base):
            fail(f"register {base} is {old.register_type(base)} in the released netlist and {new.register_type(base)} now")

    roots = sorted(new.sinks, key=key_text)
    same_shape = [key for key in roots if old.shape(old.sinks[key]) == new.shape(new.sinks[key])]
    candidates = [key for key in roots if key not in set(same_shape)]
    print(f"eco_cones: {len(roots)} register, module and port inputs; {len(same_shape)} with the same cone, "
          f"{len(candidates)} compared by SAT")
    differ = prove(old, new, candidates, args.liberty, work) if candidates else []
    print(f"eco_cones: {len(differ)} inputs changed: {', '.join(key_text(key) for key in differ)}")

    # the new cones of the changed inputs
    cells = set()
    leaves = set()
    for key in differ:
        new.cone(new.sinks[key], cells, leaves)
    net_names = {}

    def net_of(bit):
        if isinstance(bit, str):
            fail("a constant in a new cone needs a tie cell, which this script does not make")
        driver = new.driver[bit]
        if driver[0] == "source":
            leaf = driver[1]
            if leaf[0] == "reg":
                return {"register": old.registers[leaf[1]], "pin": leaf[2]}
            if leaf[0] == "port":
                return {"port": leaf[1] if len(new.top["ports"][leaf[1]]["bits"]) == 1 else f"{leaf[1]}[{leaf[2]}]"}
            # a kept module's output: the released top net on that bit
            bit_old = old.cells[leaf[1]]["connections"][leaf[2]][leaf[3]]
            names = [name for name, net in old.top["netnames"].items()
                     if not net["hide_name"] and bit_old in net["bits"]]
            if not names:
                fail(f"no named net for {key_text(leaf)} in the released netlist")
            name = sorted(names, key=len)[0]
            bits = old.top["netnames"][name]["bits"]
            return {"net": name if len(bits) == 1 else f"{name}[{bits.index(bit_old)}]"}
        return {"new": net_names.setdefault(bit, f"eco_net_{len(net_names)}")}

    new_cells = []
    for index, name in enumerate(sorted(cells)):
        cell = new.cells[name]
        pins = {port: net_of(bits[0]) for port, bits in sorted(cell["connections"].items())}
        new_cells.append({"name": f"eco_{index}", "synthesized": name, "master": cell["type"], "pins": pins})
    changed_inputs = []
    for key in differ:
        if key[0] != "reg":
            fail(f"changed input {key_text(key)} is not a register pin; this edit handles register pins only")
        changed_inputs.append({"register": old.registers[key[1]], "pin": key[2], "net": net_of(new.sinks[key])})
    result = {"changed": changed_inputs, "cells": new_cells,
              "leaves": sorted({key_text(leaf) for leaf in leaves})}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"eco_cones: {len(new_cells)} cells in the new cones, {len(leaves)} leaves; change list {args.out}")


if __name__ == "__main__":
    main()
