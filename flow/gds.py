import argparse
import os
import re
import sys

import klayout.db as db

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/final/bop_engine.def")
    parser.add_argument("--top", default="bop_engine")
    parser.add_argument("--out", default="build/final/bop_engine.gds")
    # The kit ships no layout for the fake memories, so they stay empty cells (black boxes).
    parser.add_argument("--allow-empty", default=r"fake.*")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

    # READ THE ROUTED DEF
    # The LEF paths are given whole, because the technology file counts its own from the
    # DEF's folder and a via missing from them is dropped with a warning only.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The abstracts that the DEF reader made are emptied and filled from the kit's GDS,
    # so that every standard cell is an instance of its own layout. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # TOP CELL AND WHAT IT USES
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty)
    missing = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name))
    empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and allowed.fullmatch(cell.name))
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells, such as {missing[:5]}")
    orphans = [cell.name for cell in final.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds.py: cells outside the top: {orphans[:5]}")

    final.write(args.out)
    instances = sum(1 for _ in final.cell(args.top).each_inst())
    print(f"GDS {args.out}: {instances} instances of {final.cells() - 1} cells, empty black boxes {empty}")


if __name__ == "__main__":
    main()
