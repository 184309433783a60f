"""Windows of the top judged by sign-off's drc draws"""

import argparse
import hashlib
import json
import math
import multiprocessing
import os
import re
import shutil
import sys

import klayout.db as db
import numpy as np

# sign-off's drc cuts the die into a grid of windows at most this size and writes each window drawn with every shape
# that touches it grown by the margin
WINDOW_UM = 10.0
MARGIN_UM = 0.6
# shapes small enough to place a window by (cuts, cell shapes, short wires)
SMALL_UM = 2.0
RAN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Unreadable(Exception):
    pass


def die_outline(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        raise Unreadable(f"no DIEAREA in {def_path}")
    return [int(value) / units for value in found.groups()]


def grid(outline):
    left, bottom, right, top = outline
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (right - left, top - bottom))
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, lines + 1)


def shape_boxes(path):
    # bounding boxes of every shape of the window's file, in database units, and the unit in um
    layout = db.Layout()
    layout.read(path)
    cells = list(layout.top_cells())
    if len(cells) != 1:
        raise Unreadable(f"{path} has {len(cells)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        for shape in cells[0].shapes(index).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise Unreadable(f"{path} holds no shapes")
    return np.array(boxes, dtype=np.int64), layout.dbu


def locate(job):
    # the one window whose grown square every shape touches but those of the nearest tap, which lie in one small box
    path, xs, ys = job
    boxes, unit = shape_boxes(path)
    small_size = round(SMALL_UM / unit)
    small = boxes[((boxes[:, 2] - boxes[:, 0]) < small_size) & ((boxes[:, 3] - boxes[:, 1]) < small_size)]
    if len(small) == 0:
        raise Unreadable(f"{path} holds no small shapes to place it by")
    middle_x = np.median((small[:, 0] + small[:, 2]) / 2) * unit
    middle_y = np.median((small[:, 1] + small[:, 3]) / 2) * unit
    column = int(np.clip(np.searchsorted(xs, middle_x) - 1, 0, len(xs) - 2))
    line = int(np.clip(np.searchsorted(ys, middle_y) - 1, 0, len(ys) - 2))
    fits = []
    for i in range(max(0, column - 1), min(len(xs) - 1, column + 2)):
        for j in range(max(0, line - 1), min(len(ys) - 1, line + 2)):
            # grow the window and round it to the database grid, as the cut does
            left, bottom, right, top = (round(value / unit) for value in
                                        (xs[i] - MARGIN_UM, ys[j] - MARGIN_UM, xs[i + 1] + MARGIN_UM, ys[j + 1] + MARGIN_UM))
            touching = (boxes[:, 2] >= left) & (boxes[:, 0] <= right) & (boxes[:, 3] >= bottom) & (boxes[:, 1] <= top)
            outside = boxes[~touching]
            if len(outside) == 0 or (outside[:, 2].max() - outside[:, 0].min() < small_size and
                                     outside[:, 3].max() - outside[:, 1].min() < small_size):
                fits.append((i, j))
    if len(fits) != 1:
        raise Unreadable(f"{path} fits {len(fits)} windows near ({middle_x:.1f}, {middle_y:.1f}) um, not one")
    return fits[0]


def read_run(run, def_path, xs, ys, pool):
    # the windows of one draw, by column and line, after checking that its report and every window's files are there
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        raise Unreadable(f"no {report_path}")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("drc")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{report_path} has no finished drc check")
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    if report.get("inputs", {}).get(def_path) != digest:
        raise Unreadable(f"{report_path} judged another {def_path} than this one")
    counts = [RAN.search(note) for note in check.get("notes", [])]
    counts = [found for found in counts if found]
    total = (len(xs) - 1) * (len(ys) - 1)
    if len(counts) == 1:
        drawn, windows = int(counts[0].group(1)), int(counts[0].group(2))
    elif not counts:
        drawn, windows = total, total
    else:
        raise Unreadable(f"{report_path} gives the drc window count {len(counts)} times")
    if windows != total:
        raise Unreadable(f"{report_path} counts {windows} windows, the die's grid {total}")

    folder = os.path.join(run, "drc")
    listed = {name for name in os.listdir(folder) if name.startswith("window")} if os.path.isdir(folder) else set()
    expected = {f"window{at}{kind}" for at in range(drawn) for kind in (".gds", ".lyrdb", ".log")}
    if expected - listed:
        raise Unreadable(f"{folder} misses {', '.join(sorted(expected - listed)[:5])}")
    if {name for name in listed if re.fullmatch(r"window\d+\.(gds|lyrdb|log)", name)} - expected:
        raise Unreadable(f"{folder} holds more window files than the {drawn} its report gives")
    for at in range(drawn):
        if "DECK FINISHED" not in open(os.path.join(folder, f"window{at}.log"), errors="replace").read():
            raise Unreadable(f"{folder}/window{at}.log does not end its deck")

    jobs = [(os.path.join(folder, f"window{at}.gds"), xs, ys) for at in range(drawn)]
    found = pool.map(locate, jobs) if pool else list(map(locate, jobs))
    squares = {}
    for at, square in enumerate(found):
        if square in squares:
            raise Unreadable(f"{folder}/window{at}.gds and window{squares[square]}.gds are the same window (column {square[0]}, line {square[1]} from the south-west)")
        squares[square] = at
    return set(squares), check["status"]


def count(def_path, runs, jobs):
    outline = die_outline(def_path)
    xs, ys = grid(outline)
    columns, lines = len(xs) - 1, len(ys) - 1
    die_area = (outline[2] - outline[0]) * (outline[3] - outline[1])
    print(f"drc windows: die {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um, "
          f"{columns} x {lines} = {columns * lines} windows of {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um")
    if not runs:
        raise Unreadable("no drc run given")
    pool = multiprocessing.Pool(jobs) if jobs > 1 else None
    union, times, seen = set(), np.zeros((columns, lines), dtype=int), []
    try:
        for run in runs:
            squares, status = read_run(run, def_path, xs, ys, pool)
            same = [other for other, earlier in seen if earlier == squares]
            new = len(squares - union)
            union |= squares
            if not same:
                for i, j in squares:
                    times[i, j] += 1
            seen.append((run, squares))
            note = f", the same windows as {same[0]}" if same else ""
            print(f"drc windows: {run}: {len(squares)} windows, drc {status}, {new} not in the runs before{note}")
    finally:
        if pool:
            pool.close()

    # share of the die's area, each window counted once
    area = sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in union)
    draws = len({frozenset(squares) for _, squares in seen})
    print(f"drc windows: {draws} distinct draws judged {len(union)} of {columns * lines} windows, "
          f"{100 * area / die_area:.1f}% of the die's area; {columns * lines - len(union)} windows were judged by none")

    # map of the die from the north edge, each window marked by how many distinct draws judged it
    print("drc windows: map, north at the top, '.' for a window that no draw judged")
    for j in reversed(range(lines)):
        print("drc windows:   " + "".join("." if times[i, j] == 0 else str(min(times[i, j], 9)) for i in range(columns)))
    return union


