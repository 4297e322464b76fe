#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from fnmatch import fnmatchcase

# targets of the specification's floorplan, and the kit's tap distance
TARGETS = {
    "hbsr_port": {
        "utilization_pct": 56.0,
        "utilization_tolerance_pct": 2.0,
        "aspect_ratio": 112.0 / 84.0,
        "aspect_tolerance": 0.05,
        "pin_layers": {"M3", "M5"},
        "supply_pin_layer": "M6",
        "top_signal_layer": "M6",
        "tap_cell": "TAPCELL_ASAP7_75t_L",
        "tap_reach_um": 30.0,
        "scan_chains": 4,
        "chain_imbalance": 0.02,
        "write_buffer_orient": "N",
        "reassembly_orient": "FN",
        "clock_offset_um": 1.0,
    },
}

BUFFER_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)[A-Za-z0-9]*_ASAP7")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
FLOP_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")


def tcl_split(text):
    """Split a Tcl list into its elements."""
    items, i, n = [], 0, len(text)
    while i < n:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            break
        if text[i] == "{":
            depth, j = 1, i + 1
            while j < n and depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            items.append(text[i + 1:j - 1])
            i = j
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            items.append(text[i + 1:j])
            i = j + 1
        else:
            j = i
            while j < n and not text[j].isspace():
                j += 1
            items.append(text[i:j])
            i = j
    return items


