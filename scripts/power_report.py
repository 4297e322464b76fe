#!/usr/bin/env python3
"""Reports of the full-load, partial-load and idle runs, from the activity and summaries of make power."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

import power_budget as budget
from power_budget import Unreadable

NAMES = {"full": "full-load", "partial": "partial-load", "idle": "idle"}
TITLES = {"full": "Full-load power", "partial": "Partial-load power", "idle": "Idle power"}
LIMITS = {"idle": budget.IDLE_SHARE, "partial": budget.PARTIAL_SHARE}


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return sha.hexdigest()[:12]


def bench_window(path, run):
    """The window that a bench log prints, which must also say that the bench passed."""
    found = {}
    passed = False
    for line in read_lines(path):
        match = re.fullmatch(rf"FIGURE {run}_(start|end)_ns (\d+)", line)
        if match:
            if match.group(1) in found:
                raise Unreadable(f"{path}: two {run}_{match.group(1)}_ns lines")
            found[match.group(1)] = int(match.group(2))
        passed = passed or line == "BENCH PASS"
    if set(found) != {"start", "end"} or found["end"] <= found["start"]:
        raise Unreadable(f"{path}: no window of the {run} run")
    if not passed:
        raise Unreadable(f"{path}: no BENCH PASS line")
    return [found["start"], found["end"]]


def read_window(path):
    words = " ".join(read_lines(path)).split()
    if len(words) != 2 or not all(word.isdigit() for word in words):
        raise Unreadable(f"{path}: not a window of two times in ns")
    return [int(word) for word in words]


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"no commit from git rev-parse: {error}")
    return result.stdout.strip()


def shown(path, build):
    inside = os.path.relpath(os.path.abspath(path), os.path.abspath(build))
    return path if inside.startswith("..") else inside


def load(run, arguments):
    """Everything that the report of one run states, checked against each other."""
    folder = arguments.power_dir
    summary = budget.read_summary(os.path.join(folder, f"{run}.summary"), run)
    window = read_window(os.path.join(folder, f"{run}.window"))
    for log in ("bench", "start", "end"):
        if bench_window(os.path.join(folder, f"{run}.{log}.log"), run) != window:
            raise Unreadable(f"{folder}/{run}.{log}.log: a window other than {folder}/{run}.window")
    if summary["window"] != window:
        raise Unreadable(f"{folder}/{run}.summary: a window other than {folder}/{run}.window")

    plusargs = arguments.bench.get(run, "")
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    if not test or not seed:
        raise Unreadable(f"no bench run with a test and a seed for the {run} run: '{plusargs}'")

    window_ps = 1000 * (window[1] - window[0])
    summary.update(run=run, plusargs=plusargs, test=test.group(1), seed=int(seed.group(1)),
                   cycles=window_ps / arguments.period_ps, window_ps=window_ps,
                   activity=[os.path.join(folder, f"{run}.{edge}.saif") for edge in ("start", "end")],
                   summary_path=os.path.join(folder, f"{run}.summary"))
    return summary


def paragraph(text):
    """Wrapped text whose inline literals stay on one line."""
    kept = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
    return [line.replace("\0", " ") for line in textwrap.wrap(kept, 118, break_on_hyphens=False)] + [""]


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def mw(value):
    return f"{value:.3f}"


def share(value):
    return f"{100 * value:.1f}%"


def figures(summary):
    cells = summary["cells"]
    partitions = sorted(part for part in cells if part != "top")
    srams = summary["srams"]
    standard = sum(cells.values())
    rated = sum(budget.sram_mw(read, write) for _, read, write in srams.values())
    liberty = sum(liberty for liberty, _, _ in srams.values())
    return cells, partitions, srams, standard, rated, liberty


def verdicts(summaries):
    """Each run's budgets as rows of budget, figure, limit, margin and result."""
    full = figures(summaries["full"])[3]
    rows = {"full": [["reference of the idle and partial-load budgets", f"{mw(full)} mW of standard cells",
                      "none", "none", "reference"]]}
    for run, limit in LIMITS.items():
        standard = figures(summaries[run])[3]
        allowed = limit * full
        rows[run] = [[f"standard-cell power at most {100 * limit:.0f}% of full load",
                      f"{mw(standard)} mW, {share(standard / full)} of {mw(full)} mW", f"{mw(allowed)} mW",
                      f"{mw(allowed - standard)} mW ({100 * (limit - standard / full):.1f} points)",
                      "met" if standard <= allowed else "missed"]]
    idle = summaries["idle"]
    enabled_ps = sum(times[1] for times in idle["enables"].values())
    unsure = budget.unsettled_enables(idle)
    cycles = enabled_ps / (1000 * (idle["window"][1] - idle["window"][0])) * idle["cycles"]
    rows["idle"].append(["no SRAM enabled in any idle cycle",
                         f"{cycles:g} enabled cycles over all enables, {len(unsure)} of {len(idle['enables'])} enables "
                         "unknown or toggling",
                         "0 cycles, none unknown", "none", "met" if enabled_ps == 0 and not unsure else "missed"])
    return rows


