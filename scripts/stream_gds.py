#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts placed as instances."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="cell that keeps its LEF view because the kit has no layout for it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, because the technology's own are relative to the DEF
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream: {len(tops)} top cells in the DEF")
    top = tops[0]

    macros = set()
    for lef in args.lef:
        with open(lef) as text:
            macros.update(line.split()[1] for line in text if line.startswith("MACRO "))
    used = {layout.cell(index).name for index in top.called_cells()} & macros

    # cell layouts replace the LEF views of the cells of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())

    missing = sorted(name for name in used - drawn if name not in args.black_box)
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    extra = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in extra:
        layout.delete_cell_rec(cell.cell_index())

    instances = sum(1 for _ in top.each_inst())
    layout.write(args.out)
    print(f"stream: {args.out}, top {top.name}, {instances} instances of {len(used)} cells, "
          f"black boxes {', '.join(sorted(used & set(args.black_box))) or 'none'}")


if __name__ == "__main__":
    main()