def read_settings(path, platform):
    script = (
        "set ::env(PLATFORM_DIR) [lindex $argv 1]\n"
        "source [lindex $argv 0]\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {$name in {argv argv0 argc env tcl_interactive tcl_version tcl_patchLevel"
        " tcl_library tcl_pkgPath tcl_platform auto_path errorInfo errorCode}} continue\n"
        "  if {[array exists $name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", path, platform], input=script,
                            capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_statements(lines, start):
    """Statements of a DEF section, from the line after its header to END."""
    statement = []
    for line in lines[start + 1:]:
        if line.startswith("END "):
            break
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    with open(path) as source:
        lines = source.read().replace("\\", "").splitlines()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {},
              "special_layers": set(), "signal_layers": set()}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            design["die"] = tuple(numbers[:4])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] == "COMPONENTS":
            for statement in def_statements(lines, index):
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    design["components"][name] = (master, int(x), int(y), orient)
        elif words[0] == "PINS":
            for statement in def_statements(lines, index):
                name = statement.split()[1]
                layer = re.search(r"\+ LAYER (\S+)", statement)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                use = re.search(r"\+ USE (\S+)", statement)
                direction = re.search(r"\+ DIRECTION (\S+)", statement)
                design["pins"][name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "layer": layer.group(1) if layer else None,
                    "at": (int(place.group(2)), int(place.group(3))) if place else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
        elif words[0] == "BLOCKAGES":
            for statement in def_statements(lines, index):
                if "PLACEMENT" in statement:
                    numbers = [int(v) for v in re.findall(r"-?\d+", statement)]
                    design["blockages"].append(("SOFT" in statement, tuple(numbers[:4])))
        elif words[0] == "NETS":
            for statement in def_statements(lines, index):
                name = statement.split()[1]
                connections = re.findall(r"\( (\S+) (\S+) \)", statement)
                design["nets"][name] = connections
                design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        elif words[0] == "SPECIALNETS":
            for statement in def_statements(lines, index):
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    return design


class Report:
    def __init__(self):
        self.passes = 0
        self.misses = 0

    def check(self, name, passed, figure):
        print(f"{'PASS' if passed else 'MISS'} {name}: {figure}")
        if passed:
            self.passes += 1
        else:
            self.misses += 1


def layer_number(layer):
    return int(layer[1:]) if layer and layer[1:].isdigit() else 0


def check_partition(design, settings, macros, signoff, report):
    target = TARGETS["hbsr_port"]
    dbu = design["dbu"]
    um = lambda value: value / dbu
    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + round(0.27 * dbu))
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])

    def size(master):
        return macros[master]["size"] if master in macros else (0.0, 0.0)

    def box(name):
        master, x, y, orient = design["components"][name]
        width, height = size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * dbu), y + round(height * dbu))

    # outline and utilization
    cell_area = sum(size(m)[0] * size(m)[1] for m, *_ in design["components"].values())
    utilization = 100.0 * cell_area / core_area
    wanted = 100.0 * float(settings["utilization"])
    report.check("settings:utilization", abs(wanted - target["utilization_pct"]) < 1e-6,
                 f"flow aims at {wanted:.1f}%, target {target['utilization_pct']:.1f}%")
    report.check("outline:utilization",
                 abs(utilization - target["utilization_pct"]) <= target["utilization_tolerance_pct"],
                 f"{utilization:.1f}% of a {core_area:.0f} um2 core (target {target['utilization_pct']:.0f}% "
                 f"+- {target['utilization_tolerance_pct']:.0f} points)")
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    report.check("outline:aspect", abs(aspect / target["aspect_ratio"] - 1) <= target["aspect_tolerance"],
                 f"die {um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um, height over width {aspect:.3f}")

    # macro stacks: write buffer west facing west, reassembly east facing east, back to back
    blocks = [n for n, (m, *_) in design["components"].items() if macros.get(m, {}).get("class") == "BLOCK"]
    write_pattern = tcl_split(settings["write_buffer_macros"])[0]
    read_pattern = tcl_split(settings["reassembly_macros"])[0]
    write_stack = sorted(n for n in blocks if fnmatchcase(n, write_pattern))
    read_stack = sorted(n for n in blocks if fnmatchcase(n, read_pattern))
    report.check("macros:count", len(write_stack) == 3 and len(read_stack) == 2 and len(blocks) == 5,
                 f"{len(write_stack)} write buffer, {len(read_stack)} reassembly, {len(blocks)} in all")
    wrong = [n for n in write_stack if design["components"][n][3] != target["write_buffer_orient"]]
    wrong += [n for n in read_stack if design["components"][n][3] != target["reassembly_orient"]]
    report.check("macros:orientation", not wrong and blocks,
                 "write buffer R0 (pins west), reassembly MY (pins east)" if not wrong else f"wrong: {wrong}")
    center = (core[0] + core[2]) / 2
    seam = {box(n)[2] for n in write_stack} | {box(n)[0] for n in read_stack}
    back_to_back = bool(write_stack and read_stack) and len(seam) == 1 and abs(seam.pop() - center) <= 0.054 * dbu
    report.check("macros:column", back_to_back,
                 "stacks back to back on the core's centre line" if back_to_back
                 else f"stacks do not meet at the centre line {um(center):.3f} um")
    for stack, label in ((write_stack, "write buffer"), (read_stack, "reassembly")):
        boxes = sorted(box(n) for n in stack)
        gaps = [b[1] - a[3] for a, b in zip(boxes, boxes[1:])]
        report.check(f"macros:stack:{label}", all(g == 0 for g in gaps),
                     f"{len(boxes)} stacked, gaps {[um(g) for g in gaps]} um")

    # keep-outs: no cell and no row inside a macro's halo
    halo_x, halo_y = (round(float(v) * dbu) for v in tcl_split(settings["macro_halo"]))
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in map(box, blocks)]
    overlap = lambda a, b: a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
    intruders = [n for n, (m, *_) in design["components"].items()
                 if n not in blocks and any(overlap(box(n), k) for k in keepouts)]
    report.check("keepouts:cells", not intruders,
                 f"halo {um(halo_x)} x {um(halo_y)} um, {len(intruders)} cells inside" +
                 (f", such as {intruders[:3]}" if intruders else ""))
    row_height = round(0.27 * dbu)
    rows_inside = [r for r in design["rows"] if any(overlap((r[0], r[1], r[2], r[1] + row_height), k)
                                                    for k in keepouts)]
    report.check("keepouts:rows", not rows_inside, f"{len(rows_inside)} rows inside a halo")

    # every channel under the limit, between keep-outs or to the core edge, is softly blocked
    limit = round(float(settings["channel_limit"]) * dbu)
    edges = [(core[0], core[3], core[2], core[3]), (core[2], core[1], core[2], core[3]),
             (core[0], core[1], core[2], core[1]), (core[0], core[1], core[0], core[3])]
    soft = [b for is_soft, b in design["blockages"] if is_soft]
    channels = []
    for a in keepouts:
        for b in keepouts + edges:
            span_x = (max(a[0], b[0]), min(a[2], b[2]))
            span_y = (max(a[1], b[1]), min(a[3], b[3]))
            for low, high, vertical in ((a[3], b[1], True), (b[3], a[1], True), (a[2], b[0], False), (b[2], a[0], False)):
                span = span_x if vertical else span_y
                if 0 < high - low < limit and span[1] > span[0]:
                    channels.append((span[0], low, span[1], high) if vertical else (low, span[0], high, span[1]))
    uncovered = [c for c in set(channels) if not any(s[0] <= c[0] and s[1] <= c[1] and s[2] >= c[2] and s[3] >= c[3]
                                                     for s in soft)]
    report.check("keepouts:channels", not uncovered,
                 f"{len(set(channels))} channels under {um(limit)} um, {len(soft)} soft blockages, "
                 f"{len(uncovered)} uncovered")

    # pins: the stretch of edge of each interface, layers, clock at the middle of the south edge
    width = die[2] - die[0]
    regions = tcl_split(settings["pin_edges"])
    regions = [regions[i:i + 4] for i in range(0, len(regions), 4)]
    clock_port = settings["clock_port"]
    pin_layers = set(tcl_split(settings["pin_layers"]))
    report.check("settings:pin_layers", pin_layers == target["pin_layers"],
                 f"flow puts pins on {sorted(pin_layers)}, target {sorted(target['pin_layers'])}")
    misplaced, wrong_layer, placed = [], [], 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != target["supply_pin_layer"]:
                wrong_layer.append(name)
            continue
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        placed += 1
        x, y = pin["at"]
        distances = {"bottom": y - die[1], "top": die[3] - y, "left": x - die[0], "right": die[2] - x}
        edge = min(distances, key=distances.get)
        if pin["layer"] not in pin_layers:
            wrong_layer.append(f"{name} on {pin['layer']}")
        if name == clock_port:
            if edge != "bottom" or abs(x - (die[0] + width / 2)) > target["clock_offset_um"] * dbu:
                misplaced.append(f"{name} at {um(x):.2f} on the {edge} edge")
            continue
        expected = [(e, float(a), float(b)) for e, a, b, patterns in regions
                    if any(fnmatchcase(name, p) for p in tcl_split(patterns))]
        if len(expected) != 1:
            misplaced.append(f"{name} in {len(expected)} regions")
            continue
        want_edge, start, end = expected[0]
        fraction = (x - die[0]) / width
        if edge != want_edge or not start - 1e-6 <= fraction <= end + 1e-6:
            misplaced.append(f"{name} on the {edge} edge at {fraction:.2f}, expected {want_edge} {start:.2f}-{end:.2f}")
    for item in misplaced:
        report.check(f"pins:{item.split()[0]}", False, item)
    report.check("pins:sides", not misplaced, f"{placed} signal pins, {len(misplaced)} off their stretch of edge")
    report.check("pins:layers", not wrong_layer,
                 f"signal pins on {sorted(pin_layers)}, supply pins on {target['supply_pin_layer']}" +
                 (f", wrong: {wrong_layer[:5]}" if wrong_layer else ""))

    # routing layers, in the settings, in signoff's configuration and in the layout
    top_signal = settings["signal_layers"].split("-")[-1]
    top_in_signoff = signoff.get("routing", {}).get("top_layer")
    report.check("layers:settings", top_signal == target["top_signal_layer"] == top_in_signoff,
                 f"flow routes signals to {top_signal}, the limits allow {top_in_signoff}, "
                 f"target {target['top_signal_layer']}")
    highest = max([layer_number(l) for l in design["special_layers"] | design["signal_layers"]] or [0])
    report.check("layers:layout", highest <= layer_number(target["top_signal_layer"]),
                 f"wires on {sorted(design['special_layers'] | design['signal_layers'])}")

    # taps: each cell within reach of a tap on both of its wells
    report.check("settings:taps", settings["tap_cell"] == target["tap_cell"]
                 and float(settings["tap_distance"]) <= target["tap_reach_um"],
                 f"{settings['tap_cell']} every {settings['tap_distance']} um")
    taps_by_row = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == target["tap_cell"]:
            taps_by_row.setdefault(y, []).append(x + round(size(master)[0] * dbu / 2))
    reach = target["tap_reach_um"] * dbu
    far = []
    for name, (master, x, y, orient) in design["components"].items():
        if name in blocks or master == target["tap_cell"]:
            continue
        center = x + round(size(master)[0] * dbu / 2)
        near = lambda row: any(abs(t - center) <= reach for t in taps_by_row.get(row, []))
        if not (near(y) or (near(y + row_height) and near(y - row_height))):
            far.append(name)
    report.check("taps:reach", not far,
                 f"{sum(map(len, taps_by_row.values()))} taps, {len(far)} cells beyond {target['tap_reach_um']:.0f} um"
                 + (f", such as {far[:3]}" if far else ""))

    check_scan(design, settings, macros, target["scan_chains"], target["chain_imbalance"], report)