def selftest(folder, def_path, run, jobs):
    # copies of a good draw, each of which must fail: one without a window's GDS, one with a window given twice
    cases = {"missing": "misses window5.gds", "twice": "are the same window"}
    passed = True
    for case, expected in cases.items():
        bad = os.path.join(folder, case)
        os.makedirs(os.path.join(bad, "drc"), exist_ok=True)
        for name in os.listdir(os.path.join(bad, "drc")):
            os.remove(os.path.join(bad, "drc", name))
        shutil.copy(os.path.join(run, "report.json"), os.path.join(bad, "report.json"))
        source = os.path.join(run, "drc")
        for name in os.listdir(source):
            if name.startswith("window"):
                os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(bad, "drc", name))
        if case == "missing":
            os.remove(os.path.join(bad, "drc", "window5.gds"))
        else:
            os.remove(os.path.join(bad, "drc", "window5.gds"))
            os.symlink(os.path.abspath(os.path.join(source, "window6.gds")), os.path.join(bad, "drc", "window5.gds"))
        print(f"drc windows selftest: {case}: {bad}")
        try:
            count(def_path, [bad], jobs)
        except Unreadable as error:
            print(f"drc windows: FAIL {error}")
            if expected in str(error):
                print(f"drc windows selftest: {case} failed as expected")
                continue
        print(f"drc windows selftest: {case} did not fail with '{expected}'")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF that the draws judged")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--selftest", metavar="FOLDER", help="write bad copies of the first run here and expect failures")
    parser.add_argument("runs", nargs="*", help="sign-off output folders, each with report.json and drc/")
    args = parser.parse_args()
    if args.selftest:
        if not args.runs:
            sys.exit("drc windows selftest: give a good run to copy")
        sys.exit(0 if selftest(args.selftest, args.def_path, args.runs[0], args.jobs) else 1)
    try:
        count(args.def_path, args.runs, args.jobs)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"drc windows: FAIL {error}")
        sys.exit(1)
    print("drc windows: PASS")


if __name__ == "__main__":
    main()
