#!/usr/bin/env python3
"""Power breakdown by class and unit of the three workloads, from the tables of power_breakdown.tcl."""

import argparse
import os
import re
import sys

from power_budget import Unreadable
from power_report import (CLASS_LEVELS, CLASS_RUNS, CLASSES_HEADER, CLASSES_TITLE, SRAM, STANDARD, TOTALS_HEADER,
                          before_share, paragraph, read_classes, read_lines, table)

RUNS = list(CLASS_RUNS)
SECTIONS = {"by class": "classes", "by unit of the top's own cells": "units", "leakage by threshold flavor": "flavors",
            "notes": "notes"}
WIDTHS = {"classes": 8, "units": 10, "flavors": 5}


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: {text} is not a power")


def load(path, run):
    """The tables of one run, with each level's classes checked against its standard-cell row."""
    lines = read_lines(path)
    if not lines or not lines[0].startswith(f"Power breakdown of the {run} run"):
        raise Unreadable(f"{path}: not the breakdown of the {run} run")
    tables = {name: [] for name in SECTIONS.values()}
    heading = {}
    section = None
    for line in lines[1:]:
        if not line.strip():
            continue
        if line in SECTIONS:
            section = SECTIONS[line]
            continue
        if section is None:
            match = re.fullmatch(r"(\w+)\s{2,}(.*)", line)
            if match:
                heading[match.group(1)] = match.group(2)
            continue
        if section == "notes":
            tables["notes"].append(line)
            continue
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) != WIDTHS[section]:
            raise Unreadable(f"{path}: row of {len(cells)} columns in {section}: {line}")
        if cells[0] in ("level", "unit"):
            continue
        tables[section].append(cells)
    for name in ("window", "annotated", "classes", "router", "summary"):
        if name not in heading:
            raise Unreadable(f"{path}: no {name} line")
    if not tables["classes"] or not tables["units"]:
        raise Unreadable(f"{path}: no class or unit table")

    levels = {}
    for level, label, cells, *values in tables["classes"]:
        power = [number(value, path) for value in values[:4]]
        levels.setdefault(level, {})[label] = (int(cells), power, values[4])
    for level, rows in levels.items():
        if STANDARD not in rows:
            raise Unreadable(f"{path}: no standard-cell row of {level}")
        total = rows[STANDARD][1][3]
        summed = sum(row[1][3] for label, row in rows.items() if label not in (STANDARD, SRAM))
        if abs(summed - total) > max(0.001 * total, 0.0005 * len(rows)):
            raise Unreadable(f"{path}: the classes of {level} sum to {summed:.4f} mW, not {total:.4f}")
    return {"heading": heading, "levels": levels, "units": tables["units"], "flavors": tables["flavors"]}


def class_table(levels, level):
    rows = []
    for label, (cells, power, share) in levels[level].items():
        if not cells:
            continue
        name = f"**{label}**" if label == STANDARD else label
        rows.append([name, f"{cells:,}"] + [f"{value:.3f}" for value in power] + [share])
    return table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"], rows,
                 [34, 9, 11, 11, 11, 11, 9])


def partition_table(levels, partitions):
    labels = [label for label in levels[partitions[0]]
              if label != SRAM and any(levels[partition][label][0] for partition in partitions)]
    rows = [[label] + [f"{levels[partition][label][1][3]:.3f}" for partition in partitions] for label in labels]
    return table(["Class (total, mW)"] + partitions, rows, [34] + [9] * len(partitions))


def unit_table(units):
    rows = [[unit, f"{int(cells):,}", clock, registers, logic, f"{float(total):.3f}", share]
            for unit, cells, clock, registers, logic, internal, switching, leakage, total, share in units]
    rows = [row[:2] + [f"{float(value):.3f}" for value in row[2:5]] + row[5:] for row in rows]
    return table(["Unit", "Cells", "Clock tree and gates (mW)", "Registers (mW)", "Data logic (mW)", "Total (mW)",
                  "Share"], rows, [28, 9, 13, 11, 11, 11, 9])


def flavor_table(flavors):
    rows = [[level, flavor, f"{int(cells):,}", f"{float(leakage):.3f}", share]
            for level, flavor, cells, leakage, share in flavors if int(cells)]
    return table(["Level", "Flavor", "Cells", "Leakage (mW)", "Share of leakage"], rows, [20, 10, 12, 14, 14])


def summary_table(runs):
    labels = [label for label in runs["full"]["levels"]["top"]
              if any(runs[run]["levels"][level][label][0] for run, _ in RUNS for level in ("top", "partitions"))]
    labels.append(SRAM)
    rows = []
    for label in labels:
        row = [f"**{label}**" if label == STANDARD else label]
        for run, _ in RUNS:
            for level in ("top", "partitions"):
                found = runs[run]["levels"][level].get(label)
                row.append(f"{found[1][3]:.3f}" if found else "")
        rows.append(row)
    header = ["Class (total, mW)"] + [f"{title}, {level}" for _, title in RUNS for level in ("top", "partitions")]
    return table(header, rows, [30] + [10] * 6)


