# ---------------------------------------------------------------------------
# merge_gds.py: routed DEF streamed with its cells' layouts
# ---------------------------------------------------------------------------
# $PYTHON_EXE scripts/merge_gds.py --def D --lyt T --lef L... --gds G... --allow-empty RE --out O

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings of the kit
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    # Cells are left as empty placeholders, to be filled from their own layouts below.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts, first file first; a cell already drawn is never replaced
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, cell_options)

    # Every placed cell must now have a layout, unless it may stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print("merge_gds: no layout for %d cells: %s" % (len(empty), " ".join(sorted(empty)[:20])))
        return 1

    # Only the design's own tree is written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    # Without time stamps the same layout always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print("merge_gds: %s with %d cells" % (args.out, len(top.called_cells())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
