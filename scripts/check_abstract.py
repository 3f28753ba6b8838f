#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys

# Setup and hold in the abstract are copied from the block's own paths. Its clock to
# output adds the chip's load at the output driver and leaves out the resistance of the
# wire from the driver to the pin, which was worth up to 13 ps on the longest output
# wire at 5 fF in run 05.
TOLERANCE_PS = {"setup": 2.0, "hold": 2.0, "clock to output": 15.0}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
RESETS = ("The block bounds the resets by a maximum delay that ignores clock latency. "
          "The abstract turns that into a setup check that counts the clock insertion, "
          "so the two are not comparable.")
HELD = "Held low by case analysis, so neither view has an arc."
GROUPS = [
    ("input", "``wr_*``", ["wr_valid", "wr_fanout*", "wr_cell*"], None),
    ("input", "``rdN_req_*``", ["rd*_req_valid", "rd*_req_handle*"], None),
    ("input", "``ring_in_*``", ["ring_in_*"], None),
    ("input", "``scan_in``", ["scan_in*"], None),
    ("input", "``scan_en``", ["scan_en"], HELD),
    ("input", "resets", ["core_rst_n", "ring_rst_n"], RESETS),
    ("output", "``wr_*``", ["wr_ready", "wr_resp_*"], None),
    ("output", "``rdN_req_ready``", ["rd*_req_ready"], None),
    ("output", "``rdN_resp_*``", ["rd*_resp_*"], None),
    ("output", "``ring_out_*``", ["ring_out_*"], None),
    ("output", "``scan_out``", ["scan_out*"], None),
]


class FigureError(Exception):
    pass


def read_figures(path):
    """{view: {port: (direction, figures)}} with figures in Liberty terms, in ps."""
    views = {}
    with open(path, encoding="utf-8") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["direction"] not in ("input", "output"):
                continue
            period = float(row["period_ps"])
            setup = None if row["setup_slack_ps"] == "none" else float(row["setup_slack_ps"])
            hold = None if row["hold_slack_ps"] == "none" else float(row["hold_slack_ps"])
            if row["direction"] == "input":
                figures = {"setup": None if setup is None else period - setup,
                           "hold": None if hold is None else -hold}
            else:
                figures = {"clock to output": None if setup is None else period - setup,
                           "clock to output, min": hold}
            views.setdefault(row["view"], {})[row["port"]] = (row["direction"], figures)
    if not views:
        raise FigureError(f"{path} holds no figures")
    return views


def group_of(port, direction):
    for number, (group_direction, _label, patterns, _note) in enumerate(GROUPS):
        if group_direction == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return number
    raise FigureError(f"port {port} belongs to no group")


def worst(values, figure):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values) if figure == "clock to output, min" else max(values)


def text(value):
    return "" if value is None else f"{value:.1f}"


