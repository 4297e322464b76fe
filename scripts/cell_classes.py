#!/usr/bin/env python3
"""Count a level's cells from synthesis to the final netlist by the step that added them.

The flow's steps name the cells that they add, so each added instance is classed by its name.
Hold cells are also classed by the pins that their chains end on and by their cell. Given the
netlists of the stages that repair hold (--stage NAME=NETLIST, in flow order), each hold cell is
given to the earliest stage from which every later stage's netlist holds an instance of its name;
a cell whose name a stage removed and added again within one stage counts for the earlier one.
An instance that no class names, a hold cell that the last stage's netlist lacks, or a line of an
instance that cannot be read, fails the count.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

ADDED = [
    ("fill", r"FILLER_"),
    ("taps and row ends", r"TAP_|PHY_EDGE_"),
    ("scan output drivers", r"scan_out_driver_"),
    ("clock tree, partition clock delay", r"clkbuf_balance_"),
    ("clock tree, SRAM clock buffers", r"clkbuf_macro_"),
    ("clock tree", r"clkbuf_|clkload|cts_"),
    ("port buffers", r"input\d|output\d"),
    ("slew, load and wire repair", r"load_slew|max_cap|max_length|wire\d|fanout\d"),
    ("setup repair", r"rebuffer|split\d|remap|clone|gate_clone"),
    ("hold repair", r"hold\d"),
]
COPIES = "copies of synthesized cells"


def read_netlist(path):
    """instances of the last module: name -> (master, {pin: net})"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        first = statement.split(None, 1)[0] if statement else ""
        if first == "module":
            instances = {}
            statement = statement.split(")", 1)[1].strip() if ")" in statement else ""
            first = statement.split(None, 1)[0] if statement else ""
        if not statement or first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"MISS cell classes: unread statement in {path}: {statement[:120]}")
        master, name, rest = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(rest)}
        instances[plain(name.strip())] = (master, pins)
    if not instances:
        raise SystemExit(f"MISS cell classes: no instance in {path}")
    return instances


def plain(name):
    return name[1:] if name.startswith("\\") else name


def added_class(name):
    for label, pattern in ADDED:
        if re.match(pattern, plain(name)):
            return label
    return None


def endpoint_class(master, pin):
    if master.startswith("hbsr_port"):
        return "partition pins"
    if master.startswith("fakeregfile"):
        return "SRAM pins"
    if master.startswith("ICG"):
        return "clock gate enables"
    if pin == "SI":
        return "scan inputs (SI)"
    if pin == "SE":
        return "scan enables (SE)"
    if pin == "D" and master.startswith(("SDF", "DFF")):
        return "register data (D)"
    return "logic and ports"


def hold_endpoints(instances):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK"):
                loads[net].append((name, master, pin))
    counts = Counter()
    for name, (master, pins) in instances.items():
        if added_class(name) != "hold repair":
            continue
        seen = set()
        nets = [pins.get("Y")]
        ends = Counter()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, load_master, pin in loads.get(net, []):
                if added_class(load) == "hold repair":
                    nets.append(instances[load][1].get("Y"))
                else:
                    ends[endpoint_class(load_master, pin)] += 1
        label = ends.most_common(1)[0][0] if ends else "output ports"
        counts[label] += 1
    return counts


def cell_kind(master):
    if master.startswith("HB"):
        return "delay cells"
    if master.startswith("BUF"):
        return "buffers"
    return "other cells"


KINDS = ("delay cells", "buffers", "other cells")


def hold_by_stage(final, stages, level):
    """(stage, kind) -> count for the hold cells of the final netlist"""
    names = [(name, set(read_netlist(path))) for name, path in stages]
    counts = Counter()
    missing = []
    for name, (master, _) in final.items():
        if added_class(name) != "hold repair":
            continue
        stage = None
        for label, present in reversed(names):
            if name not in present:
                break
            stage = label
        if stage is None:
            missing.append(name)
        else:
            counts[(stage, cell_kind(master))] += 1
    if missing:
        raise SystemExit(f"MISS cell classes {level}: {len(missing)} hold cells that the last stage's netlist "
                         f"({names[-1][0]}) lacks, such as " + ", ".join(plain(name) for name in missing[:5]))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesis")
    parser.add_argument("final")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a stage that repairs hold, in flow order")
    parser.add_argument("--out")
    args = parser.parse_args()
    stages = []
    for item in args.stage:
        if "=" not in item:
            raise SystemExit(f"MISS cell classes: --stage {item} is not NAME=NETLIST")
        stages.append(tuple(item.split("=", 1)))

    synthesized = read_netlist(args.synthesis)
    final = read_netlist(args.final)

    added = Counter()
    unknown = []
    for name in final:
        if name in synthesized:
            continue
        label = added_class(name)
        copy = re.match(r"(.*)_\d+$", name)
        if label is None and copy and copy.group(1) in synthesized:
            label = COPIES
        if label is None:
            unknown.append(name)
        else:
            added[label] += 1
    if unknown:
        raise SystemExit(f"MISS cell classes {args.level}: {len(unknown)} added instances of no class, such as "
                         + ", ".join(plain(name) for name in unknown[:5]))
    removed = sum(1 for name in synthesized if name not in final)
    kept = len(synthesized) - removed
    physical = added["fill"] + added["taps and row ends"]
    placed = len(final) - added["fill"]

    lines = [f"cell classes {args.level}: {len(synthesized)} synthesized, {removed} removed by repair, "
             f"{placed} placed (fill left out), {len(final) - physical} logic and buffers"]
    lines.append(f"  {'synthesized and kept':36s} {kept:8d}")
    for label in [label for label, _ in ADDED if label != "fill"] + [COPIES]:
        lines.append(f"  {label:36s} {added[label]:8d}")
    lines.append(f"  {'fill (not placed logic)':36s} {added['fill']:8d}")
    hold = hold_endpoints(final)
    lines.append(f"hold cells {args.level} by the pins that their chains end on:")
    for label, count in hold.most_common():
        lines.append(f"  {label:36s} {count:8d}")
    kinds = Counter(cell_kind(master) for name, (master, _) in final.items() if added_class(name) == "hold repair")
    lines.append(f"hold cells {args.level} by cell:")
    for kind in KINDS:
        masters = Counter(master for name, (master, _) in final.items()
                          if added_class(name) == "hold repair" and cell_kind(master) == kind)
        detail = ", ".join(f"{master.split('_ASAP7')[0]} {count}" for master, count in sorted(masters.items()))
        lines.append(f"  {kind:36s} {kinds[kind]:8d}" + (f"   ({detail})" if detail else ""))
    if stages:
        by_stage = hold_by_stage(final, stages, args.level)
        lines.append(f"hold cells {args.level} by the stage that added them: "
                     + ", ".join(KINDS) + ", all")
        for stage, _ in stages:
            row = [by_stage[(stage, kind)] for kind in KINDS]
            lines.append(f"  {stage:36s} " + " ".join(f"{count:8d}" for count in row) + f" {sum(row):8d}")
    share = 100.0 * added["hold repair"] / placed
    lines.append(f"hold cells {args.level}: {added['hold repair']} of {placed} placed cells, {share:.1f}%")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    sys.exit(main())
