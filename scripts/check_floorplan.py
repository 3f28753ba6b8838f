#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

EDGES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
ORIENTATIONS = {
    "R0": ((1, 0), (0, 1)),
    "R90": ((0, -1), (1, 0)),
    "R180": ((-1, 0), (0, -1)),
    "R270": ((0, 1), (-1, 0)),
    "MY": ((-1, 0), (0, 1)),
    "MX": ((1, 0), (0, -1)),
    "MYR90": ((0, 1), (1, 0)),
    "MXR90": ((0, -1), (-1, 0)),
}
SNAP_UM = 0.01


class ReportError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ReportError(f"{name!r} is not a metal layer")
    return int(match.group(1))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def box_of(item, key="box"):
    box = item[key]
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise ReportError(f"bad box {box} in {item.get('name', item)}")
    return [float(value) for value in box]


def touches(box, die):
    sides = []
    if abs(box[0] - die[0]) < SNAP_UM:
        sides.append("west")
    if abs(box[2] - die[2]) < SNAP_UM:
        sides.append("east")
    if abs(box[1] - die[1]) < SNAP_UM:
        sides.append("south")
    if abs(box[3] - die[3]) < SNAP_UM:
        sides.append("north")
    return sides


def lef_pin_edge(master):
    """The edge of an unrotated macro that holds its signal pins."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{master}.lef")
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE)
    if not size:
        raise ReportError(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    sides = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2)):
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            sides.add(min(distances, key=distances.get))
    if len(sides) != 1:
        raise ReportError(f"{master} has signal pins on {sorted(sides) or 'no'} edges")
    return sides.pop()


def turned(edge, orientation):
    if orientation not in ORIENTATIONS:
        raise ReportError(f"unknown orientation {orientation}")
    (a, b), (c, d) = ORIENTATIONS[orientation]
    x, y = EDGES[edge]
    vector = (a * x + b * y, c * x + d * y)
    return next(name for name, value in EDGES.items() if value == vector)


def read_catalogue(path):
    kinds = {}
    with open(path, encoding="utf-8") as handle:
        if handle.readline().split() != ["cell", "vt", "kind", "drive", "rules"]:
            raise ReportError(f"{path} is not a cell list catalogue")
        for line in handle:
            fields = line.split()
            kinds[fields[0]] = fields[2]
    return kinds


def read_settings(path):
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_outline(targets, report, failures):
    outline = targets["outline"]
    die = box_of(report, "die")
    core = box_of(report, "core")
    ratio = (die[3] - die[1]) / (die[2] - die[0])
    if abs(ratio - outline["height_over_width"]) > outline["ratio_tolerance"]:
        failures.append(f"outline: height over width is {ratio:.3f}, not {outline['height_over_width']}")
    areas = report["area_um2"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = (float(areas["netlist"]) + float(areas["macros"])) / core_area
    if start > outline["start_utilization_max"] + outline["utilization_tolerance"]:
        failures.append(f"outline: start utilization {start:.3f} is above {outline['start_utilization_max']}")
    placed = ""
    if "placed_cells" in areas:
        placed = (float(areas["placed_cells"]) + float(areas["placed_macros"])) / core_area
        placed = f", placed utilization {placed:.3f} without fill"
    print(f"outline          {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, ratio {ratio:.3f}, "
          f"start utilization {start:.3f}{placed}")
    return die, core


def check_macros(targets, report, core, failures):
    rules = targets["macros"]
    macros = report["macros"]
    for macro in macros:
        box = box_of(macro)
        macro["_box"] = box
        if box[0] < core[0] - SNAP_UM or box[1] < core[1] - SNAP_UM \
                or box[2] > core[2] + SNAP_UM or box[3] > core[3] + SNAP_UM:
            failures.append(f"macros: {macro['name']} lies outside the core")
        if float(macro["nearest_cell_um"]) < rules["keep_out_um"] - SNAP_UM:
            failures.append(f"macros: a standard cell is {macro['nearest_cell_um']} um from {macro['name']}, "
                            f"inside the {rules['keep_out_um']} um keep-out")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first]["_box"], macros[second]["_box"]
            if a[0] < b[2] - SNAP_UM and b[0] < a[2] - SNAP_UM and a[1] < b[3] - SNAP_UM and b[1] < a[3] - SNAP_UM:
                failures.append(f"macros: {macros[first]['name']} overlaps {macros[second]['name']}")

    expected = {}
    for group in rules["groups"]:
        expected[group["master"]] = expected.get(group["master"], 0) + group["count"]
    found = {}
    for macro in macros:
        found[macro["master"]] = found.get(macro["master"], 0) + 1
    if found != expected:
        failures.append(f"macros: found {found}, the floorplan has {expected}")
        return

    placed_groups = {}
    for group in rules["groups"]:
        members = sorted((m for m in macros if m["master"] == group["master"]),
                         key=lambda m: (m["_box"][0] + m["_box"][2]) / 2)
        if group["pick"] == "westmost":
            members = members[:group["count"]]
        elif group["pick"] == "eastmost":
            members = members[-group["count"]:]
        placed_groups[group["name"]] = members
        pin_edge = lef_pin_edge(group["master"])
        for macro in members:
            edge = turned(pin_edge, macro["orient"])
            if edge != group["pin_edge"]:
                failures.append(f"macros: {group['name']}: {macro['name']} ({macro['orient']}) has its pin edge "
                                f"facing {edge}, not {group['pin_edge']}")
        if group.get("stacked"):
            columns = {round(m["_box"][0], 2) for m in members}
            if len(columns) != 1:
                failures.append(f"macros: {group['name']} is not one column (left edges at {sorted(columns)})")
        if "west_of" in group:
            other = placed_groups[group["west_of"]]
            if max(m["_box"][2] for m in members) > min(m["_box"][0] for m in other) + SNAP_UM:
                failures.append(f"macros: {group['name']} is not west of {group['west_of']}")
        print(f"macros           {group['name']}: {len(members)} x {group['master']}, pins face {group['pin_edge']}")


def check_pins(targets, report, die, failures):
    rules = targets["pins"]
    pins = report["pins"]
    if not pins:
        raise ReportError("the report lists no pins")
    top = layer_number(rules["top_layer"])
    used = [False] * len(rules["edges"])
    east = []
    for pin in pins:
        name = pin["name"]
        box = box_of(pin)
        sides = touches(box, die)
        if layer_number(pin["layer"]) > top:
            failures.append(f"pins: {name} is on {pin['layer']}, above {rules['top_layer']}")
        wanted = None
        for number, rule in enumerate(rules["edges"]):
            if matches(name, rule["ports"]):
                wanted = rule["edge"]
                used[number] = True
                break
        if wanted is None:
            failures.append(f"pins: {name} has no edge in the targets")
        elif wanted not in sides:
            failures.append(f"pins: {name} is on the {'/'.join(sides) or 'inside'}, not the {wanted} edge")
        if "east" in sides:
            east.append((-(box[1] + box[3]) / 2, name))
    for number, rule in enumerate(rules["edges"]):
        if not used[number]:
            failures.append(f"pins: no pin matches {rule['ports']}")

    order = rules["east_order"]
    east.sort()
    sequence = []
    for _, name in east:
        group = next((number for number, pattern in enumerate(order["groups"])
                      if fnmatch.fnmatchcase(name, pattern)), None)
        if group is not None:
            sequence.append((group, name))
    for before, after in zip(sequence, sequence[1:]):
        if after[0] < before[0]:
            failures.append(f"pins: east order, {after[1]} lies south of {before[1]}")
    for bus in order["ascending_bits"]:
        bits = []
        for position, name in east:
            match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
            if match:
                bits.append((int(match.group(1)), position, name))
        if not bits:
            failures.append(f"pins: no {bus} pin on the east edge")
        bits.sort()
        for before, after in zip(bits, bits[1:]):
            if after[1] <= before[1]:
                failures.append(f"pins: {after[2]} is not south of {before[2]}")
    print(f"pins             {len(pins)} pins, {len(east)} on the east edge")


def check_routing(targets, report, settings_files, routed, failures):
    low = layer_number(targets["routing"]["min_layer"])
    high = layer_number(targets["routing"]["max_layer"])
    measured = report["routing"].get("signal_layers")
    if routed and (not measured or not report["routing"].get("routed_nets")):
        failures.append("routing: the layout has no signal wires to measure")
    used = []
    for layer, use in (measured or {}).items():
        if float(use["wire_um"]) == 0 and int(use["vias"]) == 0:
            continue
        used.append(layer)
        if not low <= layer_number(layer) <= high:
            failures.append(f"routing: signal nets use {layer} ({float(use['wire_um']):.1f} um of wire, "
                            f"{use['vias']} via ends), outside {targets['routing']['min_layer']} to "
                            f"{targets['routing']['max_layer']}")
    if measured is not None:
        print(f"wires            {report['routing'].get('routed_nets', 0)} routed nets, signal wires on "
              f"{' '.join(used) or 'no layer'}")
    ranges = [("report", report["routing"]["min_layer"], report["routing"]["max_layer"])]
    for path in settings_files:
        settings = read_settings(path)
        ranges.append((path, settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    for source, minimum, maximum in ranges:
        for value in (minimum, maximum):
            if value is not None and not low <= layer_number(value) <= high:
                failures.append(f"routing: {source} routes signals on {value}, outside "
                                f"{targets['routing']['min_layer']} to {targets['routing']['max_layer']}")
    print(f"routing          signals on {report['routing']['min_layer']} to {report['routing']['max_layer']}")


def check_scan(targets, report, kinds, failures):
    rules = targets["scan"]
    scan = report["scan"]
    flops = {flop["name"]: flop for flop in scan["flops"]}
    chains = {chain["index"]: chain for chain in scan["chains"]}
    wanted = {chain["index"]: chain for chain in rules["chains"]}
    if set(chains) != set(wanted):
        failures.append(f"scan: chains {sorted(chains)} found, {sorted(wanted)} wanted")
    owner = {}
    for index, chain in sorted(chains.items()):
        if index not in wanted:
            continue
        members = chain["flops"]
        if not members:
            failures.append(f"scan: chain {index} is empty")
            continue
        if chain["clock"] != wanted[index]["clock"]:
            failures.append(f"scan: chain {index} shifts on {chain['clock']}, not {wanted[index]['clock']}")
        for name in members:
            if name in owner:
                failures.append(f"scan: {name} is in chains {owner[name]} and {index}")
            owner[name] = index
            if name not in flops:
                failures.append(f"scan: chain {index} names {name}, which is not a flop of the design")
            elif flops[name]["clock"] != wanted[index]["clock"]:
                failures.append(f"scan: {name} in chain {index} is clocked by {flops[name]['clock']}")
        if chain.get("ends_on_port") is False:
            failures.append(f"scan: chain {index} does not end alone on scan_out[{index}]")
        if chain.get("listed") is False:
            failures.append(f"scan: chain {index} in the layout differs from the chain list")
        if matches(members[-1], rules["synchronizer_first_stages"]):
            failures.append(f"scan: chain {index} ends on {members[-1]}, the first stage of a synchronizer")
    plain = 0
    for name, flop in flops.items():
        kind = kinds.get(flop["master"])
        if kind is None:
            raise ReportError(f"{flop['master']} of {name} is not in the cell list catalogue")
        if kind == "flop":
            plain += 1
            if plain <= 10:
                failures.append(f"scan: {name} ({flop['master']}) is not a scan flop")
        elif kind == "scan_flop" and name not in owner:
            failures.append(f"scan: {name} is in no chain")
    if plain > 10:
        failures.append(f"scan: {plain} flops in all are not scan flops")
    lengths = [len(chains[index]["flops"]) for index in sorted(chains)]
    print(f"scan             {len(flops)} flops, chain lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed design's report to the floorplan and scan targets.")
    parser.add_argument("targets", help="flow/floorplan_targets.json")
    parser.add_argument("report", help="the JSON report written at placement or by flow/final_checks.tcl")
    parser.add_argument("--cells", default="build/flow/cell_list/cells.tsv", help="cell list catalogue")
    parser.add_argument("--settings", action="append", default=[], help="make-style settings file to hold too")
    parser.add_argument("--routed", action="store_true", help="the report is of a routed layout, whose wires are measured")
    arguments = parser.parse_args()

    failures = []
    try:
        with open(arguments.targets, encoding="utf-8") as handle:
            targets = json.load(handle)
        with open(arguments.report, encoding="utf-8") as handle:
            report = json.load(handle)
        kinds = read_catalogue(arguments.cells)
        die, core = check_outline(targets, report, failures)
        check_macros(targets, report, core, failures)
        check_pins(targets, report, die, failures)
        check_routing(targets, report, arguments.settings, arguments.routed, failures)
        check_scan(targets, report, kinds, failures)
    except (OSError, KeyError, TypeError, ValueError, IndexError, ReportError) as error:
        print(f"check_floorplan: cannot check {arguments.report}: {type(error).__name__} {error}", file=sys.stderr)
        return 2
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: FAIL" if failures else "check_floorplan: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
