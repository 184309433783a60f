"""Compact abstract of a partition"""
import argparse
import re
import sys

RECT = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def parse_obs(body):
    order, shapes, layer = [], {}, None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;\s*$", line)
        if found:
            layer = found.group(1)
            if layer not in shapes:
                order.append(layer)
                shapes[layer] = []
            continue
        found = RECT.match(line)
        if found and layer:
            shapes[layer].append(tuple(float(value) for value in found.groups()))
            continue
        if line.strip():
            sys.exit(f"abstract compact: unparsed line in OBS: {line.strip()}")
    return order, shapes


def bbox(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def clear_pins(rects, pins, clear, vertical):
    out, touched = [], 0
    for rect in rects:
        pieces = [rect]
        for pin in pins:
            lo, hi = (1, 3) if vertical else (0, 2)
            across = (0, 2) if vertical else (1, 3)
            next_pieces = []
            for piece in pieces:
                if not (piece[0] < pin[2] and piece[2] > pin[0] and piece[1] < pin[3] and piece[3] > pin[1]):
                    next_pieces.append(piece)
                    continue
                if piece[across[0]] < pin[across[0]] or piece[across[1]] > pin[across[1]]:
                    sys.exit(f"abstract compact: obstruction {piece} is wider than the pin {pin} that it overlaps")
                touched += 1
                start, end = pin[lo] - clear, pin[hi] + clear
                if piece[lo] < start:
                    part = list(piece)
                    part[hi] = start
                    next_pieces.append(tuple(part))
                if piece[hi] > end:
                    part = list(piece)
                    part[lo] = end
                    next_pieces.append(tuple(part))
            pieces = next_pieces
        out += pieces
    return out, touched


def tech_vias(path):
    vias, name, layer = {}, None, None
    for line in open(path):
        found = re.match(r"VIA (\S+)", line)
        if found:
            name, layer = found.group(1), None
            vias[name] = []
            continue
        if name is None:
            continue
        if re.match(rf"END {re.escape(name)}\b", line):
            name = None
            continue
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if found:
            vias[name].append((layer, tuple(float(value) for value in found.groups())))
    return vias


def def_vias(text, dbu):
    vias = {}
    section = re.search(r"\nVIAS \d+ ;\n(.*?)\nEND VIAS", text, re.S)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            if entry:
                sys.exit(f"abstract compact: unparsed via definition: {entry}")
            continue
        name = entry.split()[1]
        shapes = []
        for found in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((found.group(1), tuple(int(value) / dbu for value in found.groups()[1:])))
        if "+ VIARULE" in entry:
            if "+ PATTERN" in entry:
                sys.exit(f"abstract compact: via {name} has a cut pattern, which is not read")
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry).group(2)
            cut_x, cut_y = (int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups())
            space_x, space_y = (int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups())
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            rows, cols = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", entry)
            ox, oy = (int(v) for v in origin.groups()) if origin else (0, 0)
            width, height = cols * cut_x + (cols - 1) * space_x, rows * cut_y + (rows - 1) * space_y
            for row in range(rows):
                for col in range(cols):
                    x0 = ox - width / 2 + col * (cut_x + space_x)
                    y0 = oy - height / 2 + row * (cut_y + space_y)
                    shapes.append((layers, (x0 / dbu, y0 / dbu, (x0 + cut_x) / dbu, (y0 + cut_y) / dbu)))
        elif not shapes:
            sys.exit(f"abstract compact: unparsed via definition: {entry}")
        vias[name] = shapes
    return vias


