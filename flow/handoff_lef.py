"""Hand-off abstract of a level"""

import argparse
import re
import sys

ROUTING = [f"M{index}" for index in range(1, 10)]


def parse_rects(body):
    layer, shapes = None, {}
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if found:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return shapes


def crosses(rect, bottom, top):
    return rect[1] < top and rect[3] > bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--full", nargs="*", default=[], help="layers blocked over the whole outline")
    parser.add_argument("--band", nargs=2, type=float, help="bottom and top of the M6 band that must stay free")
    parser.add_argument("--supply-layer", required=True, help="layer of the VDD and VSS pins")
    args = parser.parse_args()
    text = open(args.abstract).read()
    failures = []

    # outline and obstructions as written
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obs:
        sys.exit("handoff lef: no OBS section in " + args.abstract)
    shapes = parse_rects(obs.group(1))

    # supply pins on the expected layer
    for net in ("VDD", "VSS"):
        pin = re.search(rf"\n  PIN {net}\n(.*?)\n  END {net}\n", text, re.S)
        layers = parse_rects(pin.group(1)) if pin else {}
        if list(layers) != [args.supply_layer]:
            failures.append(f"{net} pins lie on {sorted(layers) or 'nothing'}, not {args.supply_layer} alone")
        else:
            print(f"handoff lef: {net} has {len(layers[args.supply_layer])} pin shapes on {args.supply_layer}")

    # keep the band free where the level leaves it to the next one up
    if args.band:
        bottom, top = args.band
        blocked = [rect for rect in shapes.get("M6", []) if crosses(rect, bottom, top)]
        for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
            blocked += [rect for rect in parse_rects(body).get("M6", []) if crosses(rect, bottom, top)]
        if blocked:
            failures.append(f"{len(blocked)} M6 shapes lie in the band from {bottom} to {top} um, such as {blocked[0]}")
        else:
            print(f"handoff lef: M6 free from y = {bottom} to {top} um")

    # block whole layers, keep the shapes of the others, drop the implant layers
    lines = ["  OBS"]
    for layer in ROUTING:
        if layer in args.full:
            lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width:g} {height:g} ;"]
            print(f"handoff lef: {layer} blocked over the whole outline")
        elif layer in shapes:
            lines.append(f"    LAYER {layer} ;")
            lines += [f"     RECT  {' '.join(f'{value:g}' for value in rect)} ;" for rect in shapes[layer]]
            print(f"handoff lef: {layer} keeps {len(shapes[layer])} obstruction shapes")
    lines.append("  END")
    dropped = sorted(layer for layer in shapes if layer not in ROUTING)
    print(f"handoff lef: implant layers left out: {', '.join(dropped) or 'none'}")

    if failures:
        for failure in failures:
            print("handoff lef: FAIL " + failure)
        sys.exit(1)
    body = text[:obs.start()] + "\n" + "\n".join(lines) + "\n" + text[obs.end():]
    body = re.sub(r"^# generated-by.*\n", "", body)
    with open(args.output, "w") as out:
        out.write(body)
    print(f"handoff lef: wrote {args.output}")


if __name__ == "__main__":
    main()
