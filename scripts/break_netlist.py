#!/usr/bin/env python3
"""Bad copies of a netlist for the gate-level checks: a broken scan chain or a flop without reset."""

import argparse
import re
import sys
from pathlib import Path

import gatesim


def rewrite_pin(netlist, inst, pin, net):
    pins = netlist.text[inst.start:inst.end]
    changed, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^)]*)\)", f".{pin}({net})", pins)
    if count != 1:
        raise gatesim.NetlistError(f"pin {pin} of {inst.name} found {count} times")
    return netlist.text[:inst.start] + changed + netlist.text[inst.end:]


def break_chain(netlist, chain, source):
    flops = netlist.trace_chain(f"scan_in[{chain}]")
    if len(flops) < 3:
        raise gatesim.NetlistError(f"chain {chain} traces to {len(flops)} flops only")
    position = len(flops) // 2
    victim = flops[position]
    print(f"chain {chain}: {len(flops)} scan flops traced from scan_in[{chain}]")
    print(f"SCD of flop {position + 1} ({victim.name}) moved from {victim.pins['SCD']} to {source}")
    return rewrite_pin(netlist, victim, "SCD", source)


def remove_reset(netlist, output):
    flop, passed = netlist.driving_flop(output)
    pin = next((name for name in ("RESET_B", "SET_B") if name in flop.pins), None)
    if pin is None:
        raise gatesim.NetlistError(f"{flop.master} {flop.name} drives {output} and has no reset pin")
    print(f"{output} is driven by {flop.master} {flop.name} through {len(passed)} buffers")
    print(f"{pin} of {flop.name} moved from {flop.pins[pin]} to 1'b1")
    return rewrite_pin(netlist, flop, pin, "1'b1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("scan", "reset"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--source", default="scan_in[5]", help="net that the broken SCD is moved to")
    parser.add_argument("--output", default="pkt_valid", help="port or escaped net whose flop loses its reset")
    args = parser.parse_args()

    try:
        netlist = gatesim.Netlist(args.netlist)
        if args.mode == "scan":
            text = break_chain(netlist, args.chain, args.source)
        else:
            text = remove_reset(netlist, args.output)
    except gatesim.NetlistError as error:
        print(f"break_netlist: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
