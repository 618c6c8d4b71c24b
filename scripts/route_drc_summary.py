#!/usr/bin/env python3
# ============================================================================
# route_drc_summary.py  Detailed router violations by kind and place
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the router's DRC report (5_route_drc.rpt or an iteration's copy)")
parser.add_argument("--bin", type=float, default=20.0, help="side of the place bins in um")
parser.add_argument("--top", type=int, default=15, help="bins and nets to list")
args = parser.parse_args()

kind_pattern = re.compile(r"^violation type: (.+)$")
srcs_pattern = re.compile(r"^\s+srcs:(.*)$")
bbox_pattern = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")

kinds = collections.Counter()
bins = collections.Counter()
nets = collections.Counter()
violations = 0
kind = None

with open(args.report) as stream:
    for number, line in enumerate(stream, 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = kind_pattern.match(line)
        if match:
            kind = match.group(1)
            continue
        match = srcs_pattern.match(line)
        if match:
            for source in match.group(1).split():
                nets[source] += 1
            continue
        match = bbox_pattern.match(line)
        if match and kind is not None:
            x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
            kinds[(kind, match.group(5))] += 1
            center = (int((x1 + x2) / 2 // args.bin), int((y1 + y2) / 2 // args.bin))
            bins[center] += 1
            violations += 1
            kind = None
            continue
        sys.exit(f"route_drc_summary: line {number} not understood: {line}")

if kind is not None:
    sys.exit("route_drc_summary: the report ends inside a violation")

print(f"violations {violations}")
print()
print("kind, layer")
for (name, layer), count in kinds.most_common():
    print(f"  {count:7d}  {name:28s} {layer}")
print()
print(f"bins of {args.bin:g} um (lower left corner)")
for (column, row), count in bins.most_common(args.top):
    print(f"  {count:7d}  ({column * args.bin:7.1f}, {row * args.bin:7.1f})")
print()
print("sources")
for name, count in nets.most_common(args.top):
    print(f"  {count:7d}  {name}")
