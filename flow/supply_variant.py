"""Sign-off configuration of the top fed at some of its bump rows"""

import os
import re
import sys

import power_sources


def without_sources(text):
    # the configuration without its feed points (the sources arrays of its [power] table)
    kept = []
    inside = False
    for line in text.split("\n"):
        if re.match(r"sources\.\w+ = \[", line):
            inside = not line.rstrip().endswith("]")
            continue
        if inside:
            inside = line.strip() != "]"
            continue
        kept.append(line)
    if inside:
        sys.exit("supply variant: a sources array does not end")
    return "\n".join(kept)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: supply_variant.py CONFIG TOP_DEF ROWS OUT_DIR")
    config, def_path, rows, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    text = open(config).read()
    found = re.search(r"^include = \[(.*)\]$", text, re.M)
    if not found:
        sys.exit(f"supply variant: no include line in {config}")
    includes = re.findall(r'"([^"]+)"', found.group(1))

    # copy the included file that holds the feed points, without them
    replaced = 0
    for index, name in enumerate(includes):
        included = open(name).read()
        if not re.search(r"^sources\.", included, re.M):
            continue
        copy = os.path.join(out_dir, os.path.basename(name))
        open(copy, "w").write(f"# {name} without its feed points, written by flow/supply_variant.py\n"
                              + without_sources(included))
        includes[index] = copy
        replaced += 1
    if replaced != 1:
        sys.exit(f"supply variant: {replaced} included files hold feed points, expected one")

    # feed points of the rows asked for
    row_list = [int(row) for row in rows.split(",")]
    sources = os.path.join(out_dir, "supply.toml")
    points = power_sources.top(def_path, row_list)
    open(sources, "w").write(f"# bump rows {rows} of {len(power_sources.BUMP_ROWS)}, written by "
                             f"flow/supply_variant.py from {def_path}\n{points}\n")
    includes.append(sources)

    # the configuration itself, under its own name so that its reports keep it
    line = "include = [" + ", ".join(f'"{name}"' for name in includes) + "]"
    variant = os.path.join(out_dir, os.path.basename(config))
    open(variant, "w").write(f"# {config} fed at bump rows {rows}, written by flow/supply_variant.py\n"
                             + text[:found.start()] + line + text[found.end():])
    count = points.count('["')
    print(f"supply variant: {variant} with {count} feed points on rows {rows}")


if __name__ == "__main__":
    main()
