#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

CORNERS = ("SS", "FF")


class SourceError(Exception):
    pass


def check_items(report, check):
    if check not in report["checks"]:
        raise SourceError(f"the sign-off report has no check {check}")
    return {item["name"]: item for item in report["checks"][check]["items"]}


def item_text(items, name):
    if name not in items:
        raise SourceError(f"the sign-off report has no item {name}")
    return items[name]["text"]


def leading_number(text, name):
    match = re.match(r"\s*(-?[\d.]+)", text)
    if not match:
        raise SourceError(f"{name}: no figure in '{text}'")
    return float(match.group(1))


def figure(report, name):
    if name not in report["figures"]:
        raise SourceError(f"the sign-off report has no figure {name}")
    return float(report["figures"][name])


def read_summary(path):
    """{corner: (registers, macros, lead)} from the fill stage's summary, in ps."""
    arrivals = {}
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    block = re.search(r"corner\s+registers\s+macros\s+macro lead.*?\n(.*?)\(ps\)", text, re.DOTALL)
    if not block:
        raise SourceError(f"{path} has no clock arrival table")
    for line in block.group(1).splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] in ("slow", "fast"):
            arrivals["SS" if fields[0] == "slow" else "FF"] = tuple(float(value) for value in fields[1:4])
    if set(arrivals) != set(CORNERS):
        raise SourceError(f"{path} lacks a corner in its clock arrival table")
    return arrivals


def read_chains(path):
    lengths = collections.Counter()
    clocks = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            lengths[int(fields[0])] += 1
            clocks[int(fields[0])] = fields[2]
    if not lengths:
        raise SourceError(f"{path} lists no chain")
    return lengths, clocks


def read_pins(path):
    edges = collections.defaultdict(lambda: {"count": 0, "layers": set()})
    with open(path, encoding="utf-8") as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        edges[row["edge"]]["count"] += 1
        edges[row["edge"]]["layers"].add(row["layer"])
    if not edges:
        raise SourceError(f"{path} lists no pin")
    return edges


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' table of measured figures.")
    parser.add_argument("--report", required=True, help="report.json of the full sign-off run")
    parser.add_argument("--summary", required=True, help="final_summary.rpt of the fill stage")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the scan stage")
    parser.add_argument("--pins", required=True, help="the pin table written by scripts/pin_order.tcl")
    parser.add_argument("--run", required=True, help="the run the figures come from, as the runs table names it")
    parser.add_argument("--table", required=True, help="rst file to write")
    arguments = parser.parse_args()

    rows = []
    try:
        with open(arguments.report, encoding="utf-8") as handle:
            report = json.load(handle)

        # OUTLINE AND PINS
        rows.append(("Core", f"{figure(report, 'core_width_um'):.3f} x {figure(report, 'core_height_um'):.3f} um"))
        rows.append(("Die", f"{figure(report, 'die_width_um'):.3f} x {figure(report, 'die_height_um'):.3f} um"))
        edges = read_pins(arguments.pins)
        for edge in ("west", "east", "south", "north"):
            if edge in edges:
                rows.append((f"Pins on the {edge} edge",
                             f"{edges[edge]['count']}, on {' and '.join(sorted(edges[edge]['layers']))}"))
            else:
                rows.append((f"Pins on the {edge} edge", "none"))

        # CLOCKS
        summary = read_summary(arguments.summary)
        clocks = check_items(report, "clocks")
        for corner in CORNERS:
            latency = 1000 * figure(report, f"clock_arrival_core_clk_func_{corner}_ns")
            ring = 1000 * figure(report, f"clock_arrival_ring_clk_func_{corner}_ns")
            rows.append((f"Mean register clock arrival at {corner}", f"core_clk {latency:.1f} ps, ring_clk {ring:.1f} ps"))
        for corner in CORNERS:
            registers, macros, lead = summary[corner]
            rows.append((f"Macro branch lead at {corner}", f"{lead:.1f} ps (macros {macros:.1f} ps, registers {registers:.1f} ps)"))
        for corner in CORNERS:
            text = item_text(clocks, f"port_skew/func/{corner}/core_clk")
            skew = 1000 * leading_number(text, "port skew")
            limit = re.search(r"at most ([\d.]+)", text)
            if not limit:
                raise SourceError(f"no limit in '{text}'")
            rows.append((f"Port register skew on core_clk at {corner}",
                         f"{skew:.1f} ps from the mean, limit {1000 * float(limit.group(1)):.1f} ps"))

        # TIMING
        for corner in CORNERS:
            rows.append((f"Worst slack in func at {corner}",
                         f"setup {1000 * figure(report, f'setup_slack_func_{corner}_ns'):+.1f} ps, "
                         f"hold {1000 * figure(report, f'hold_slack_func_{corner}_ns'):+.1f} ps"))

        # POWER
        ir = check_items(report, "ir")
        for rail in ("VDD", "VSS"):
            drop = leading_number(item_text(ir, f"drop/{rail}"), f"drop/{rail}")
            rows.append((f"Static IR drop on {rail}", f"{drop:.3f}% of the supply, {3.0 - drop:.3f}% of the 3% left"))
        rows.append(("Workload power at TT",
                     f"{figure(report, 'power_mw'):.1f} mW, of which macros {figure(report, 'macro_power_mw'):.1f} mW "
                     f"and clock {figure(report, 'clock_power_mw'):.1f} mW"))

        # SCAN
        lengths, chain_clocks = read_chains(arguments.chains)
        groups = collections.defaultdict(list)
        for chain in sorted(lengths):
            groups[(lengths[chain], chain_clocks[chain])].append(chain)
        described = []
        for (length, clock), chains in sorted(groups.items(), key=lambda entry: entry[1][0]):
            names = f"chains {chains[0]} to {chains[-1]}" if len(chains) > 1 else f"chain {chains[0]}"
            described.append(f"{names} of {length} flops on {clock}")
        rows.append(("Scan chains", f"{len(lengths)} chains: " + ", ".join(described)))
    except (OSError, KeyError, ValueError, IndexError, SourceError) as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 2

    lines = [".. Generated by make handoff-docs (scripts/integration_figures.py) from the sign-off report, "
             "the fill stage's summary, the chain list and the pin table.", "",
             f".. list-table:: Measured figures, {arguments.run}", "   :header-rows: 1", "",
             "   * - Figure", "     - Value"]
    for name, value in rows:
        lines += [f"   * - {name}", f"     - {value}"]
    with open(arguments.table, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"integration_figures: {len(rows)} figures of {arguments.run} written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
