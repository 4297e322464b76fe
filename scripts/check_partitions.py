#!/usr/bin/env python3
"""Hold the partition's utilization and the plain channels between placed partitions to the specification."""

import argparse
import re
import sys

from check_floorplan import read_lef_macros

PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    """Units, die, rows and components of a DEF."""
    design = {"rows": [], "components": []}
    section = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "END"):
                section = words[0]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(v) for v in re.findall(r"-?\d+", line)[:4]]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif section == "COMPONENTS" and (match := component.match(line)):
                name, master, x, y, orient = match.groups()
                design["components"].append((name, master, int(x), int(y), orient))
            elif words[0] == "NETS":
                break
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="placed DEF of the top")
    parser.add_argument("--partition", required=True, help="placed DEF of the partition")
    parser.add_argument("--master", default="hbsr_port")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs of the partition")
    parser.add_argument("--utilization", type=float, default=56.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points below the utilization")
    parser.add_argument("--channel", type=float, default=10.0, help="widest plain channel, um")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    partition = read_def(args.partition)
    top = read_def(args.top)
    misses = 0

    # utilization: the floor only, because the clock tree and repair add cells after placement
    dbu = partition["dbu"]
    rows = partition["rows"]
    row_height = 0.27
    core_area = (max(r[2] for r in rows) - min(r[0] for r in rows)) / dbu * \
        ((max(r[1] for r in rows) - min(r[1] for r in rows)) / dbu + row_height)
    unknown = sorted({m for _, m, *_ in partition["components"] if m not in macros})
    cells = [m for _, m, *_ in partition["components"] if not PHYSICAL.match(m) and m in macros]
    cell_area = sum(macros[m]["size"][0] * macros[m]["size"][1] for m in cells)
    utilization = 100.0 * cell_area / core_area
    passed = not unknown and utilization >= args.utilization - args.tolerance
    misses += not passed
    print(f"{'PASS' if passed else 'MISS'} partition utilization: {utilization:.1f}% "
          f"({cell_area:.0f} of {core_area:.0f} um2, {len(cells)} cells and macros), "
          f"target {args.utilization:.0f}%, at least {args.utilization - args.tolerance:.0f}%"
          + (f"; no LEF for {unknown[:5]}" if unknown else ""))

    # channels between neighbours in each row of partitions
    width = (partition["die"][2] - partition["die"][0]) / dbu
    placed = [c for c in top["components"] if c[1] == args.master]
    by_row = {}
    for name, _, x, y, _ in placed:
        by_row.setdefault(y, []).append((x / top["dbu"], name))
    channels = []
    for y, row in sorted(by_row.items()):
        row.sort()
        channels += [(b[0] - a[0] - width, a[1], b[1]) for a, b in zip(row, row[1:])]
    for gap, left, right in channels:
        passed = 0 < round(gap, 3) <= args.channel
        misses += not passed
        print(f"{'PASS' if passed else 'MISS'} channel {left} to {right}: {gap:.3f} um, at most {args.channel:.0f} um")
    if not channels:
        misses += 1
        print(f"MISS channels: {len(placed)} {args.master} instances in {args.top}, no two side by side")
    print(f"{len(placed)} partitions in {len(by_row)} rows, {len(channels)} channels, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