def check_scan(design, settings, macros, chain_target, imbalance, report):
    components = design["components"]
    drivers, loads = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = components.get(inst, ("",))[0]
            if macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    flops = {n for n, (m, *_) in components.items() if FLOP_CELLS.match(m)}
    scan = {n for n in flops if components[n][0].startswith("SDF")}
    exceptions = tcl_split(settings.get("scan_exceptions", ""))
    plain = [n for n in flops - scan if not any(fnmatchcase(n, p) for p in exceptions)]
    report.check("scan:flops", scan and not plain,
                 f"{len(scan)} scan flops, {len(plain)} registers outside scan" + (f", such as {plain[:3]}" if plain else ""))

    def trace_back(net):
        """Port that drives a net through buffers and an even number of inverters."""
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return None if inverted else pin
            if not BUFFER_CELLS.match(components[inst][0]):
                return None
            inverted ^= bool(INVERTER_CELLS.match(components[inst][0]))
            net = net_of.get((inst, "A"))
        return None

    enable = settings["scan_enable"]
    gates = [n for n, (m, *_) in components.items() if m.startswith("ICG")]
    off_enable = [n for n in sorted(scan) + gates if trace_back(net_of.get((n, "SE"))) != enable]
    report.check("scan:enable", not off_enable,
                 f"SE of {len(scan)} flops and {len(gates)} clock gates from {enable}"
                 + (f", {len(off_enable)} not, such as {off_enable[:3]}" if off_enable else ""))

    def next_stops(net):
        """SI pins and output ports that a net reaches through buffers and inverters."""
        stops, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    stops.append(("PIN", pin))
                elif pin == "SI" and inst in scan:
                    stops.append((inst, pin))
                elif BUFFER_CELLS.match(components.get(inst, ("",))[0]) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return stops

    chains = tcl_split(settings["scan_chains"])
    lengths, faults, reached = [], [], set()
    for chain in chains:
        scan_in, scan_out = tcl_split(chain)[:2]
        net = net_of.get(("PIN", scan_in))
        length = 0
        while True:
            stops = [s for s in next_stops(net) if s[0] != "PIN" or s[1].startswith("scan_out")] if net else []
            flops_next = [s for s in stops if s[0] != "PIN"]
            if len(stops) != 1:
                faults.append(f"{scan_in} branches or stops after {length} flops ({stops[:3]})")
                break
            if stops[0][0] == "PIN":
                if stops[0][1] != scan_out:
                    faults.append(f"{scan_in} ends at {stops[0][1]}, not {scan_out}")
                break
            inst = flops_next[0][0]
            if inst in reached:
                faults.append(f"{scan_in} meets {inst} twice")
                break
            reached.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        lengths.append(length)
    report.check("scan:chains", len(chains) == chain_target and not faults,
                 f"{len(chains)} chains, target {chain_target}" + (f", faults: {faults[:3]}" if faults else ""))
    report.check("scan:coverage", reached == scan, f"{len(reached)} of {len(scan)} scan flops on a chain")
    balanced = lengths and max(lengths) - min(lengths) <= max(1, imbalance * max(lengths))
    report.check("scan:balance", balanced, f"chain lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits", default=None, help="locked limits, default signoff/LEVEL.limits.toml")
    args = parser.parse_args()

    settings = read_settings(args.settings, args.platform)
    lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
            for flavor in tcl_split(settings["vt_flavors"])]
    lefs += tcl_split(settings.get("macro_lefs", ""))
    macros = read_lef_macros(lefs)
    design = read_def(args.def_file)
    with open(args.limits or os.path.join("signoff", f"{args.level}.limits.toml"), "rb") as config:
        signoff = tomllib.load(config)

    report = Report()
    check_partition(design, settings, macros, signoff, report)
    print(f"{report.passes} passed, {report.misses} failed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