def placed_cuts(path, tech_lef, cut_layers):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    vias = tech_vias(tech_lef)
    vias.update(def_vias(text, dbu))
    cuts = {layer: [] for layer in cut_layers}
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"\n{section} \d+ ;\n(.*?)\nEND {section}", text, re.S)
        if not found:
            sys.exit(f"abstract compact: no {section} section in {path}")
        tokens = found.group(1).replace("(", " ( ").replace(")", " ) ").split()
        point, index = None, 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", ";"):
                point = None
            elif token == "RECT":
                index = tokens.index(")", index)
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if not values or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                    index = close + 1
                    continue
                if len(values) not in (2, 3):
                    sys.exit(f"abstract compact: unparsed point in {section}: {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                index = close
            elif token in vias and point is not None:
                following = tokens[index + 1] if index + 1 < len(tokens) else ""
                if following in ("S", "E", "W", "FN", "FS", "FE", "FW"):
                    sys.exit(f"abstract compact: via {token} turned {following} at {point}, which is not read")
                for layer, rect in vias[token]:
                    if layer in cuts:
                        cuts[layer].append((point[0] / dbu + rect[0], point[1] / dbu + rect[1],
                                            point[0] / dbu + rect[2], point[1] / dbu + rect[3]))
            index += 1
    return cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--merge", nargs="*", default=[], help="layers merged into one rectangle")
    parser.add_argument("--ring", type=float, required=True, help="width of the edge ring kept as written, in um")
    parser.add_argument("--pin-clear", type=float, required=True, help="length cleared past a pin's ends, in um")
    parser.add_argument("--vertical", nargs="*", default=[], help="layers whose tracks run up and down")
    parser.add_argument("--def", dest="def_file", help="the partition's DEF, for its via cuts")
    parser.add_argument("--tech-lef", help="the technology LEF, for its vias")
    parser.add_argument("--cut-layers", nargs="*", default=[], help="cut layers whose cuts near the edges are added")
    parser.add_argument("--interior", nargs="*", default=[], help="layers whose interior beyond the ring is merged")
    args = parser.parse_args()

    text = open(args.abstract).read()
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not size or not obs:
        sys.exit(f"abstract compact: no SIZE or OBS in {args.abstract}")
    width, height = float(size.group(1)), float(size.group(2))
    order, shapes = parse_obs(obs.group(1))
    for layer in args.merge + args.interior:
        if not shapes.get(layer):
            sys.exit(f"abstract compact: no {layer} obstruction in {args.abstract}")

    # clear each signal pin of the partition's own wire
    # The abstract writes that wire, the pin's net, as an obstruction of no net, and its corners then lie in the
    # end-of-line keep-out of the top's wire into the pin. No other net fits in the cleared stretch.
    head = text[:obs.start()]
    pins = {}
    for block in head.split("\n  PIN ")[1:]:
        name = block.split("\n")[0].strip()
        if name in ("VDD", "VSS"):
            continue
        for found in re.finditer(r"LAYER (\S+) ;\s*\n\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block):
            pins.setdefault(found.group(1), []).append(tuple(float(value) for value in found.groups()[1:]))
    if not pins:
        sys.exit(f"abstract compact: no signal pin shapes in {args.abstract}")
    for layer, shapes_on in pins.items():
        if layer in shapes:
            shapes[layer], touched = clear_pins(shapes[layer], shapes_on, args.pin_clear, layer in args.vertical)
            print(f"abstract compact: {layer}: {touched} obstructions on {len(shapes_on)} pins cleared "
                  f"{args.pin_clear:g} um past the pins")

    # merge what the top never reaches, keep the ring near the edges
    ring = args.ring
    lines = ["  OBS"]
    before = after = 0
    for layer in order:
        rects = shapes[layer]
        before += len(rects)
        if layer in args.merge:
            kept = [bbox(rects)]
            note = f"{len(rects)} shapes merged into {' '.join(f'{v:g}' for v in kept[0])}"
        elif layer in args.interior:
            outer = bbox(rects)
            core = (max(outer[0], ring), max(outer[1], ring), min(outer[2], width - ring), min(outer[3], height - ring))
            kept = [rect for rect in rects if not inside(rect, core)]
            note = f"{len(kept)} of {len(rects)} shapes kept within {ring:g} um of an edge, the rest under " \
                   f"{' '.join(f'{v:g}' for v in core)}"
            kept.append(core)
        else:
            kept = rects
            note = f"{len(rects)} shapes kept"
        after += len(kept)
        print(f"abstract compact: {layer}: {note}")
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(f'{value:g}' for value in rect)} ;" for rect in kept]
    # add the partition's cuts near the edges, which the abstract leaves out and the top's cuts must keep clear of
    if args.cut_layers:
        if not args.def_file or not args.tech_lef:
            sys.exit("abstract compact: --cut-layers needs --def and --tech-lef")
        cuts = placed_cuts(args.def_file, args.tech_lef, args.cut_layers)
        for layer in args.cut_layers:
            near = [rect for rect in cuts[layer]
                    if min(rect[0], rect[1], width - rect[2], height - rect[3]) < ring]
            if not cuts[layer]:
                sys.exit(f"abstract compact: no {layer} cut found in {args.def_file}")
            print(f"abstract compact: {layer}: {len(near)} of {len(cuts[layer])} cuts within {ring:g} um of an edge "
                  "added")
            after += len(near)
            lines.append(f"    LAYER {layer} ;")
            lines += [f"     RECT  {' '.join(f'{value:g}' for value in rect)} ;" for rect in near]
    lines.append("  END")
    body = text[:obs.start()] + "\n" + "\n".join(lines) + "\n" + text[obs.end():]
    with open(args.output, "w") as out:
        out.write(body)
    print(f"abstract compact: {before} obstruction rectangles, {after} written to {args.output}")


if __name__ == "__main__":
    main()
