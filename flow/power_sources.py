"""Supply feed points for sign-off"""

import re
import sys

# top grid, as flow/rmp_top/settings.tcl builds it
CORE_X = 0.864
M7_PITCH, M7_OFFSET, M7_WIDTH, M7_SPACING = 10.8, 2.0, 0.544, 0.192
M9_PITCH, M9_OFFSET, M9_WIDTH, M9_SPACING = 21.6, 4.0, 1.6, 1.2
DIE_WIDTH, DIE_HEIGHT = 431.136, 101.52
PARTITION_X = 133.92

# bumps: two rows, VDD and VSS alternating along each row and from row to row, a 16 um pad on each
BUMP_ROWS = [DIE_HEIGHT / 4, 3 * DIE_HEIGHT / 4]
PAD_POINTS = [-8.0, -4.0, 0.0, 4.0, 8.0]


def table(points, layer):
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        for start in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines)


def partition(lef_path):
    # feed each M6 pin where a top M7 strap of its net crosses it over u_chan0
    text = open(lef_path).read()
    points = {}
    for net, first in (("VDD", CORE_X + M7_OFFSET + M7_WIDTH / 2),
                       ("VSS", CORE_X + M7_OFFSET + 1.5 * M7_WIDTH + M7_SPACING)):
        body = re.search(rf"PIN {net}\b(.*?)END {net}", text, re.S).group(1)
        rects = [[float(value) for value in rect.split()] for rect in re.findall(r"RECT ([-\d. ]+);", body)]
        west, east = min(rect[0] for rect in rects), max(rect[2] for rect in rects)
        crossings = [first + index * M7_PITCH - PARTITION_X for index in range(int(DIE_WIDTH / M7_PITCH) + 1)]
        xs = [x for x in crossings if west < x < east]
        ys = sorted({(rect[1] + rect[3]) / 2 for rect in rects})
        points[net] = [(x, y) for y in ys for x in xs]
    return table(points, "M6")


def top():
    # each bump lands on the M9 strap of its net under it
    vdd = CORE_X + M9_OFFSET + M9_WIDTH / 2
    vss = vdd + M9_WIDTH + M9_SPACING
    straps = int((DIE_WIDTH - CORE_X - vss - M9_WIDTH / 2) / M9_PITCH) + 1
    points = {"VDD": [], "VSS": []}
    for row, y in enumerate(BUMP_ROWS):
        for index in range(straps):
            net = "VDD" if (index + row) % 2 == 0 else "VSS"
            x = (vdd if net == "VDD" else vss) + index * M9_PITCH
            points[net] += [(x, y + step) for step in PAD_POINTS]
    return table(points, "M9")


if __name__ == "__main__":
    if sys.argv[1:2] == ["rmp_chan"]:
        print(partition(sys.argv[2]))
    elif sys.argv[1:2] == ["rmp_top"]:
        print(top())
    else:
        sys.exit("usage: power_sources.py rmp_chan LEF | rmp_top")
