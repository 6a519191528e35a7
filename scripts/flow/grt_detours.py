#!/usr/bin/env python3
"""grt_detours.py  Count the global route's detours of a diagnostic run.

Reads the two files that grt_diag.tcl writes into its folder: wire_length.csv
(report_wire_length -global_route) and hpwl.csv (each signal net's pin half
perimeter and fanout). A net is detoured when its routed length exceeds
RATIO times its half perimeter plus SLACK um (a Steiner tree of many pins
may exceed the half perimeter without a detour, so the slack and the fanout
bins are printed apart). Exits 1 if a file is missing, empty or unparsed.
"""
import argparse
import csv
import sys
from pathlib import Path


def read_lengths(path):
    """report_wire_length -file writes the header 'tool net total_wl #pins'
    and one row 'grt: NET LENGTH PINS' a net."""
    lengths = {}
    with open(path) as handle:
        rows = [row.split() for row in handle if row.strip()]
    if not rows or rows[0][:3] != ["tool", "net", "total_wl"]:
        raise ValueError(f"{path}: unknown header {rows[0] if rows else 'none'}")
    for row in rows[1:]:
        if len(row) < 3 or row[0] != "grt:":
            raise ValueError(f"{path}: unparsed row {' '.join(row)}")
        lengths[row[1]] = float(row[2])
    if not lengths:
        raise ValueError(f"{path}: no rows")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--ratio", type=float, default=1.5)
    parser.add_argument("--slack", type=float, default=10.0)
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()
    try:
        lengths = read_lengths(args.folder / "wire_length.csv")
        hpwl = {}
        with open(args.folder / "hpwl.csv") as handle:
            for row in csv.DictReader(handle):
                hpwl[row["net"]] = (int(row["fanout"]), float(row["hpwl_um"]))
        if not hpwl:
            raise ValueError("hpwl.csv: no rows")
    except (OSError, ValueError, KeyError) as error:
        print(f"grt_detours: FAIL: {error}", file=sys.stderr)
        return 1
    bins = [(1, 1), (2, 3), (4, 10), (11, 10**9)]
    stats = {b: [0, 0, 0.0, 0.0] for b in bins}
    detoured = []
    missing = 0
    for net, (fanout, half) in hpwl.items():
        if net not in lengths:
            missing += 1
            continue
        routed = lengths[net]
        for b in bins:
            if b[0] <= fanout <= b[1]:
                s = stats[b]
                s[0] += 1
                s[2] += routed
                s[3] += half
                if routed > args.ratio * half + args.slack:
                    s[1] += 1
                    detoured.append((routed - half, net, fanout, half, routed))
    print(f"{'fanout':>10} {'nets':>8} {'detoured':>9} {'routed um':>12} {'hpwl um':>12} {'ratio':>6}")
    for b, (count, det, routed, half) in stats.items():
        label = f"{b[0]}-{b[1]}" if b[1] < 10**9 else f"{b[0]}+"
        ratio = routed / half if half else 0.0
        print(f"{label:>10} {count:>8} {det:>9} {routed:>12.0f} {half:>12.0f} {ratio:>6.2f}")
    print(f"nets without a routed length: {missing}")
    print(f"worst {args.worst} detours (routed minus half perimeter, um):")
    for extra, net, fanout, half, routed in sorted(detoured, reverse=True)[: args.worst]:
        print(f"  {extra:8.1f}  fanout {fanout:3d}  hpwl {half:7.1f}  routed {routed:7.1f}  {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
