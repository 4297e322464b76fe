#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of a netlist or DEF, hardened blocks included."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def masters(path):
    """Instance count of each master in one netlist or DEF."""
    counts = Counter()
    in_components = not path.endswith(".def")
    with open(path) as source:
        for line in source:
            if path.endswith(".def"):
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components and (match := DEF_COMPONENT.match(line)):
                    counts[match.group(1)] += 1
            elif (match := VERILOG_INSTANCE.match(line)) and match.group(1) != "module":
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE", help="hardened block")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    blocks = {name: masters(path) for name, path in (item.split("=") for item in args.block)}
    flavors = Counter()
    for master, count in masters(args.layout).items():
        for cell, inner in (blocks[master].items() if master in blocks else [(master, 1)]):
            flavor = CELL.search(cell)
            if flavor and not PHYSICAL.match(cell):
                flavors[flavor.group(1)] += count * inner
    total = sum(flavors.values())
    if total == 0:
        print(f"MISS vt mix: no standard cells in {args.layout}")
        return 1
    share = 100.0 * flavors["SL"] / total
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'MISS'} vt mix: SLVT {flavors['SL']} of {total} instances ({share:.1f}%, "
          f"limit {args.limit:.0f}%), " + ", ".join(f"{k} {v}" for k, v in sorted(flavors.items())) +
          f"; taps, fillers and decaps left out" + (f"; blocks {sorted(blocks)}" if blocks else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
