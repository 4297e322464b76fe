#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write a testbench that shifts a pattern through each."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\](){},;:.=]")
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")
PATTERN_BITS = 256


def read_netlist(path):
    """Modules of a structural netlist: ports, bus widths and cell instances."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    modules = {}
    for body in text.split("endmodule")[:-1]:
        tokens = TOKEN.findall(body)
        statements, start = [], 0
        for index, token in enumerate(tokens):
            if token == ";":
                statements.append(tokens[start:index])
                start = index + 1
        module = {"inputs": [], "outputs": [], "ranges": {}, "cells": []}
        modules[statements[0][1].lstrip("\\")] = module
        for words in statements[1:]:
            if words[0] in ("input", "output", "wire"):
                width = (int(words[2]), int(words[4])) if words[1] == "[" else None
                for name in [w for w in words[6 if width else 1:] if w != ","]:
                    module["ranges"][name] = width
                    if words[0] != "wire":
                        module[words[0] + "s"].append(name)
            elif words[0] != "assign":
                module["cells"].append((words[0], words[1], words[2:]))
    return modules


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def connections(module, words):
    """Nets of each pin of one instance, most significant first."""
    pins, index = {}, 0
    while index < len(words):
        if words[index] != ".":
            index += 1
            continue
        pin, depth, expression = words[index + 1], 0, []
        index += 2
        while True:
            word = words[index]
            depth += word == "("
            depth -= word == ")"
            index += 1
            if depth == 0:
                break
            expression.append(word)
        expression = [w for w in expression[1:] if w not in ("{", "}", ",")]
        nets, cursor = [], 0
        while cursor < len(expression):
            name = expression[cursor]
            if cursor + 1 < len(expression) and expression[cursor + 1] == "[":
                nets.append(f"{name}[{expression[cursor + 2]}]")
                cursor += 4
            else:
                nets.extend(bits(name, module["ranges"].get(name)))
                cursor += 1
        pins[pin] = nets
    return pins


class Level:
    def __init__(self, modules, name):
        self.module = modules[name]
        self.pins, self.loads, self.masters = {}, {}, {}
        for master, inst, words in self.module["cells"]:
            self.masters[inst] = master
            for pin, nets in connections(self.module, words).items():
                names = bits(pin, modules[master]["ranges"].get(pin)) if master in modules else [pin]
                for bit, net in zip(names, nets):
                    self.pins[(inst, bit)] = net
                    self.loads.setdefault(net, []).append((inst, bit))
        self.outputs = {b for port in self.module["outputs"] for b in bits(port, self.module["ranges"][port])}
        self.flops = sum(bool(SCAN_FLOP.match(m)) for m in self.masters.values())

    def stops(self, net):
        """Chain elements that a net reaches through buffers and inverters, each with its inversion."""
        found, queue, seen = [], [(net, False)], set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out"):
                found.append(("PORT", current, inverted))
            for inst, pin in self.loads.get(current, []):
                master = self.masters[inst]
                if THROUGH.match(master) and pin == "A":
                    queue.append((self.pins.get((inst, "Y")), inverted ^ bool(INVERTING.match(master))))
                elif (SCAN_FLOP.match(master) and pin == "SI") or pin.startswith("scan_in["):
                    found.append((inst, pin, inverted))
        return found

    def trace(self, scan_in, blocks):
        """Length, inversion and end of the chain from one scan input, or the fault that stops it."""
        net, length, inverted, visited = scan_in, 0, False, set()
        while True:
            stops = self.stops(net)
            if len(stops) != 1:
                return None, f"{scan_in} reaches {len(stops)} chain elements after {length} flops: {stops[:3]}"
            inst, pin, through = stops[0]
            inverted ^= through
            if inst == "PORT":
                return (length, inverted, pin), None
            if inst in visited:
                return None, f"{scan_in} meets {inst} twice"
            visited.add(inst)
            if pin == "SI":
                length, inverted, net = length + 1, not inverted, self.pins.get((inst, "QN"))
                continue
            chain = blocks[self.masters[inst]][int(pin[8:-1])]
            if chain is None:
                return None, f"{scan_in} enters {inst} at {pin}, whose chain is broken"
            length, inverted = length + chain[0], inverted ^ chain[1]
            net = self.pins.get((inst, chain[2]))


def write_bench(path, top, module, chains, clocks):
    count = len(chains)
    lengths = ", ".join(str(c[0]) for c in chains)
    inversions = ", ".join(str(int(c[1])) for c in chains)
    outputs = ", ".join(str(int(c[2][9:-1])) for c in chains)
    fixed = {"scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in"}
    fixed.update({clock: "clk" for clock in clocks})
    ports = []
    for name in sorted(module["inputs"] + module["outputs"]):
        if name == "scan_out":
            ports.append(".scan_out(scan_out)")
        elif name in fixed:
            ports.append(f".{name}({fixed[name]})")
        elif name in module["inputs"]:
            ports.append(f".{name}({'1' if name.endswith('rst_n') or name == 'presetn' else 0})")
        else:
            ports.append(f".{name}()")
    connections_text = ",\n    ".join(ports)
    with open(path, "w") as bench:
        bench.write(f"""// written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inversions}}};
  localparam int OUTPUT [CHAINS] = '{{{outputs}}};
  localparam int SHIFTS = {max(c[0] for c in chains) + PATTERN_BITS};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][SHIFTS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int failed = 0;

  {top} dut (
    {connections_text}
  );

  always #5 clk = ~clk;

  // a shift clock high and low: sample the far end, then drive the next bit
  initial begin
    logic [15:0] lfsr [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hace1 ^ 16'(c * 16'h1f35);
    end
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (shift >= LENGTH[c] && shift - LENGTH[c] < {PATTERN_BITS}) begin
          logic expected;
          expected = sent[c][shift - LENGTH[c]] ^ INVERT[c];
          checked[c]++;
          if (scan_out[OUTPUT[c]] !== expected) begin
            wrong[c]++;
          end
        end
        lfsr[c] = {{lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]}};
        sent[c][shift] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d to scan_out[%0d]: %0d flops, %s, %0d bits checked, %0d wrong", c, OUTPUT[c], LENGTH[c],
               INVERT[c] ? "inverting" : "not inverting", checked[c], wrong[c]);
      if (wrong[c] != 0 || checked[c] != {PATTERN_BITS}) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST", help="hardened block")
    parser.add_argument("--clock", action="append", required=True, help="clock ports driven by the shift clock")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--balance", type=float, default=None,
                        help="longest chain at most this fraction above the mean of all chains")
    args = parser.parse_args()

    modules, blocks, faults = {}, {}, []
    for item in args.block:
        name, path = item.split("=")
        modules.update(read_netlist(path))
        block = Level(modules, name)
        blocks[name] = []
        for index in range(len([b for b in block.outputs if b.startswith("scan_out[")])):
            chain, fault = block.trace(f"scan_in[{index}]", {})
            blocks[name].append(chain)
            print(f"{name} chain {index}: " + (f"{chain[0]} flops to {chain[2]}" if chain else fault))
            faults += [f"{name}: {fault}"] if fault else []

    modules.update(read_netlist(args.netlist))
    level = Level(modules, args.top)
    chains = []
    for index in range(args.chains):
        chain, fault = level.trace(f"scan_in[{index}]", blocks)
        chains.append(chain)
        print(f"{args.top} chain {index}: " + (f"{chain[0]} flops, {'inverting' if chain[1] else 'not inverting'}, "
                                                f"to {chain[2]}" if chain else fault))
        faults += [fault] if fault else []
    ends = [c[2] for c in chains if c]
    if len(set(ends)) != len(ends):
        faults.append("two chains end at one scan output")
    print(f"{args.top}: {len(chains)} chains, {level.flops} scan flops in the level itself")
    if args.balance is not None and all(chains):
        lengths = [c[0] for c in chains]
        mean = sum(lengths) / len(lengths)
        over = max(lengths) / mean - 1
        print(f"{args.top}: longest chain {max(lengths)} flops, mean {mean:.0f}, {100 * over:+.1f}% "
              f"(limit {100 * args.balance:+.0f}%)")
        if over > args.balance:
            faults.append(f"longest chain {max(lengths)} flops is {100 * over:.1f}% above the mean {mean:.0f}")
    if faults:
        print(f"MISS scan chains: {len(faults)} faults in the netlist, no simulation")
        return 1
    write_bench(args.bench, args.top, level.module, chains, args.clock)
    return 0


if __name__ == "__main__":
    sys.exit(main())
