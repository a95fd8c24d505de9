#!/usr/bin/env python3
"""Proves a module equal to its mutant at every output in every cycle from a start of zeros (Yosys miter, ABC pdr),
or a mutant's changed term unreachable in a harness of its region (ABC's BDD reachability)."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# a stuck register is replaced where it is read; the bad change must give a counterexample
CHANGES = {
    "f0_read": {
        "what": "u_fft.F0.port1_read_q stuck at 1",
        "file": "rtl/sram_256x32.sv",
        "module": "sram_256x32",
        "text": "if (port1_read_q) begin",
        "mutant": "if (1'b1) begin",
        "ties": {"port0_enable": "1'b1", "port0_write": "1'b1", "port1_enable": "1'b1"},
        "expect": "equal",
    },
    "f0_read_free": {
        "what": "port1_read_q stuck at 1 with port1_enable free",
        "file": "rtl/sram_256x32.sv",
        "module": "sram_256x32",
        "text": "if (port1_read_q) begin",
        "mutant": "if (1'b1) begin",
        "ties": {"port0_enable": "1'b1", "port0_write": "1'b1"},
        "expect": "different",
    },
    "f0_read_bad": {
        "what": "u_fft.F0.port1_read_q stuck at 0",
        "file": "rtl/sram_256x32.sv",
        "module": "sram_256x32",
        "text": "if (port1_read_q) begin",
        "mutant": "if (1'b0) begin",
        "ties": {"port0_enable": "1'b1", "port0_write": "1'b1", "port1_enable": "1'b1"},
        "expect": "different",
    },
}

# a mutant that changes a term only in a state that the harness shows unreachable; the cuts
# make the group masks, the map and the FIFO room free in every cycle, which only adds behaviour
REACH = {
    "framer_busy": {
        "what": "framer_busy stuck at 0 in the packet busy term of u_sequencer",
        "harness": "scripts/packet_busy_proof.sv",
        "files": ["rtl/honeyguide_rch_pkg.sv", "rtl/clock_gate.sv", "rtl/compressor.sv", "rtl/sync_bits.sv", "rtl/framer.sv",
                  "scripts/clock_gate_proof_model.v"],
        "defines": [],
        "cuts": ["u_compressor.c_mask", "u_compressor.live_nonempty", "u_framer.record_room", "u_framer.header_room"],
        "expect": "equal",
    },
    "framer_busy_gaps": {
        "what": "the same with bins that may stop before bin 64",
        "harness": "scripts/packet_busy_proof.sv",
        "files": ["rtl/honeyguide_rch_pkg.sv", "rtl/clock_gate.sv", "rtl/compressor.sv", "rtl/sync_bits.sv", "rtl/framer.sv",
                  "scripts/clock_gate_proof_model.v"],
        "defines": ["STREAM_GAPS"],
        "cuts": ["u_compressor.c_mask", "u_compressor.live_nonempty", "u_framer.record_room", "u_framer.header_room"],
        "expect": "different",
    },
    "framer_busy_cover": {
        "what": "an open packet with four entries queued, under the stream of framer_busy",
        "harness": "scripts/packet_busy_proof.sv",
        "files": ["rtl/honeyguide_rch_pkg.sv", "rtl/clock_gate.sv", "rtl/compressor.sv", "rtl/sync_bits.sv", "rtl/framer.sv",
                  "scripts/clock_gate_proof_model.v"],
        "defines": ["QUEUE_FULL_COVER"],
        "cuts": ["u_compressor.c_mask", "u_compressor.live_nonempty", "u_framer.record_room", "u_framer.header_room"],
        "expect": "different",
    },
}
MODELS = ["scripts/sram_proof_model.v"]
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")


def ports_of(text, module):
    header = re.search(r"module\s+" + module + r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"module {module} not found")
    ports = []
    for line in header.group(1).splitlines():
        if not line.strip():
            continue
        match = PORT.match(line)
        if not match:
            raise ValueError(f"port line not understood: {line.strip()}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return ports


def write_miter(path, module, ports, ties):
    inputs = [(width, name) for direction, width, name in ports if direction == "input" and name not in ties]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["module miter ("]
    lines += [f"  input {width} {name}," for width, name in inputs]
    lines += ["  output bad", ");", ""]
    for width, name in outputs:
        lines.append(f"  wire {width} gold_{name}, gate_{name};")
    for copy in ("gold", "gate"):
        pins = [f".{name}({ties[name]})" for _, _, name in ports if name in ties]
        pins += [f".{name}({name})" for _, name in inputs]
        pins += [f".{name}({copy}_{name})" for _, name in outputs]
        lines += ["", f"  {module}_{copy} {copy} (", "    " + ",\n    ".join(pins), "  );"]
    lines += ["", "  assign bad = " + " | ".join(f"(gold_{name} != gate_{name})" for _, name in outputs) + ";",
              "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, check=False)
    return result.returncode, Path(log).read_text()


def pdr(aiger, work, timeout):
    try:
        code, text = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; pdr -T {timeout}"], work / "abc.log", timeout + 60)
    except subprocess.TimeoutExpired:
        return None, None
    proved = re.search(r"^Property proved", text, re.M)
    asserted = re.search(r"^Output 0 of miter \S+ was asserted in frame (\d+)", text, re.M)
    if code != 0 or bool(proved) == bool(asserted):
        return None, None
    return ("equal", None) if proved else ("different", asserted.group(1))


# The harness's state is small but its diameter is several frames long (over 500 image steps for
# framer_busy), beyond what pdr and bmc3 reached in 600 s, so the exact reachable set is built instead.
def reach(aiger, work, timeout):
    try:
        code, text = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; reach -F 4000 -B 1000000 -T {timeout}"],
                         work / "abc.log", timeout + 60)
    except subprocess.TimeoutExpired:
        return None, None
    proved = re.search(r"^The miter is proved unreachable after (\d+) iterations", text, re.M)
    asserted = re.search(r"^Output 0 of miter \S+ was asserted in frame (\d+)", text, re.M)
    if code != 0 or bool(proved) == bool(asserted):
        return None, None
    return ("equal", proved.group(1)) if proved else ("different", asserted.group(1))


# the harness drives the region's inputs and raises bad where the mutant would differ
def prove_reach(name, work, timeout):
    change = REACH[name]
    aiger = work / "harness.aig"
    script = work / "harness.ys"
    defines = " ".join(f"-D {define}" for define in change["defines"])
    script.write_text("\n".join([
        f"read_slang --top {Path(change['harness']).stem} -j 1 --single-unit --ignore-timing --ignore-assertions "
        f"{defines} {' '.join(change['files'])} {change['harness']}",
        f"hierarchy -check -top {Path(change['harness']).stem}",
        "proc",
        "flatten",
        # the gate model's latch takes x while the clock is high, which would reach the enable
        "opt_clean",
        "opt_expr -mux_undef t:$dlatch %ci2:+$dlatch[D]:+$mux[Y] t:$mux %i",
        " ".join(["cutpoint"] + [f"w:{wire}" for wire in change["cuts"]]),
        "opt",
        "setundef -zero -init",
        "opt_clean",
        # flops behind the compressor's local clock gates take clk with the gate's enable, and the
        # gate latches go; clk must then reach clock pins alone
        "formalff -declockgate",
        "opt_clean",
        "select -assert-none w:clk %co1:-[CLK] t:* %i",
        "select -assert-none t:$dlatch* t:$aldff* t:$adff*",
        "memory_map",
        "opt",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "stat",
        f"write_aiger -zinit {aiger}",
        "",
    ]))
    code, _ = run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)], work / "yosys.out", timeout)
    if code != 0 or not aiger.exists():
        print(f"FAIL {name}: yosys ended with {code}, see {work / 'yosys.log'}")
        return 1
    result, frame = reach(aiger, work, timeout)
    if result is None:
        print(f"FAIL {name}: reachability undecided or timed out, see {work / 'abc.log'}")
        return 1
    if result == "equal":
        detail = f"the mutant's term never differs (every reachable state, {frame} image steps)"
    else:
        detail = f"the harness raises bad in frame {frame}"
    print(f"{change['what']} ({change['harness']}{', ' if change['defines'] else ''}{' '.join(change['defines'])}): {detail}")
    if result != change["expect"]:
        print(f"FAIL {name}: {result}, {change['expect']} expected")
        return 1
    print(f"PASS {name}: {result}, as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=sorted(CHANGES) + sorted(REACH))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.change in REACH:
        return prove_reach(args.change, work, args.timeout)
    change = CHANGES[args.change]

    source = Path(change["file"]).read_text()
    if source.count(change["text"]) != 1:
        print(f"FAIL {args.change}: '{change['text']}' found {source.count(change['text'])} times in {change['file']}")
        return 1
    try:
        ports = ports_of(source, change["module"])
    except ValueError as error:
        print(f"FAIL {args.change}: {error}")
        return 1
    unknown = [name for name in change["ties"] if name not in [port[2] for port in ports]]
    if unknown:
        print(f"FAIL {args.change}: tied ports {' '.join(unknown)} not in {change['module']}")
        return 1

    # two renamed copies, one with the mutant
    module = change["module"]
    gold = work / "gold.sv"
    gate = work / "gate.sv"
    gold.write_text(re.sub(r"\bmodule\s+" + module + r"\b", f"module {module}_gold", source, count=1))
    gate.write_text(re.sub(r"\bmodule\s+" + module + r"\b", f"module {module}_gate", source, count=1)
                    .replace(change["text"], change["mutant"]))
    miter = work / "miter.v"
    write_miter(miter, module, ports, change["ties"])

    aiger = work / "miter.aig"
    script = work / "miter.ys"
    script.write_text("\n".join([
        f"read_verilog -sv {' '.join(MODELS)} {gold} {gate} {miter}",
        "hierarchy -check -top miter",
        "proc",
        "flatten",
        "setundef -zero -init",
        "opt_clean",
        "select -assert-none t:$mem* t:$memrd* t:$memwr* t:$dlatch* t:$adff* t:$aldff*",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "stat",
        f"write_aiger -zinit {aiger}",
        "",
    ]))
    code, text = run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)], work / "yosys.out", args.timeout)
    if code != 0 or not aiger.exists():
        print(f"FAIL {args.change}: yosys ended with {code}, see {work / 'yosys.log'}")
        return 1

    result, frame = pdr(aiger, work, args.timeout)
    if result is None:
        print(f"FAIL {args.change}: pdr undecided or timed out, see {work / 'abc.log'}")
        return 1
    detail = "no output differs in any cycle" if result == "equal" else f"an output differs in frame {frame}"
    print(f"{change['what']} ({change['file']}, ties {', '.join(f'{k}={v}' for k, v in change['ties'].items())}): "
          f"{detail}")
    if result != change["expect"]:
        print(f"FAIL {args.change}: {result}, {change['expect']} expected")
        return 1
    print(f"PASS {args.change}: {result}, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