def render(run, summary, rows, context):
    cells, partitions, srams, standard, rated, liberty = figures(summary)
    period = context["period_ps"]
    start, end = summary["window"]
    annotated = summary["annotated"] / summary["pins"]
    lines = [TITLES[run], "=" * len(TITLES[run]), ""]
    lines += paragraph(f"Standard-cell and SRAM power of the {NAMES[run]} run on the final netlists of "
                       "both levels, at the typical corner. This file is generated by ``scripts/power_report.py`` "
                       "(``make power-reports``) from the activity and summaries of ``make power``, and is "
                       "regenerated rather than edited.")
    lines += [f":Run: {context['run']}", f":Commit: {context['commit']} (HEAD at generation)",
              f":Window: {start} ns to {end} ns, {end - start} ns or {summary['cycles']:g} cycles of {period:g} ps",
              ""]

    lines += ["Activity", "--------", ""]
    lines += paragraph(f"The activity comes from the testbench run ``{summary['plusargs']}`` (test {summary['test']}, seed "
              f"{summary['seed']}), simulated on both final netlists in four-state logic with the cells' functions "
              f"and no timing. The simulator installed at generation is version {context['simulator']}. The bench "
              f"passed and printed the window as ``FIGURE {run}_start_ns`` and ``FIGURE {run}_end_ns``. The run "
              "was recorded from the window's start and from its end, and the window's activity is the difference "
              f"of the two. {summary['annotated']:,} of {summary['pins']:,} pins ({share(annotated)}) are annotated "
              "from it. Paths are relative to the build folder.")
    inputs = [("partition netlist", context["partition_netlist"]), ("top netlist", context["top_netlist"]),
              ("partition parasitics (TT)", context["partition_spef"]), ("top parasitics (TT)", context["top_spef"]),
              ("activity from the window's start", summary["activity"][0]),
              ("activity from the window's end", summary["activity"][1]),
              ("power summary", summary["summary_path"])]
    lines += table(["Input", "File", "SHA-256"],
                   [[name, f"``{shown(path, context['build'])}``", f"``{context['digests'][path]}``"]
                    for name, path in inputs], [30, 55, 15])

    lines += ["Standard cells", "--------------", ""]
    rows_cells = [["top (own cells)", mw(cells["top"]), share(cells["top"] / standard)]]
    rows_cells += [[part, mw(cells[part]), share(cells[part] / standard)] for part in partitions]
    together = sum(cells[part] for part in partitions)
    rows_cells += [[f"{len(partitions)} partitions together", mw(together), share(together / standard)],
                   ["all standard cells", mw(standard), "100.0%"]]
    lines += table(["Level", "Power (mW)", "Share of cells"], rows_cells, [50, 25, 25])

    lines += ["SRAMs", "-----", ""]
    active = sorted({name.split("/")[0] for name, (_, read, write) in srams.items() if read or write})
    where = f"in {', '.join(active[:-1])} and {active[-1]}" if len(active) > 1 else f"in {''.join(active)}"
    if not active:
        where = "in no partition"
    if len(active) == len(partitions):
        where = "in every partition"
    lines += paragraph("A macro counts 1.5 mW at full rate, a read and a write in every cycle, so each enable high for "
                       "the whole window counts 0.75 mW. Enables are given as the mean share of the window over the "
                       "level's macros, with the cycles that share makes. In this window SRAM enables are high "
                       f"{where}. The 1.5 mW rule follows the enables alone, while the Liberty figure also holds "
                       "the macros' leakage. The SRAM Liberty model is typical-only, so its figures are estimates.")
    rows_srams = []
    for part in partitions + [None]:
        macros = [rates for name, rates in srams.items() if part is None or name.split("/")[0] == part]
        if not macros:
            continue
        reads = sum(read for _, read, _ in macros) / len(macros)
        writes = sum(write for _, _, write in macros) / len(macros)
        rows_srams.append([part or f"all {len(macros)} macros", str(len(macros)),
                           f"{share(reads)} ({reads * summary['cycles']:.0f})",
                           f"{share(writes)} ({writes * summary['cycles']:.0f})",
                           mw(sum(budget.sram_mw(read, write) for _, read, write in macros)),
                           mw(sum(liberty for liberty, _, _ in macros))])
    lines += table(["Level", "Macros", "Read enable (cycles)", "Write enable (cycles)", "At 1.5 mW (mW)",
                    "Liberty, estimate (mW)"], rows_srams, [16, 10, 20, 20, 16, 18])

    lines += ["Totals", "------", ""]
    lines += table(["SRAM basis", "Standard cells (mW)", "SRAMs (mW)", "Total (mW)"],
                   [["1.5 mW per macro at full rate", mw(standard), mw(rated), mw(standard + rated)],
                    ["Liberty model (estimate)", mw(standard), mw(liberty), mw(standard + liberty)]],
                   [40, 20, 20, 20])

    lines += ["Budgets", "-------", ""]
    lines += table(["Budget", "Figure", "Limit", "Margin", "Result"], rows[run], [30, 25, 15, 18, 12])
    return "\n".join(lines).rstrip("\n") + "\n"