def against_table(runs, before):
    name = before["name"]
    labels = []
    for levels in [runs["full"]["levels"]] + [before["levels"][run] for run, _ in RUNS]:
        labels += [label for label in levels["top"] if label not in labels + [STANDARD, SRAM]]
    sides = [runs[run]["levels"] for run, _ in RUNS] + [before["levels"][run] for run, _ in RUNS]
    labels = [label for label in labels
              if any(levels[level].get(label, (0,))[0] for levels in sides for level in CLASS_LEVELS)]

    def row(label):
        cells = [f"**{label}**" if label == STANDARD else label]
        for run, _ in RUNS:
            for level in CLASS_LEVELS:
                for found in (before["levels"][run][level].get(label), runs[run]["levels"][level].get(label)):
                    cells.append(f"{found[1][3]:.3f}" if found else "")
        return cells

    shares = ["share of full load"]
    for run, _ in RUNS:
        for level in CLASS_LEVELS:
            full = runs["full"]["levels"][level][STANDARD][1][3]
            if full <= 0:
                raise Unreadable(f"no standard-cell power at full load in the {level}")
            shares += [f"{100 * before_share(before, run, level):.1f}%",
                       f"{100 * runs[run]['levels'][level][STANDARD][1][3] / full:.1f}%"]
    rows = [row(label) for label in labels + [STANDARD]] + [shares, row(SRAM)]
    header = ["Class (total, mW)"] + [f"{title}, {level}, {when}" for _, title in RUNS for level in CLASS_LEVELS
                                      for when in (name, "now")]
    return table(header, rows, [22] + [6] * 12)


def classes_text(runs, name, context):
    """Power by class of each run at the top and over the partitions, for later runs to be set against."""
    def line(fields, widths):
        return "  ".join(field.rjust(width) if width > 0 else field.ljust(-width)
                         for field, width in zip(fields, widths)).rstrip()

    widths = [-8, -10, -32, 6, 9, 9, 9, 9]
    lines = [CLASSES_TITLE.format(name=name, run=context["run"], commit=context["commit"]), "",
             line(CLASSES_HEADER, widths)]
    for run, _ in RUNS:
        for level in CLASS_LEVELS:
            for label, (cells, power, _) in runs[run]["levels"][level].items():
                lines.append(line([run, level, label, str(cells)] + [f"{value:.4f}" for value in power], widths))

    totals_widths = [-8, 10, 15, 10, 11]
    lines += ["", line(TOTALS_HEADER, totals_widths)]
    for run, _ in RUNS:
        levels = runs[run]["levels"]
        if SRAM not in levels["partitions"]:
            raise Unreadable(f"no SRAM row in the partitions of the {run} run")
        top, partitions = (levels[level][STANDARD][1][3] for level in CLASS_LEVELS)
        sram = levels["partitions"][SRAM][1][3]
        lines.append(line([run] + [f"{value:.4f}" for value in (top, partitions, top + partitions, sram)],
                          totals_widths))
    return "\n".join(lines) + "\n"


