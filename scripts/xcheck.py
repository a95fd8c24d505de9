#!/usr/bin/env python3
"""Four-state reset check: no X or Z on a control output in reset or after the release, and open regional clock gates in reset."""

import argparse
import re
import sys
from pathlib import Path

import gatesim

# output, clock it is sampled on, control or data
OUTPUTS = [
    ("hreadyout", "hclk", "control"),
    ("hresp", "hclk", "control"),
    ("irq", "hclk", "control"),
    ("pkt_valid", "clk_xport", "control"),
    ("pkt_sop", "clk_xport", "control"),
    ("pkt_eop", "clk_xport", "control"),
    ("hrdata", "hclk", "data"),
    ("pkt_data", "clk_xport", "data"),
    ("scan_out", "clk_dsp", "data"),
]
HALF_PERIOD = {"clk_dsp": 6.1035, "hclk": 10.0, "clk_xport": 8.0}
CLOCK_OFFSET = {"clk_dsp": 0.0, "hclk": 3.0, "clk_xport": 5.0}
RESET_OF = {"clk_dsp": "rst_dsp_n", "hclk": "hresetn", "clk_xport": "rst_xport_n"}
FIXED_INPUTS = {"hready": 1, "pkt_ready": 1}
PHASES = ("reset", "release")
REGIONS = ("filter", "fft", "detector", "packet")
GATE = re.compile(r"^\s*sky130_fd_sc_hd__s?dlclkp_\w+\s+\\(u_clock_regions\.u_gate_(\w+)\.cell)\s", re.M)
GATE_SAMPLE_NS = 3.0
UNKNOWN = re.compile(r"^X (\w+) (reset|release) ([\d.]+) (\S+)$")
TOTAL = re.compile(r"^N (\w+) (reset|release) (\d+) (\d+)$")
GATED = re.compile(r"^G (\w+) (\d+) (\d+)$")


def find_gates(text):
    gates = {}
    for match in GATE.finditer(text):
        if match.group(2) in gates:
            raise gatesim.NetlistError(f"two clock gates for region {match.group(2)}")
        gates[match.group(2)] = match.group(1)
    missing = [region for region in REGIONS if region not in gates]
    if missing:
        raise gatesim.NetlistError(f"no clock gate found for {' '.join(missing)}")
    return {region: gates[region] for region in REGIONS}