def render_summary(summaries, rows, context):
    lines = ["Workload power", "==============", ""]
    lines += paragraph("Standard-cell and SRAM power of the three workloads on the final netlists of both levels, at "
                       "the typical corner, with one report of each beside this file. This file is generated by "
                       "``scripts/power_report.py`` (``make power-reports``), and is regenerated rather than edited. "
                       "SRAMs count 1.5 mW per macro at full rate, and the Liberty column gives the SRAM model's own "
                       "figure, an estimate because the model is typical-only.")
    lines += [f":Run: {context['run']}", f":Commit: {context['commit']} (HEAD at generation)", ""]
    full = figures(summaries["full"])[3]
    body = []
    for run, _ in budget.RUNS:
        summary = summaries[run]
        cells, partitions, _, standard, rated, liberty = figures(summary)
        results = [row[4] for row in rows[run]]
        result = "reference" if run == "full" else ("missed" if "missed" in results else "met")
        body.append([f"``power_{run}.rst``", f"``{summary['plusargs']}``", f"{summary['window'][0]} to "
                     f"{summary['window'][1]}", mw(cells["top"]), mw(sum(cells[part] for part in partitions)),
                     mw(standard), share(standard / full),
                     f"{100 * LIMITS[run]:.0f}% ({100 * (LIMITS[run] - standard / full):.1f} points)"
                     if run in LIMITS else "none",
                     mw(rated), mw(liberty), mw(standard + rated), result])
    lines += table(["Report", "Bench run", "Window (ns)", "Top cells (mW)", "Partitions (mW)", "Cells (mW)",
                    "Of full load", "Limit (margin)", "SRAMs at 1.5 mW (mW)", "SRAMs, Liberty estimate (mW)",
                    "Total at 1.5 mW (mW)", "Budgets"],
                   body, [10, 12, 9, 8, 8, 8, 7, 6, 8, 8, 8, 8])
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-dir", required=True, help="folder of make power's windows, logs and summaries")
    parser.add_argument("--bench", action="append", default=[], metavar="RUN=PLUSARGS", help="bench run of a workload")
    parser.add_argument("--simulator", required=True, help="version of the simulator")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--build", required=True, help="build folder, which paths are shown relative to")
    parser.add_argument("--run", default="", help="run name of the records")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        arguments.bench = dict(item.split("=", 1) for item in arguments.bench if "=" in item)
        if not arguments.run.strip():
            raise Unreadable("no run name for the records")
        if not arguments.simulator.strip():
            raise Unreadable("no simulator version")
        summaries = {run: load(run, arguments) for run, _ in budget.RUNS}
        layout = {run: (sorted(summary["cells"]), sorted(summary["srams"])) for run, summary in summaries.items()}
        if len(set(map(repr, layout.values()))) != 1:
            raise Unreadable("the summaries differ in their partitions or SRAMs")
        if figures(summaries["full"])[3] <= 0:
            raise Unreadable("no standard-cell power at full load")
        context = {"run": arguments.run.strip(), "commit": commit(), "simulator": arguments.simulator.strip(),
                   "period_ps": arguments.period_ps, "build": arguments.build,
                   "partition_netlist": arguments.partition_netlist, "top_netlist": arguments.top_netlist,
                   "partition_spef": arguments.partition_spef, "top_spef": arguments.top_spef}
        files = [arguments.partition_netlist, arguments.top_netlist, arguments.partition_spef, arguments.top_spef]
        for summary in summaries.values():
            files += summary["activity"] + [summary["summary_path"]]
        context["digests"] = {path: digest(path) for path in files}
        rows = verdicts(summaries)
        texts = {f"power_{run}.rst": render(run, summaries[run], rows, context) for run, _ in budget.RUNS}
        texts["power_summary.rst"] = render_summary(summaries, rows, context)
    except Unreadable as error:
        print(f"MISS power report: {error}")
        return 1

    # every report is rendered before the first is written, so a bad input leaves none
    os.makedirs(arguments.out, exist_ok=True)
    for name, text in texts.items():
        path = os.path.join(arguments.out, name)
        with open(path + ".new", "w") as target:
            target.write(text)
        os.replace(path + ".new", path)

    misses = 0
    for run, _ in budget.RUNS:
        for row in rows[run]:
            if row[4] == "missed":
                misses += 1
                print(f"MISS power {run}: {row[0]}: {row[1]}")
        print(f"power report {run}: {os.path.join(arguments.out, f'power_{run}.rst')}")
    print(f"power report summary: {os.path.join(arguments.out, 'power_summary.rst')}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
