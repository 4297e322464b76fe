#!/usr/bin/env python3
"""Standard-cell power of the idle and partial-load runs against full load, with the SRAMs beside."""

import argparse
import math
import sys

# the specification's power budgets, as shares of full-load standard-cell power
IDLE_SHARE = 0.15
PARTIAL_SHARE = 0.60
SRAM_FULL_RATE_MW = 1.5

RUNS = (("full", "full load"), ("partial", "partial load"), ("idle", "idle"))
ENABLE_PINS = ("ren_in", "wen_in")


class Unreadable(Exception):
    pass


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path}: not a number in: {line}")
    if not math.isfinite(value) or value < 0:
        raise Unreadable(f"{path}: not a power or share in: {line}")
    return value


def read_summary(path, run):
    """Cell power by part and SRAM enables of one run, from the summary that power.tcl writes."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    summary = {"cells": {}, "srams": {}, "enables": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key == "workload" and len(values) == 1:
            summary["workload"] = values[0]
        elif key == "window_ns" and len(values) == 2:
            summary["window"] = [int(number(value, path, line)) for value in values]
        elif key in ("pins", "annotated") and len(values) == 1:
            summary[key] = int(number(values[0], path, line))
        elif key == "design" and len(values) == 1:
            summary["design"] = number(values[0], path, line) * 1e3
        elif key == "cells" and len(values) == 2:
            summary["cells"][values[0]] = number(values[1], path, line) * 1e3
        elif key == "sram" and len(values) == 4:
            liberty_mw = number(values[1], path, line) * 1e3
            read_rate, write_rate = (number(value, path, line) for value in values[2:])
            if read_rate > 1 or write_rate > 1:
                raise Unreadable(f"{path}: an enable share above 1 in: {line}")
            summary["srams"][values[0]] = (liberty_mw, read_rate, write_rate)
        elif key == "enable" and len(values) == 6:
            times = tuple(int(number(value, path, line)) for value in values[2:])
            summary["enables"][tuple(values[:2])] = times
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    for key in ("workload", "window", "pins", "annotated", "design"):
        if key not in summary:
            raise Unreadable(f"{path}: no {key} line")
    if summary["pins"] == 0 or summary["annotated"] > summary["pins"]:
        raise Unreadable(f"{path}: {summary['annotated']} of {summary['pins']} pins annotated")
    if summary["workload"] != run:
        raise Unreadable(f"{path}: holds the {summary['workload']} run, not the {run} run")
    if "top" not in summary["cells"] or len(summary["cells"]) < 2:
        raise Unreadable(f"{path}: no cell power of the top and its partitions")
    if not summary["srams"]:
        raise Unreadable(f"{path}: no SRAM lines")

    # T0, T1 and TX of each enable cover the window exactly
    window_ps = 1000 * (summary["window"][1] - summary["window"][0])
    for name in summary["srams"]:
        for pin in ENABLE_PINS:
            if (name, pin) not in summary["enables"]:
                raise Unreadable(f"{path}: no enable line for {name} {pin}")
            if sum(summary["enables"][name, pin][:3]) != window_ps:
                raise Unreadable(f"{path}: the times of {name} {pin} do not add up to the window")
    if len(summary["enables"]) != len(ENABLE_PINS) * len(summary["srams"]):
        raise Unreadable(f"{path}: enable lines for an instance without an SRAM line")

    # every leaf instance lands in exactly one part, so the parts add up to the design
    parts_mw = sum(summary["cells"].values()) + sum(liberty for liberty, _, _ in summary["srams"].values())
    if abs(parts_mw - summary["design"]) > 1e-3 * summary["design"]:
        raise Unreadable(f"{path}: the parts add up to {parts_mw:.3f} mW, the design to {summary['design']:.3f} mW")
    return summary


def unsettled_enables(summary):
    """Enables that are unknown for some of the window or that toggle in it."""
    return sorted(key for key, (_, _, unknown, toggles) in summary["enables"].items() if unknown or toggles)


def sram_mw(read_rate, write_rate):
    """1.5 mW at full rate, which is a read and a write in every cycle."""
    return SRAM_FULL_RATE_MW * (read_rate + write_rate) / 2


def table(title, summary):
    cells = summary["cells"]
    start, end = summary["window"]
    share = 100.0 * summary["annotated"] / summary["pins"]
    print(f"{title}: {start} to {end} ns, {share:.2f}% of pins annotated from the simulation")
    print(f"  {'part':<10} {'cells mW':>9} {'SRAM mW':>9} {'read enable':>12} {'write enable':>13}")
    for part in sorted(cells, key=lambda name: (name != "top", name)):
        srams = [rates for name, rates in summary["srams"].items() if name.split("/")[0] == part]
        if srams:
            reads = sum(read for _, read, _ in srams) / len(srams)
            writes = sum(write for _, _, write in srams) / len(srams)
            power = sum(sram_mw(read, write) for _, read, write in srams)
            print(f"  {part:<10} {cells[part]:9.3f} {power:9.3f} {reads:12.3f} {writes:13.3f}")
        else:
            print(f"  {part:<10} {cells[part]:9.3f}")
    partitions = sum(power for part, power in cells.items() if part != "top")
    standard = cells["top"] + partitions
    srams = sum(sram_mw(read, write) for _, read, write in summary["srams"].values())
    print(f"  {'cells':<10} {standard:9.3f}   (top {cells['top']:.3f}, partitions {partitions:.3f})")
    print(f"  {'SRAMs':<10} {srams:9.3f}   ({len(summary['srams'])} macros at {SRAM_FULL_RATE_MW} mW at full rate)")
    print(f"  {'total':<10} {standard + srams:9.3f}")
    return standard


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for run, title in RUNS:
        parser.add_argument(f"--{run}", required=True, metavar="SUMMARY", help=f"summary of the {title} run")
    arguments = parser.parse_args()

    try:
        summaries = {run: read_summary(getattr(arguments, run), run) for run, _ in RUNS}
    except Unreadable as error:
        print(f"MISS power: {error}")
        return 1

    standard = {run: table(title, summaries[run]) for run, title in RUNS}
    if standard["full"] <= 0:
        print("MISS power full: no standard-cell power at full load")
        return 1

    misses = 0
    for run, limit in (("idle", IDLE_SHARE), ("partial", PARTIAL_SHARE)):
        share = standard[run] / standard["full"]
        verdict = "pass" if share <= limit else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict} power {run}: standard-cell power {standard[run]:.3f} mW is {100 * share:.1f}% "
              f"of full load {standard['full']:.3f} mW, limit {100 * limit:.0f}%")

    enabled = [name for name, (_, read, write) in summaries["idle"]["srams"].items() if read > 0 or write > 0]
    unsure = unsettled_enables(summaries["idle"])
    if enabled:
        misses += 1
        print(f"MISS power idle: {len(enabled)} SRAMs enabled in the idle window, {enabled[0]} first")
    if unsure:
        misses += 1
        print(f"MISS power idle: {len(unsure)} SRAM enables unknown or toggling in the idle window, "
              f"{' '.join(unsure[0])} first")
    if not enabled and not unsure:
        print("pass power idle: no SRAM enabled in the idle window")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
