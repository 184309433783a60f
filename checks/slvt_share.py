#!/usr/bin/env python3
"""SLVT share check."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class Unreadable(Exception):
    pass


def def_masters(text):
    """Masters of the COMPONENTS section of a DEF, checked against its declared count."""
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component '{statement.strip()[:80]}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise Unreadable(f"{len(masters)} components read, {declared} declared")
    return masters


def verilog_masters(text):
    """Cell types of the instances of a gate-level netlist, its modules expanded from the top."""
    contents = {}
    current = None
    for line in text.splitlines():
        header = re.match(r"^\s*module\s+(\S+?)\s*[(;#]", line)
        if header:
            current = contents.setdefault(header.group(1), [])
            continue
        if re.match(r"^\s*endmodule", line):
            current = None
            continue
        found = INSTANCE.match(line)
        if current is not None and found and found.group(1) not in VERILOG_WORDS:
            current.append(found.group(1))
    used = {m for types in contents.values() for m in types}
    tops = [name for name in contents if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{len(tops)} top modules")

    def expand(name, depth):
        if depth > 50:
            raise Unreadable(f"module {name} nests too deep")
        for kind in contents[name]:
            if kind in contents:
                yield from expand(kind, depth + 1)
            else:
                yield kind

    return list(expand(tops[0], 0))


def share(path):
    """Share of SLVT cells among the standard cells with a function, taps and fillers aside."""
    text = path.read_text()
    masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
    cells = [m for m in masters if CELL.search(m) and not PHYSICAL.match(m)]
    if not cells:
        raise Unreadable("no standard cells found")
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    others = len(masters) - len(cells)
    return slvt, len(cells), others


def check(path, limit):
    print(f"slvt share: reading {path}")
    try:
        slvt, cells, others = share(path)
    except (OSError, Unreadable) as problem:
        print(f"slvt share: cannot read {path}: {problem}")
        return False
    percent = 100.0 * slvt / cells
    verdict = percent <= limit
    print(f"slvt share: {slvt} SLVT of {cells} cells, {percent:.2f}% against at most {limit:.0f}% "
          f"({others} taps, fillers and macros not counted): {'pass' if verdict else 'over the limit'}")
    return verdict


def selftest(folder):
    """Fake databases whose verdicts are known."""
    folder.mkdir(parents=True, exist_ok=True)
    header = "VERSION 5.8 ;\nDESIGN fake ;\n"

    def write_def(name, masters, declared=None):
        lines = [f"    - u{i} {m} + PLACED ( 0 0 ) N ;" for i, m in enumerate(masters)]
        count = len(masters) if declared is None else declared
        path = folder / name
        path.write_text(header + f"COMPONENTS {count} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")
        return path

    cases = [
        # 24 of 100, with taps that would lower the share if they were counted
        (write_def("under.def", ["INVx1_ASAP7_75t_SL"] * 24 + ["INVx1_ASAP7_75t_L"] * 76
                   + ["TAPCELL_ASAP7_75t_L"] * 50), True),
        (write_def("over.def", ["NAND2xp5_ASAP7_75t_SL"] * 26 + ["NAND2xp5_ASAP7_75t_L"] * 74
                   + ["TAPCELL_ASAP7_75t_L"] * 50), False),
        (write_def("miscounted.def", ["INVx1_ASAP7_75t_L"] * 10, declared=11), False),
        (write_def("empty.def", []), False),
        (folder / "missing.def", False),
    ]
    truncated = folder / "truncated.def"
    truncated.write_text(header + "COMPONENTS 2 ;\n    - u0 INVx1_ASAP7_75t_L ;\n    u1 broken ;\n")
    cases.append((truncated, False))

    right = 0
    for path, expected in cases:
        verdict = check(path, LIMIT_PCT)
        outcome = "as expected" if verdict == expected else "WRONG"
        print(f"slvt share selftest: {path.name} {'passes' if verdict else 'fails'}, {outcome}")
        right += verdict == expected
    print(f"slvt share selftest: {right} of {len(cases)} verdicts right")
    return right == len(cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="*", type=Path, help="DEF databases or flat Verilog netlists")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--selftest", type=Path, metavar="FOLDER", help="judge fake inputs written to FOLDER")
    args = parser.parse_args()

    if args.selftest:
        passed = selftest(args.selftest)
        print(f"slvt share selftest: {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)
    if not args.inputs:
        print("slvt share: no input given")
        print("slvt share: FAIL")
        sys.exit(1)
    passed = all([check(path, args.limit) for path in args.inputs])
    print(f"slvt share: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
