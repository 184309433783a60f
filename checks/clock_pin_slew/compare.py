"""Partition clock pin transitions against the views' tables"""

import re
import sys
from pathlib import Path


def clock_ranges(lib_path):
    # transition range of every table of the clk pin's arcs, from the templates that they use
    text = Path(lib_path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r'index_1\("([^"]+)"\)', body)
        if variable and index:
            templates[name] = (variable.group(1), [float(value) for value in index.group(1).split(",")])
    ranges = []
    for block in re.split(r"\btiming\s*\(\s*\)\s*\{", text)[1:]:
        if not re.search(r'related_pin\s*:\s*"?clk"?\s*;', block):
            continue
        for template in re.findall(r"\w+\((template_\d+)\)", block):
            variable, index = templates.get(template, (None, None))
            if variable in ("related_pin_transition", "input_net_transition"):
                ranges.append((index[0], index[-1], index))
    return ranges


def main():
    # --limit CORNER PS holds that corner's transitions to a limit besides the view's tables
    args = sys.argv[1:]
    limits = {}
    while args[:1] == ["--limit"] and len(args) >= 3:
        limits[args[1].upper()] = float(args[2])
        args = args[3:]
    if len(args) < 2 or len(args) % 2:
        sys.exit("usage: compare.py [--limit CORNER PS ...] SLEWS.txt VIEW.lib [SLEWS.txt VIEW.lib ...]")
    failed = False
    pairs = list(zip(args[0::2], args[1::2]))
    for slews_path, lib_path in pairs:
        ranges = clock_ranges(lib_path)
        if not ranges:
            print(f"clock pin slew: no table of the clk pin's arcs in {lib_path}")
            failed = True
            continue
        low = max(first for first, _, _ in ranges)
        high = min(last for _, last, _ in ranges)
        points = sorted({value for _, _, index in ranges for value in index})
        lines = [line.split() for line in Path(slews_path).read_text().splitlines() if line.strip()]
        if not lines:
            print(f"clock pin slew: no transitions in {slews_path}")
            failed = True
        for pin, corner, slew in lines:
            slew = float(slew)
            below = max([value for value in points if value <= slew], default=None)
            above = min([value for value in points if value >= slew], default=None)
            inside = low <= slew <= high
            print(f"clock pin slew: {pin} at {corner} {slew:.1f} ps, {lib_path} tables {low:g} to {high:g} ps, "
                  f"points {below:g} and {above:g}" if inside else
                  f"clock pin slew: {pin} at {corner} {slew:.1f} ps, outside {low:g} to {high:g} ps of {lib_path}")
            failed |= not inside
            limit = limits.get(corner.upper())
            if limit is not None:
                print(f"clock pin slew: {pin} at {corner} {slew:.1f} ps, limit {limit:g} ps"
                      + ("" if slew <= limit else ", over the limit"))
                failed |= slew > limit
    for corner in limits:
        if not any(line.split()[1].upper() == corner for path, _ in pairs
                   for line in Path(path).read_text().splitlines() if len(line.split()) == 3):
            print(f"clock pin slew: no transition at {corner} to hold to its limit")
            failed = True
    print("clock pin slew: FAIL" if failed else "clock pin slew: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