def render(runs, context):
    lines = ["Power breakdown", "===============", ""]
    lines += paragraph(
        "Workload power of Hydrus-BSR on the final netlists of both levels at the typical corner, divided by class of "
        "cell for the top's own cells and for the six partitions, and by unit for the top's own cells, so that clock "
        "gating can be aimed where the power is. This file is generated by ``scripts/power_breakdown.py`` (``make "
        "power-breakdown``) from the tables that ``scripts/power_breakdown.tcl`` writes from the window activity and "
        "summaries of ``make power``, and is regenerated rather than edited.")
    lines += [f":Run: {context['run']}", f":Commit: {context['commit']}", ""]

    lines += ["Classes", "-------", ""]
    lines += paragraph(
        "Each leaf cell is placed in one class by tracing the clock network forward from the clock sources. Buffers "
        "and inverters on it pass the clock on, and a clock gate passes it on one gate deeper. Top buffers whose "
        "clock reaches only partition pins form the clock trunk, and those ahead of the fork between the trunk and "
        "the top's own tree form the shared root. Other clock buffers are ahead of or behind the gates, as leaf "
        "buffers where they drive a register, gate or macro and as upper buffers otherwise. Clock gates are first "
        "on the path or behind another gate. A register is free-running where no gate lies between the source and "
        "its clock pin, and gated otherwise. All other cells, repair, hold and delay buffers included, are data "
        "logic.")
    lines += paragraph(
        "Switching power of a net is counted at the cell that drives it, so the wire from a partition's clock pin "
        "to its first buffer is part of the top's clock trunk. The internal power of registers and clock gates is "
        "mostly that of their clock pin. SRAM macros are left out of the standard-cell sums and shares, because the "
        "budgets count them at 1.5 mW a macro at full rate. Shares are of the level's standard-cell total.")
    lines += paragraph(
        "Top cells with a hierarchical name belong to their unit. The crossbar's channel slices are split by "
        "channel and block, and its port logic and per-port response registers by port. Clock buffers and the "
        "crossbar's own clock gates take the unit of most of the registers behind them, and other cells without a "
        "hierarchical name the unit of the first named cell in their fanout. The clock root and trunk have a row "
        "of their own, and cells whose fanout reaches only ports or partitions are unassigned.")

    lines += ["Summary", "-------", ""]
    lines += paragraph("Total power of each class at the top and over the six partitions, in the three runs.")
    lines += summary_table(runs)

    before = context["before"]
    if before:
        heading = f"Against release {before['name']}"
        lines += [heading, "-" * len(heading), ""]
        lines += paragraph(
            f"Total power of each class at the top and over the partitions in release {before['name']} (run "
            f"{before['run']}, commit {before['commit']}), kept in ``{before['path']}`` by ``make power-classes``, "
            "beside that of this run. The share of full load is that of the level's standard cells in the same "
            "release, with the SRAM macros left out as in the budgets.")
        lines += against_table(runs, before)

    for run, title in RUNS:
        data = runs[run]
        levels = data["levels"]
        partitions = sorted(level for level in levels if level not in ("top", "partitions"))
        lines += [title, "-" * len(title), ""]
        heading = data["heading"]
        start, end = heading["window"].split()
        annotated, _, pins, _ = heading["annotated"].split()
        lines += paragraph(
            f"The window runs from {start} ns to {end} ns, and {int(annotated):,} of {int(pins):,} pins are annotated "
            f"from the simulation. The classes and SRAM macros sum to {float(heading['classes']):.3f} mW, against "
            f"{float(heading['router']):.3f} mW in the router's report and {float(heading['summary']):.3f} mW in the "
            f"summary of ``make power``.")
        lines += ["Top", "~~~", ""] + class_table(levels, "top")
        lines += [f"Partitions ({len(partitions)} together)", "~" * len(f"Partitions ({len(partitions)} together)"),
                  ""] + class_table(levels, "partitions")
        lines += ["By partition", "~~~~~~~~~~~~", ""] + partition_table(levels, partitions)
        lines += ["Top by unit", "~~~~~~~~~~~", ""] + unit_table(data["units"])
        lines += ["Leakage by flavor", "~~~~~~~~~~~~~~~~~", ""] + flavor_table(data["flavors"])
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for run, _ in RUNS:
        parser.add_argument(f"--{run}", required=True, help=f"table of the {run} run")
    parser.add_argument("--run", default="", help="run name of the records")
    parser.add_argument("--commit", default="", help="commit that the build was made from")
    parser.add_argument("--before", help="power by class of an earlier release, from --classes")
    parser.add_argument("--before-name", help="name of that release")
    parser.add_argument("--classes", help="file to keep this run's power by class in, as a release's reference")
    parser.add_argument("--classes-name", help="name of the release that --classes keeps")
    parser.add_argument("--out", help="report to write")
    arguments = parser.parse_args()

    texts = {}
    try:
        if not arguments.out and not arguments.classes:
            raise Unreadable("neither a report nor a class file to write")
        if not arguments.run.strip() or not arguments.commit.strip():
            raise Unreadable("no run name or commit for the records")
        runs = {run: load(getattr(arguments, run), run) for run, _ in RUNS}
        context = {"run": arguments.run.strip(), "commit": arguments.commit.strip(), "before": None}
        if arguments.before is not None or arguments.before_name is not None:
            if not (arguments.before or "").strip() or not (arguments.before_name or "").strip():
                raise Unreadable("a before-file needs both --before and --before-name")
            context["before"] = read_classes(arguments.before, arguments.before_name.strip())
        if arguments.classes:
            if not (arguments.classes_name or "").strip():
                raise Unreadable("no release name for the class file")
            texts[arguments.classes] = classes_text(runs, arguments.classes_name.strip(), context)
        if arguments.out:
            texts[arguments.out] = render(runs, context)
    except Unreadable as error:
        print(f"MISS power breakdown report: {error}")
        return 1

    for path, text in texts.items():
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path + ".new", "w") as target:
            target.write(text)
        if path == arguments.classes:
            try:
                read_classes(path + ".new", arguments.classes_name.strip())
            except Unreadable as error:
                os.remove(path + ".new")
                print(f"MISS power breakdown report: the class file does not read back: {error}")
                return 1
        os.replace(path + ".new", path)
        print(f"power breakdown {'report' if path == arguments.out else 'by class'}: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