def write_testbench(path, netlist, cycles, gates):
    lines = ["`timescale 1ns/1ps", "", "module xcheck_tb;", ""]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in HALF_PERIOD:
            lines.append(f"  reg {name} = 1'b0;")
        elif name in RESET_OF.values():
            lines.append(f"  reg {name} = 1'b1;")
        else:
            lines.append(f"  reg {vector}{name} = {width}'d{FIXED_INPUTS.get(name, 0)};")
        connections.append(f".{name}({name})")
    lines += ["", "  integer released = 0;"]
    for clock in HALF_PERIOD:
        lines.append(f"  reg [1:0] phase_{clock} = 2'd0;")
    for name, _, _ in OUTPUTS:
        for phase in PHASES:
            lines.append(f"  integer samples_{phase}_{name} = 0, unknown_{phase}_{name} = 0;")
            lines.append(f"  real first_{phase}_{name} = -1.0;")
    for region in gates:
        lines.append(f"  integer gate_samples_{region} = 0, gate_open_{region} = 0;")
    lines += ["", "  honeyguide_rch dut (", "    " + ",\n    ".join(connections), "  );", ""]

    lines.append("  // clocks at their functional periods, unrelated phases")
    for clock, half in HALF_PERIOD.items():
        lines.append(f"  initial begin #{CLOCK_OFFSET[clock]}; forever #{half} {clock} = ~{clock}; end")
    lines.append("")

    # each reset changes at a falling edge of its own clock, away from the capturing edge, and the
    # phase moves by a nonblocking assignment, so sampling starts with the edge after the change
    lines.append("  // resets released, asserted with the clocks running, then released again")
    for clock, reset in RESET_OF.items():
        lines += [
            "  initial begin",
            "    #50;",
            f"    @(negedge {clock}) {reset} = 1'b0;",
            f"    phase_{clock} <= 2'd1;",
            "    #200;",
            f"    @(negedge {clock}) {reset} = 1'b1;",
            f"    phase_{clock} <= 2'd2;",
            "    released = released + 1;",
            "  end",
        ]
    lines.append("")

    for clock in HALF_PERIOD:
        members = [(name, kind) for name, domain, kind in OUTPUTS if domain == clock and name in netlist.ports]
        lines.append(f"  always @({clock}) begin")
        for number, phase in enumerate(PHASES, 1):
            lines.append(f"    if (phase_{clock} == 2'd{number}) begin")
            for name, kind in members:
                lines.append(f"      samples_{phase}_{name} = samples_{phase}_{name} + 1;")
                lines.append(f"      if (^{name} === 1'bx) begin")
                lines.append(f"        unknown_{phase}_{name} = unknown_{phase}_{name} + 1;")
                lines.append(f"        if (first_{phase}_{name} < 0) begin")
                lines.append(f"          first_{phase}_{name} = $realtime;")
                lines.append(f'          $display("X {name} {phase} %0.3f %b", $realtime, {name});')
                lines.append("        end")
                lines.append("      end")
            lines.append("    end")
        lines.append("  end")
        lines.append("")

    # the regions' clocks must run while rst_dsp_n is asserted, so that every gated flop also
    # takes its reset on a clock edge; each gate output is read a moment after the root edge
    lines.append("  // regional clocks in reset")
    lines.append("  always @(posedge clk_dsp) if (phase_clk_dsp == 2'd1) begin")
    lines.append(f"    #{GATE_SAMPLE_NS};")
    for region, instance in gates.items():
        lines.append(f"    gate_samples_{region} = gate_samples_{region} + 1;")
        lines.append(f"    if (dut.\\{instance} .GCLK === 1'b1) gate_open_{region} = gate_open_{region} + 1;")
    lines += ["  end", ""]

    lines += [
        "  initial begin",
        "    wait (released == 3);",
        f"    repeat ({cycles}) @(posedge clk_dsp);",
        "    #1;",
    ]
    for name, _, _ in OUTPUTS:
        for phase in PHASES:
            lines.append(f'    $display("N {name} {phase} %0d %0d", samples_{phase}_{name}, '
                         f"unknown_{phase}_{name});")
    for region in gates:
        lines.append(f'    $display("G {region} %0d %0d", gate_samples_{region}, gate_open_{region});')
    lines += ['    $display("END");', "    $finish(0);", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the testbench and logs")
    parser.add_argument("--cycles", type=int, default=2000, help="clk_dsp cycles checked after the release")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = gatesim.Netlist(args.netlist, instances=False)
        gates = find_gates(netlist.text)
        models = gatesim.kit_models()
    except gatesim.NetlistError as error:
        print(f"FAIL netlist: {error}")
        print("xcheck FAIL")
        return 1
    missing = [name for name, _, _ in OUTPUTS if name not in netlist.ports]
    missing += [name for name in list(HALF_PERIOD) + list(RESET_OF.values()) if name not in netlist.ports]
    if missing:
        print(f"FAIL netlist: ports {' '.join(missing)} not found")
        print("xcheck FAIL")
        return 1
    print(f"netlist {args.netlist}; models {' '.join(models)}")

    testbench = work / "xcheck_tb.v"
    write_testbench(testbench, netlist, args.cycles, gates)
    problems, output, seconds = gatesim.run_icarus(testbench, args.netlist, work, args.timeout, "xcheck_tb")

    first_unknown = {}
    totals = {}
    gated = {}
    ended = False
    for line in output:
        match = GATED.match(line)
        if match:
            gated[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = UNKNOWN.match(line)
        if match:
            first_unknown[match.group(1, 2)] = f"{float(match.group(3)):.3f} ns ({match.group(4)})"
            continue
        match = TOTAL.match(line)
        if match:
            totals[match.group(1, 2)] = (int(match.group(3)), int(match.group(4)))
        elif line == "END":
            ended = True
        elif line.strip():
            problems.append(f"unexpected simulator output: {line}")
    if not problems and not ended:
        problems.append("simulation did not reach its end")

    failed = 0
    for name, clock, kind in OUTPUTS:
        label = f"{name} ({clock}, {kind})"
        if any((name, phase) not in totals for phase in PHASES):
            if not problems:
                print(f"FAIL {label}: no sample count from the simulation")
                failed += 1
            continue
        parts = []
        bad = False
        for phase in PHASES:
            samples, count = totals[name, phase]
            where = "in reset" if phase == "reset" else "after release"
            if samples == 0:
                parts.append(f"never sampled {where}")
                bad = True
            elif count:
                first = first_unknown.get((name, phase), "time not printed")
                parts.append(f"X or Z in {count} of {samples} samples {where}, first at {first}")
                bad = True
            else:
                parts.append(f"known in all {samples} samples {where}")
        if kind == "data":
            print(f"INFO {label}: " + "; ".join(parts))
        elif bad:
            print(f"FAIL {label}: " + "; ".join(parts))
            failed += 1
        else:
            print(f"PASS {label}: " + "; ".join(parts))

    for region, instance in gates.items():
        label = f"clk_{region} ({instance} GCLK, in rst_dsp_n)"
        if region not in gated:
            if not problems:
                print(f"FAIL {label}: no sample count from the simulation")
                failed += 1
            continue
        samples, opened = gated[region]
        if samples == 0 or opened != samples:
            print(f"FAIL {label}: high {GATE_SAMPLE_NS} ns after {opened} of {samples} clk_dsp edges")
            failed += 1
        else:
            print(f"PASS {label}: high {GATE_SAMPLE_NS} ns after all {samples} clk_dsp edges")

    for problem in problems[:10]:
        print(f"FAIL {problem}")
    if len(problems) > 10:
        print(f"FAIL {len(problems) - 10} more simulator problems in {work / 'vvp.log'}")
    print(f"simulation: {args.cycles} clk_dsp cycles after the release, {seconds:.0f} s wall, work {work}")
    if failed or problems:
        print(f"xcheck FAIL: {failed} outputs or regional clocks failed, {len(problems)} other failures")
        return 1
    print("xcheck PASS: no X or Z on a control output in reset or after the release, every regional clock runs in reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
