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


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: view_selftest.py VIEW OUT PIN PICOSECONDS")
    view, out, pin, extra = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    text = open(view).read()
    found = re.search(rf'pin\("{re.escape(pin)}"\) {{', text)
    if not found:
        sys.exit(f"view selftest: no pin {pin} in {view}")
    end = block_end(text, found.start())
    body = text[found.start():end]

    # lengthen every clock-to-output table of the pin
    def lengthen(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + extra:g}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    changed, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", lengthen, body, flags=re.S)
    if count == 0:
        sys.exit(f"view selftest: {pin} has no clock-to-output table")
    open(out, "w").write(text[:found.start()] + changed + text[end:])
    print(f"view selftest: {count} tables of {pin} made {extra:g} ps longer in {out}")


if __name__ == "__main__":
    main()
