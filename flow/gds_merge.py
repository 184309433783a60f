"""GDS merge"""

import argparse
import pathlib
import re
import sys

import klayout.db as db

PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram7_256x32.lef", "fakeram7_64x28.lef", "fakeram_256x64.lef"]
KIT_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
BLACK_BOXES = ["fakeram7_256x32", "fakeram7_64x28", "fakeram_256x64"]


def progress(text):
    print(f"gds merge: {text}", flush=True)


def def_options(block_lefs):
    # take the platform's layer map, with the LEF paths spelled out, since the technology file counts them from the
    # DEF's folder and a wrong guess loses every via with only a warning
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(PLATFORM / "lef" / name) for name in KIT_LEFS] + block_lefs
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    return options


def block_layout(path, name, kit_cells, prefix):
    # clear the kit's cells in a hardened block's GDS and rename its own vias, so that the merge neither draws a cell
    # twice nor joins two different vias of one name
    layout = db.Layout()
    layout.read(str(path))
    if not layout.has_cell(name):
        sys.exit(f"gds merge: {path} has no cell {name}")
    for cell in list(layout.each_cell()):
        if cell.name in kit_cells:
            cell.clear()
        elif cell.name != name and cell.name not in BLACK_BOXES:
            cell.name = f"{prefix}_{cell.name}"
    prepared = path.with_suffix(".merge.gds")
    layout.write(str(prepared))
    return prepared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "LEF", "GDS"))
    args = parser.parse_args()

    # read the layout
    layout = db.Layout()
    progress(f"reading {args.def_file}")
    layout.read(args.def_file, def_options([lef for _, lef, _ in args.block]))
    if not layout.has_cell(args.top):
        sys.exit(f"gds merge: the DEF has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # empty every cell that the DEF made from a LEF macro, keeping the design's vias
    macros = set()
    for lef in [PLATFORM / "lef" / name for name in KIT_LEFS] + [pathlib.Path(lef) for _, lef, _ in args.block]:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), flags=re.M))
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and cell.name in macros:
            cell.clear()

    # read the kit's cells where they lie
    kit_cells = set()
    for name in KIT_GDS:
        path = PLATFORM / "gds" / name
        progress(f"reading {path}")
        kit = db.Layout()
        kit.read(str(path))
        kit_cells.update(cell.name for cell in kit.each_cell())
        layout.read(str(path))

    # read the hardened blocks
    for name, _, gds in args.block:
        prepared = block_layout(pathlib.Path(gds), name, kit_cells, name)
        progress(f"reading {gds}")
        layout.read(str(prepared))
        prepared.unlink()

    # keep the top's tree alone
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(layout.cell(args.top))

    # refuse a cell that no GDS filled, but for the SRAMs, which are black boxes
    empty = [cell.name for cell in final.each_cell()
             if cell.is_empty() and cell.name not in BLACK_BOXES and cell.name != args.top]
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")
    renamed = [cell.name for cell in final.each_cell() if "$" in cell.name]
    if renamed:
        sys.exit(f"gds merge: cells were renamed in the merge, such as {renamed[:5]}")

    # write without timestamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    final.write(args.out, options)
    progress(f"wrote {args.out}, {final.cells()} cells")


if __name__ == "__main__":
    main()
