#!/usr/bin/env python3
"""Write a four-state testbench that holds a level idle through reset and flags unknown control outputs."""

import argparse
import json
import os
import re
import sys
from fnmatch import fnmatchcase

PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


def read_ports(path, top):
    with open(path) as source:
        text = source.read()
    header = re.search(rf"module\s+{top}\b(.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in {path}")
    return [m.groups()[:3] for m in map(PORT.match, header.group(1).splitlines()) if m]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=CLOCK:CYCLES")
    parser.add_argument("--watch", action="append", required=True, help="output name patterns")
    parser.add_argument("--cycles", type=int, default=1000, help="cycles of the first clock checked")
    parser.add_argument("--model", action="append", default=[], help="simulation models, ahead of the sources")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    top = design["top"]
    files = dict(item.split("=") for item in args.replace)
    sources = [files.pop(f, f) for f in design["files"]]
    if files:
        sys.exit(f"not among the sources: {sorted(files)}")
    ports = read_ports(next(f for f in sources if os.path.basename(f) == f"{top}.sv"), top)
    periods = {c["port"]: c["period_ns"] for c in design["clocks"]}
    resets = {name: (clock, int(cycles)) for name, clock, cycles in
              (re.split("[=:]", item) for item in args.reset)}
    watched = [n for d, _, n in ports if d == "output" and any(fnmatchcase(n, p) for p in args.watch)]
    if not watched or set(resets) - {n for _, _, n in ports} or set(c for c, _ in resets.values()) - set(periods):
        sys.exit("no output to watch, or a reset or its clock is not a port of the top")

    lines = ["// written by scripts/xcheck_bench.py", "`timescale 1ns/1ps", "module xcheck_tb;",
             "  import hbsr_pkg::*;", ""]
    lines += [f"  logic {width + ' ' if width else ''}{name};" for _, width, name in ports]
    lines += ["", f"  {top} dut (.*);", "", "  int unknown = 0;", "  bit checking = 1'b0;", ""]
    for _, _, name in ports:
        if name in periods:
            lines.append(f"  initial begin {name} = 1'b0; forever #({periods[name] / 2}) {name} = ~{name}; end")
        elif name in resets:
            clock, cycles = resets[name]
            lines.append(f"  initial begin {name} = 1'b0; repeat ({cycles}) @(posedge {clock}); "
                         f"@(negedge {clock}); {name} = 1'b1; end")
    idle = [n for d, _, n in ports if d == "input" and n not in periods and n not in resets]
    lines += [f"  assign {name} = '0;" for name in idle]

    first = design["clocks"][0]["port"]
    lines += ["", "  // every cycle once all resets have ended", f"  always @(negedge {first}) begin",
              f"    if (checking) begin"]
    for name in watched:
        lines += [f"      if ($isunknown({name})) begin",
                  f"        if (unknown < 20) $display(\"%0.3f ns: {name} is %b\", $realtime, {name});",
                  "        unknown++;", "      end"]
    lines += ["    end", "  end", "", "  initial begin"]
    lines += [f"    wait ({name} === 1'b1);" for name in resets]
    lines += [f"    @(negedge {first});", "    checking = 1'b1;",
              f"    repeat ({args.cycles}) @(negedge {first});",
              f"    $display(\"{len(watched)} control outputs, {args.cycles} cycles after reset, %0d unknown\", unknown);",
              "    if (unknown != 0) begin", "      $error(\"XCHECK FAIL\");", "    end else begin",
              "      $display(\"XCHECK PASS\");", "    end", "    $finish;", "  end", "endmodule", ""]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "xcheck_tb.sv"), "w") as bench:
        bench.write("\n".join(lines))
    with open(os.path.join(args.out, "files.f"), "w") as filelist:
        filelist.write("\n".join(args.model + sources + [os.path.join(args.out, "xcheck_tb.sv")]) + "\n")
    print(f"{top}: {len(ports)} ports, {len(watched)} control outputs watched, resets "
          + ", ".join(f"{n} {c} x {k}" for n, (c, k) in resets.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
