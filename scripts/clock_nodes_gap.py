#!/usr/bin/env python3
"""Join two outputs of scripts/clock_nodes.tcl, one on the tree's placement estimates and one on an
extraction, into the gap of each node's latest sink (extracted less estimated), with the mean and
the extremes by region. A line that is not understood, or a node that one side lacks, stops it."""
import argparse
import re
import statistics
import sys

LINE = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+)$")
REGION = re.compile(r"^clk_(dsp_root|filter|fft|detector|packet)_")


def read(path):
    nodes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"clock_nodes_gap: {path}:{number}: line not understood: {line.rstrip()}")
            nodes[match.group(1)] = (int(match.group(2)), float(match.group(5)))
    if not nodes:
        sys.exit(f"clock_nodes_gap: {path} holds no node")
    return nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="clock_nodes output on placement estimates")
    parser.add_argument("--extracted", required=True, help="clock_nodes output on the extraction")
    parser.add_argument("--label", default="max RC", help="name of the extraction in the header")
    args = parser.parse_args()
    estimate = read(args.estimate)
    extracted = read(args.extracted)
    if set(estimate) != set(extracted):
        only = sorted(set(estimate) ^ set(extracted))
        sys.exit(f"clock_nodes_gap: {len(only)} nodes on one side only: {', '.join(only[:10])}")
    print(f"latest sink under each node, slow corner (ns): estimate, {args.label}, gap")
    regions = {}
    for name in sorted(estimate):
        gap = extracted[name][1] - estimate[name][1]
        match = REGION.match(name)
        if not match:
            sys.exit(f"clock_nodes_gap: node {name} belongs to no region")
        regions.setdefault(match.group(1), []).append(gap)
        print(f"{name:30s} {estimate[name][0]:3d} {estimate[name][1]:.3f} {extracted[name][1]:.3f} {gap:+.3f}")
    print()
    print(f"{'region':10s} {'nodes':>5s} {'mean gap':>9s} {'min':>7s} {'max':>7s}")
    gaps = []
    for region in sorted(regions):
        values = regions[region]
        gaps += values
        print(f"{region:10s} {len(values):5d} {statistics.mean(values):+9.3f} {min(values):+7.3f} {max(values):+7.3f}")
    print(f"{'all':10s} {len(gaps):5d} {statistics.mean(gaps):+9.3f} {min(gaps):+7.3f} {max(gaps):+7.3f}")
    latest_estimate = max(value[1] for value in estimate.values())
    latest_extracted = max(value[1] for value in extracted.values())
    print(f"latest node sink: estimate {latest_estimate:.3f} ns, {args.label} {latest_extracted:.3f} ns")


if __name__ == "__main__":
    main()
