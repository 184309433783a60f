"""Broken copy of a timing view for the view check's self-test"""

import re
import sys


def block_end(text, start):
    # index just past the brace that closes the block opened at or after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_values(pattern, body, extra):
    # add extra to every number of the value tables that pattern finds
    def shift(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + extra:g}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    return re.subn(pattern, shift, body, flags=re.S)


def shorten_hold(body, extra):
    # take extra off every hold constraint table of the pin
    pieces = []
    count = 0
    position = 0
    for found in re.finditer(r"timing\(\) \{", body):
        if found.start() < position:
            continue
        end = block_end(body, found.start())
        group = body[found.start():end]
        if re.search(r"timing_type : hold_(rising|falling);", group):
            group, changed = shift_values(r"((?:rise|fall)_constraint\(\w+\) \{\s*values\()(.*?)(\);)", group, -extra)
            count += changed
        pieces.append(body[position:found.start()] + group)
        position = end
    pieces.append(body[position:])
    return "".join(pieces), count


def main():
    if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] != "hold"):
        sys.exit("usage: view_selftest.py VIEW OUT PIN PICOSECONDS [hold]")
    view, out, pin, extra = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    hold = len(sys.argv) == 6
    text = open(view).read()
    found = re.search(rf'pin\("{re.escape(pin)}"\) {{', text)
    if not found:
        sys.exit(f"view selftest: no pin {pin} in {view}")
    end = block_end(text, found.start())
    body = text[found.start():end]

    # shorten the hold checks (lengthen them for a negative time), or lengthen every clock-to-output table of the pin
    if hold:
        changed, count = shorten_hold(body, extra)
        what = "hold tables", "shorter" if extra > 0 else "longer"
    else:
        changed, count = shift_values(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", body, extra)
        what = "clock-to-output tables", "longer"
    if count == 0:
        sys.exit(f"view selftest: {pin} has no {what[0]}")
    open(out, "w").write(text[:found.start()] + changed + text[end:])
    print(f"view selftest: {count} {what[0]} of {pin} made {abs(extra):g} ps {what[1]} in {out}")


if __name__ == "__main__":
    main()