def compare(corner, block_path, abstract_path, failures):
    block_views = read_figures(block_path)
    abstract_views = read_figures(abstract_path)
    for view, path in (("block", block_path), ("block_derated", block_path)):
        if view not in block_views:
            raise FigureError(f"{path} has no {view} figures")
    if "abstract" not in abstract_views:
        raise FigureError(f"{abstract_path} has no abstract figures")
    block = block_views["block"]
    derated = block_views["block_derated"]
    abstract = abstract_views["abstract"]
    missing = sorted(set(block) - set(abstract))
    if missing:
        raise FigureError(f"the abstract lacks the ports {', '.join(missing[:5])}")
    # The supplies appear in the abstract as plain input pins without arcs
    extra = sorted(set(abstract) - set(block))
    timed = [port for port in extra if any(value is not None for value in abstract[port][1].values())]
    if timed:
        raise FigureError(f"the abstract has timed pins that the block lacks: {', '.join(timed[:5])}")
    if extra:
        print(f"{CORNER_NAMES[corner]}: pins of the abstract without arcs and without a block port: {', '.join(extra)}")

    rows = []
    for number, (direction, label, _patterns, note) in enumerate(GROUPS):
        ports = [port for port, (port_direction, _) in block.items() if group_of(port, port_direction) == number]
        if not ports:
            raise FigureError(f"no port in the group {label} ({direction})")
        figures = ["setup", "hold"] if direction == "input" else ["clock to output", "clock to output, min"]
        for figure in figures:
            in_abstract = figure != "clock to output, min"
            compared = in_abstract and note is None
            difference = 0.0
            for port in ports if compared else []:
                ours = abstract[port][1][figure]
                theirs = block[port][1][figure]
                if (ours is None) != (theirs is None):
                    failures.append(f"{corner}: {port} {figure}: the abstract has "
                                    f"{'no check' if ours is None else text(ours) + ' ps'}, the block "
                                    f"{'no path' if theirs is None else text(theirs) + ' ps'}")
                    continue
                if ours is None:
                    continue
                if abs(ours - theirs) > abs(difference):
                    difference = ours - theirs
                if abs(ours - theirs) > TOLERANCE_PS[figure]:
                    failures.append(f"{corner}: {port} {figure}: abstract {ours:.1f} ps, "
                                    f"block {theirs:.1f} ps, {ours - theirs:+.1f} ps")
            if not in_abstract:
                remark = "the abstract has one clock to output for both"
            elif note is not None:
                remark = "not compared"
            else:
                remark = f"{difference + 0.0:+.1f}".replace("-0.0", "+0.0")
            shown = note is not HELD
            rows.append([
                f"{label} {'in' if direction == 'input' else 'out'}",
                figure,
                text(worst([abstract[port][1][figure] for port in ports], figure)) if in_abstract and shown else "",
                text(worst([block[port][1][figure] for port in ports], figure)) if shown else "",
                text(worst([derated[port][1][figure] for port in ports], figure)) if shown else "",
                remark,
            ])
    return rows


def write_table(path, tables, run):
    lines = [".. Generated by make handoff-docs (scripts/check_abstract.py) from build/checks/abstract.", ""]
    for corner, rows in tables:
        source = f", {run}" if run else ""
        lines += [f".. list-table:: Abstract against the block at {CORNER_NAMES[corner]}{source} (ps)",
                  "   :header-rows: 1", "",
                  "   * - Ports", "     - Figure", "     - Abstract", "     - Block",
                  "     - Block with 5% OCV", "     - Largest port difference or remark"]
        for row in rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        lines.append("")
    notes = [f"- {label} {'in' if direction == 'input' else 'out'}: {note}" for direction, label, _, note in GROUPS if note]
    lines += ["Groups that are not compared:", ""] + notes + [""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty abstract with the block's own port timing.")
    parser.add_argument("pairs", nargs="+", metavar="CORNER:BLOCK:ABSTRACT",
                        help="corner (slow or fast), the block's and the abstract's figures from scripts/abstract_timing.tcl")
    parser.add_argument("--table", help="rst table to write")
    parser.add_argument("--run", help="the run the views come from, named in the table")
    arguments = parser.parse_args()

    failures = []
    tables = []
    try:
        for pair in arguments.pairs:
            corner, block_path, abstract_path = pair.split(":")
            if corner not in CORNER_NAMES:
                raise FigureError(f"unknown corner {corner}")
            rows = compare(corner, block_path, abstract_path, failures)
            tables.append((corner, rows))
            print(f"{CORNER_NAMES[corner]} corner")
            for row in rows:
                print(f"  {row[0]:<22} {row[1]:<21} abstract {row[2]:>12}  block {row[3]:>8}  "
                      f"with OCV {row[4]:>8}  difference {row[5]:>6}")
    except (OSError, KeyError, ValueError, FigureError) as error:
        print(f"check_abstract: cannot compare: {error}", file=sys.stderr)
        return 2
    if arguments.table:
        write_table(arguments.table, tables, arguments.run)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"check_abstract: {'FAIL' if failures else 'PASS'} (tolerance "
          + ", ".join(f"{figure} {limit:.0f} ps" for figure, limit in TOLERANCE_PS.items()) + ")")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
