import argparse
import os
import sys
import tempfile

import klayout.db as db


def read_logged(layout, path, options):
    """Read a file into the layout and return the reader's warnings.

    The reader only prints its warnings, so its standard output is caught.
    """
    sys.stdout.flush()
    with tempfile.TemporaryFile(mode="w+") as capture:
        saved = os.dup(1)
        os.dup2(capture.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        capture.seek(0)
        text = capture.read()
    sys.stdout.write(text)
    return [line for line in text.splitlines() if line.startswith("Warning")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH EMPTY MASTERS
    # Every master is left as an empty ghost cell, so that the layouts read
    # below fill it. Pins and their labels go to the layers that the kit's map
    # gives, which puts each pin shape on the drawn metal as well.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.create_other_layers = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    # A LEF that the reader misses costs the vias and masters with warnings
    # only, so any warning stops the merge. Blockages and regions have no
    # mask layer and are dropped on purpose.
    warnings = [line for line in read_logged(layout, args.def_file, options)
                if not line.startswith("Warning: No mapping for")]
    if warnings:
        sys.exit(f"gds: {len(warnings)} warnings reading {args.def_file}, the first: {warnings[0]}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # A cell that one file has already filled is not taken again, so the
    # standard cells inside a partition's layout stay the kit's. A cell of the
    # same name must then have the same shapes, or the merge stops.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            existing = layout.cell(cell.name)
            if existing is None or existing.is_ghost_cell():
                continue
            for index in library.layer_indexes():
                target = layout.find_layer(library.get_info(index))
                own = db.Region(existing.shapes(target)) if target is not None else db.Region()
                if not (db.Region(cell.shapes(index)) ^ own).is_empty():
                    sys.exit(f"gds: {gds} has another {cell.name} than the layout so far")
        layout.read(gds, merge)

    # Unused cells of the libraries come in as top cells of their own.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = [layout.cell(index).name for index in top.each_child_cell()
             if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty()]
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} masters, such as {', '.join(sorted(empty)[:5])}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
