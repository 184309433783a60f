"""Cut spacing between the top and its partitions"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from abstract_compact import placed_cuts  # noqa: E402


def placements(path, macro):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    found = re.findall(rf"\n\s*- (\S+) {re.escape(macro)}\b[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    places = {}
    for name, x, y, orient in found:
        if orient != "N":
            sys.exit(f"edge cuts: FAIL {name} is placed {orient}, which this check does not read")
        places[name] = (int(x) / dbu, int(y) / dbu)
    return places


def die_size(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) / dbu for value in found.groups())
    if (x0, y0) != (0, 0):
        sys.exit(f"edge cuts: FAIL {path} has its die's corner at {x0} {y0}, not at 0 0")
    return x1, y1


def plant(args, places, width, height):
    block = placed_cuts(args.block_def, args.tech_lef, ["V4"])["V4"]
    west = sorted(rect for rect in block if rect[0] < args.ring and args.ring < rect[1] < height - args.ring)
    if not west:
        sys.exit(f"edge cuts: no V4 cut near the west edge of {args.block_def} to plant beside")
    name, (ox, oy) = sorted(places.items())[0]
    rect = west[0]
    text = open(args.top_def).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    x = round((rect[0] + ox - 0.024 - 0.012) * dbu)
    y = round(((rect[1] + rect[3]) / 2 + oy) * dbu)
    count = re.search(r"\nNETS (\d+) ;", text)
    extra = f"\n- edge_cuts_selftest + ROUTED M4 ( {x} {y} ) VIA45 ;"
    text = text[:count.start()] + f"\nNETS {int(count.group(1)) + 1} ;" + extra + text[count.end():]
    with open(args.plant, "w") as out:
        out.write(text)
    print(f"edge cuts: planted a VIA45 at {x / dbu:.3f} {y / dbu:.3f} um, 24 nm west of a V4 cut of {name}, "
          f"in {args.plant}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("block_def")
    parser.add_argument("macro")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--spacing", nargs="*", default=["V3=0.027", "V4=0.033", "V5=0.033"],
                        help="least spacing of each cut layer, LAYER=UM")
    parser.add_argument("--ring", type=float, default=2.0)
    parser.add_argument("--plant", help="write the self-test's bad copy of the top's DEF here and stop")
    args = parser.parse_args()
    spacing = {}
    for item in args.spacing:
        layer, _, value = item.partition("=")
        spacing[layer] = float(value)
    args.layers = list(spacing)

    places = placements(args.top_def, args.macro)
    if not places:
        sys.exit(f"edge cuts: FAIL no placed {args.macro} in {args.top_def}")
    width, height = die_size(args.block_def)
    if args.plant:
        plant(args, places, width, height)
        return
    top = placed_cuts(args.top_def, args.tech_lef, args.layers)
    block = placed_cuts(args.block_def, args.tech_lef, args.layers)
    cell = 0.5
    failures = 0
    for layer in args.layers:
        if not top[layer] or not block[layer]:
            print(f"edge cuts: FAIL no {layer} cut read from {'the top' if not top[layer] else 'the block'}")
            failures += 1
            continue
        grid = collections.defaultdict(list)
        near = 0
        for name, (ox, oy) in sorted(places.items()):
            for rect in block[layer]:
                if min(rect[0], rect[1], width - rect[2], height - rect[3]) < args.ring:
                    moved = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
                    grid[(int(moved[0] // cell), int(moved[1] // cell))].append((name, moved))
                    near += 1
        closest, pairs, bad = None, 0, []
        for rect in top[layer]:
            gx, gy = int(rect[0] // cell), int(rect[1] // cell)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for name, other in grid.get((gx + dx, gy + dy), []):
                        pairs += 1
                        sx = max(other[0] - rect[2], rect[0] - other[2], 0.0)
                        sy = max(other[1] - rect[3], rect[1] - other[3], 0.0)
                        gap = (sx * sx + sy * sy) ** 0.5
                        closest = gap if closest is None else min(closest, gap)
                        if gap < spacing[layer] - 1e-6:
                            bad.append((gap, name, rect))
        shown = "none" if closest is None else f"{closest * 1000:.1f} nm"
        print(f"edge cuts: {layer}: {len(top[layer])} top cuts against {near} partition cuts near the edges of "
              f"{len(places)} instances, {pairs} pairs within reach, closest {shown}, {len(bad)} under "
              f"{spacing[layer] * 1000:.0f} nm")
        for gap, name, rect in sorted(bad)[:20]:
            print(f"edge cuts: {layer} cut of the top at {rect[0]:.3f} {rect[1]:.3f} um lies {gap * 1000:.1f} nm from "
                  f"a cut of {name}")
        failures += len(bad)
    print("edge cuts: PASS" if failures == 0 else "edge cuts: FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
