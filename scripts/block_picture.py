#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from xml.sax.saxutils import escape

WIDTH_PX = 600
MARGIN_PX = 12
TOP_PX = 46
BOTTOM_PX = 58
BIN_UM = 2.0
FONT = 'font-family="DejaVu Sans"'

ZONE_FILLS = {
    "west": "#dbe9f6",
    "column A": "#eeeeee",
    "spine": "#fbf1d0",
    "column B": "#eeeeee",
    "east": "#dcefdc",
}
CELL_GREY = (110, 110, 110)
MAX_SHADE = 0.45
LOOP_COLOUR = "#d0103a"
REGION_COLOUR = "#7a0020"


class PictureError(Exception):
    pass


def zone_fill(zones, x):
    for zone in zones:
        if zone["x"][0] <= x < zone["x"][1]:
            return ZONE_FILLS.get(zone["name"], "#ffffff")
    return "#ffffff"


def blend(background, grey, share):
    channels = [int(background[index:index + 2], 16) for index in (1, 3, 5)]
    mixed = [round(channel + (target - channel) * share) for channel, target in zip(channels, grey)]
    return "#%02x%02x%02x" % tuple(mixed)


def macro_label(name, master):
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return ["bank " + bank.group(1)]
    copy = re.search(r"g_copy\[(\d+)\]", name)
    if copy:
        return ["dir", "copy", copy.group(1)]
    return [master]


# ImageMagick's own SVG renderer draws no stroke unless stroke-opacity is given.
def rect(x, y, width, height, fill="none", stroke=None, stroke_width=1.0):
    attributes = f'x="{x:.2f}" y="{y:.2f}" width="{width:.2f}" height="{height:.2f}" fill="{fill}"'
    if stroke:
        attributes += f' stroke="{stroke}" stroke-opacity="1" stroke-width="{stroke_width}"'
    return f"<rect {attributes}/>"


def text(x, y, content, size=11, anchor="start", bold=False):
    weight = ' font-weight="bold"' if bold else ""
    return (f'<text x="{x:.1f}" y="{y:.1f}" {FONT} font-size="{size}"{weight} fill="#000000" '
            f'text-anchor="{anchor}">{escape(content)}</text>')


def draw(data, loop, title):
    die = data["die"]
    core = data["core"]
    scale = (WIDTH_PX - 2 * MARGIN_PX) / (die[2] - die[0])
    height_px = round(TOP_PX + (die[3] - die[1]) * scale + BOTTOM_PX)

    def px(x):
        return MARGIN_PX + (x - die[0]) * scale

    def py(y):
        return TOP_PX + (die[3] - y) * scale

    def box(area, **style):
        return rect(px(area[0]), py(area[3]), (area[2] - area[0]) * scale, (area[3] - area[1]) * scale, **style)

    members = [cell for cell in data["cells"] if cell[2]]
    if loop and not members:
        raise PictureError("the database has no cells in the match_loop group")

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH_PX}" height="{height_px}" '
           f'viewBox="0 0 {WIDTH_PX} {height_px}">',
           rect(0, 0, WIDTH_PX, height_px, fill="#ffffff")]
    svg.append(text(MARGIN_PX, 18, title or data["design"], size=14, bold=True))

    # ZONES
    for zone in data["zones"]:
        left, right = zone["x"]
        svg.append(box([left, core[1], right, core[3]], fill=ZONE_FILLS.get(zone["name"], "#f4f4f4")))
        svg.append(text((px(left) + px(right)) / 2, TOP_PX - 8, zone["name"], size=11, anchor="middle"))

    # STANDARD CELL DENSITY
    # Bins are opaque blends of the zone colour and grey, drawn a little oversize, because
    # the SVG renderer leaves seams between translucent neighbours.
    counts = {}
    for x, y, member in data["cells"]:
        if loop and member:
            continue
        key = (int((x - die[0]) / BIN_UM), int((y - die[1]) / BIN_UM))
        counts[key] = counts.get(key, 0) + 1
    densest = max(counts.values()) if counts else 1
    for (column, row), count in sorted(counts.items()):
        left = die[0] + column * BIN_UM
        bottom = die[1] + row * BIN_UM
        share = MAX_SHADE * min(1.0, 0.15 + count / densest)
        background = zone_fill(data["zones"], left + BIN_UM / 2)
        svg.append(rect(px(left), py(bottom + BIN_UM), BIN_UM * scale + 0.6, BIN_UM * scale + 0.6,
                        fill=blend(background, CELL_GREY, share)))

    # MACROS
    for macro in data["macros"]:
        area = macro["box"]
        svg.append(box(area, fill="#ffffff", stroke="#303030", stroke_width=1.2))
        lines = macro_label(macro["name"], macro["master"])
        size = 12 if len(lines) == 1 else 9
        centre_x = (px(area[0]) + px(area[2])) / 2
        centre_y = (py(area[1]) + py(area[3])) / 2 - (len(lines) - 1) * size * 0.6 + size * 0.35
        for index, line in enumerate(lines):
            svg.append(text(centre_x, centre_y + index * size * 1.2, line, size=size, anchor="middle"))

    # MATCH LOOP
    if loop:
        dot = max(1.2, 0.5 * scale)
        for x, y, _ in members:
            svg.append(rect(px(x) - dot / 2, py(y) - dot / 2, dot, dot, fill=LOOP_COLOUR))
        for area in data["region"]:
            svg.append(box(area, stroke=REGION_COLOUR, stroke_width=1.5))

    # OUTLINES
    svg.append(box(die, stroke="#000000", stroke_width=1.0))
    svg.append(box(core, stroke="#606060", stroke_width=0.6))

    # SCALE BAR AND LEGEND
    bar_um = 50
    bar_y = py(die[1]) + 22
    svg.append(rect(MARGIN_PX, bar_y, bar_um * scale, 4, fill="#000000"))
    svg.append(text(MARGIN_PX, bar_y + 18, f"{bar_um} um", size=11))
    legend_x = MARGIN_PX + bar_um * scale + 30
    svg.append(rect(legend_x, bar_y - 6, 12, 10, fill=blend("#ffffff", CELL_GREY, MAX_SHADE * 0.7)))
    svg.append(text(legend_x + 17, bar_y + 3, "standard cell density", size=11))
    if loop:
        loop_x = legend_x + 170
        svg.append(rect(loop_x, bar_y - 6, 12, 10, fill=LOOP_COLOUR))
        svg.append(text(loop_x + 17, bar_y + 3, f"match loop cells ({len(members)})", size=11))
        svg.append(rect(loop_x, bar_y + 10, 12, 10, stroke=REGION_COLOUR, stroke_width=1.5))
        svg.append(text(loop_x + 17, bar_y + 19, "match_loop region", size=11))

    svg.append("</svg>")
    return "\n".join(svg)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("png")
    parser.add_argument("--loop", action="store_true")
    parser.add_argument("--title")
    args = parser.parse_args()

    try:
        with open(args.json) as handle:
            data = json.load(handle)
        if not data.get("macros") or not data.get("cells"):
            raise PictureError(f"{args.json} holds no macros or no cells")
        svg = draw(data, args.loop, args.title)
    except (OSError, ValueError, KeyError, PictureError) as error:
        print(f"block_picture: {error}", file=sys.stderr)
        return 1

    with tempfile.TemporaryDirectory() as work:
        svg_path = os.path.join(work, "picture.svg")
        with open(svg_path, "w") as handle:
            handle.write(svg)
        result = subprocess.run(["convert", svg_path, "-colors", "64", "png8:" + args.png],
                                capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        print(f"block_picture: convert gave no picture\n{result.stderr}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
