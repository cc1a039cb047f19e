import argparse
import fnmatch
import multiprocessing
import re
import sys

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
LABEL_DATATYPE = 25

# Layer: GDS number, rectangles (width, height) tried in turn, space between
# them and space to drawn shapes, in um. Metal fill runs along each layer's
# routing direction, so that the narrow gaps between parallel wires fill too,
# and ends with short pieces across it for the gaps between via pads.
HORIZONTAL = [(5.0, 2.0), (5.0, 1.0), (4.0, 1.0), (2.0, 2.0), (1.0, 4.0)]
VERTICAL = [(2.0, 5.0), (1.0, 5.0), (1.0, 4.0), (2.0, 2.0), (4.0, 1.0)]
METALS = {
    "Metal1": (8, HORIZONTAL, 0.45, 0.43),
    "Metal2": (10, VERTICAL, 0.45, 0.43),
    "Metal3": (30, HORIZONTAL, 0.45, 0.43),
    "Metal4": (50, VERTICAL, 0.45, 0.43),
    "Metal5": (67, HORIZONTAL, 0.45, 0.43),
    "TopMetal1": (126, [(10.0, 10.0), (5.0, 10.0), (5.0, 5.0)], 3.0, 3.2),
}
ACTIV = (1, [(5.0, 5.0), (3.0, 3.0), (1.6, 1.6)], 0.6, 1.2)

# Front-end layers that Activ fill keeps its space from where they are drawn
# outside every cell: Activ, GatPoly, Cont, TRANS, NWell, nBuLay
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (26, 0), (31, 0), (32, 0)]


def def_blockages(path):
    """Return the layer and placement blockages of a DEF as boxes in um."""
    scale = None
    layers = {}
    placement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"\s*- (LAYER (\S+)|PLACEMENT).*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if match is None:
                    if line.strip():
                        sys.exit(f"fill: can't read the blockage line '{line.strip()}' of {path}")
                    continue
                box = db.DBox(*(float(value) / scale for value in match.group(3, 4, 5, 6)))
                if match.group(2):
                    layers.setdefault(match.group(2), []).append(box)
                else:
                    placement.append(box)
    if scale is None:
        sys.exit(f"fill: {path} has no UNITS line")
    return layers, placement


def fill_passes(area, avoided, blocked, patterns, space, dbu):
    """Fill the box area around the blocked shapes, a grid of rectangles for
    each pattern in turn, then the same grid shifted by half a pitch in x, y
    or both. Each pass keeps the space to the rectangles of those before it.
    Rectangles are tried only near the parts of the area outside the avoided
    boxes (blocks and keep-outs)."""
    pieces = [polygon.bbox() for polygon in (db.Region(area) - avoided).each()]
    fill = db.Region()
    blocked = blocked.dup()
    blocked.merged_semantics = False
    gap = round(space / dbu)
    for width, height in patterns:
        size_x = round(width / dbu)
        size_y = round(height / dbu)
        pitch_x = size_x + gap
        pitch_y = size_y + gap
        for shift_x, shift_y in ((0, 0), (pitch_x // 2, pitch_y // 2), (pitch_x // 2, 0), (0, pitch_y // 2)):
            corners = set()
            for piece in pieces:
                first_x = area.left + shift_x + max(0, (piece.left - area.left - shift_x) // pitch_x) * pitch_x
                first_y = area.bottom + shift_y + max(0, (piece.bottom - area.bottom - shift_y) // pitch_y) * pitch_y
                for x in range(first_x, min(piece.right, area.right) - size_x + 1, pitch_x):
                    for y in range(first_y, min(piece.top, area.top) - size_y + 1, pitch_y):
                        corners.add((x, y))
            candidates = db.Region()
            for x, y in corners:
                candidates.insert(db.Box(x, y, x + size_x, y + size_y))
            placed = candidates.not_interacting(blocked)
            fill += placed
            blocked += placed.sized(gap)
    return fill


JOBS = {}
STRIPE = 250.0


def fill_job(job):
    """Fill of one layer in one stripe, as plain box coordinates for the
    parent process.

    The drawn shapes stay unmerged, so that each is sized on its own. Merged,
    the wires of a routed block become polygons of many thousand points,
    against which every fill rectangle is then tested.
    """
    name, stripe = job
    layout, top, skipped, layer, avoided, extra, patterns, space, keep = JOBS[name]
    dbu = layout.dbu
    reach = stripe.enlarged(round((keep + 1.0) / dbu), 0)
    shapes = db.Region()
    shapes.merged_semantics = False
    if layer is not None:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != layer or info.datatype == LABEL_DATATYPE:
                continue
            iterator = top.begin_shapes_rec_overlapping(index, reach)
            iterator.unselect_cells(skipped)
            shapes.insert(iterator)
    blocked = shapes.sized(round(keep / dbu)) + extra
    # Neighboring stripes keep their space across the border.
    area = stripe.enlarged(-round(space / dbu / 2), 0)
    fill = fill_passes(area, avoided, blocked, patterns, space, dbu)
    return [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in fill.each())]


def drawn(layout, top, layer, skipped):
    """Shapes of every datatype of a layer but its labels, in the top cell and
    its cells, outside the blocks."""
    region = db.Region()
    region.merged_semantics = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype == LABEL_DATATYPE:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(skipped)
        region.insert(shapes)
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die and blockages")
    parser.add_argument("--top", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="macro and partition cells, kept free of fill")
    parser.add_argument("--block-margin", type=float, default=1.0)
    parser.add_argument("--edge-margin", type=float, default=2.0)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: {args.gds} has no cell {args.top}")
    dbu = layout.dbu

    def to_box(box):
        return box.to_itype(dbu)

    def microns(value):
        return round(value / dbu)

    # DIE, BLOCKS AND KEEP-OUTS
    # The die is the drawn boundary, or else the layout's extent.
    boundary = layout.find_layer(189, 0)
    die = db.Region(top.shapes(boundary)) if boundary is not None else db.Region()
    if die.is_empty():
        die = db.Region(top.bbox())
    die_box = die.bbox()
    inner = die.sized(-microns(args.edge_margin))

    skipped = []
    blocks = db.Region()
    cells = db.Region()
    cells.merged_semantics = False
    for instance in top.each_inst():
        name = instance.cell.name
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.blocks):
            skipped.append(instance.cell_index)
            blocks.insert(instance.bbox())
        elif not name.startswith("VIA_"):
            cells.insert(instance.bbox())
    if args.blocks and blocks.is_empty():
        sys.exit(f"fill: no instance of {' '.join(args.blocks)} in {args.top}")
    outlines = blocks
    blocks = outlines.sized(microns(args.block_margin))
    skipped = sorted(set(skipped))

    layer_blockages, placement_blockages = def_blockages(args.def_file)
    placement = db.Region([to_box(box) for box in placement_blockages])

    # BLOCKED AREAS
    for name, (layer, patterns, space, keep) in METALS.items():
        keepout = db.Region([to_box(box) for box in layer_blockages.get(name, [])])
        JOBS[name] = (layout, top, skipped, layer, blocks + keepout, blocks + keepout, patterns, space, keep)

    # Activ fill goes only where no cell lies, since a cell's wells and
    # implants reach its outline. The space to the outline covers the
    # kit's spaces to NWell, GatPoly, Cont and TRANS.
    layer, patterns, space, keep = ACTIV
    devices = db.Region()
    devices.merged_semantics = False
    for device_layer, datatype in DEVICE_LAYERS + [(layer, NOFILL_DATATYPE)]:
        index = layout.find_layer(device_layer, datatype)
        if index is not None:
            devices.insert(top.shapes(index))
    near = cells + placement + devices
    near.merged_semantics = False
    avoided = outlines.sized(microns(max(keep, args.block_margin))) + placement
    JOBS["Activ"] = (layout, top, skipped, None, avoided, near.sized(microns(keep)) + avoided, patterns, space, keep)
    layers = {name: job[3] for name, job in JOBS.items()}
    layers["Activ"] = layer

    # FILL
    # The die is cut into vertical stripes, and each layer of each stripe is
    # filled in a process of its own, forked once the blocked areas are known.
    area = inner.bbox()
    total = die.area()
    width = microns(STRIPE)
    stripes = [db.Box(x, area.bottom, min(x + width, area.right), area.top) for x in range(area.left, area.right, width)]
    jobs = [(name, stripe) for name in JOBS for stripe in stripes]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(fill_job, jobs, chunksize=1)
    fills = {name: db.Region() for name in JOBS}
    for (name, _), boxes in zip(jobs, results):
        for box in boxes:
            fills[name].insert(db.Box(*box))
    drawn_share = {name: drawn(layout, top, layers[name], skipped).merged().area() / total for name in JOBS}
    report = []
    for name, fill in fills.items():
        top.shapes(layout.layer(layers[name], FILL_DATATYPE)).insert(fill)
        report.append((name, fill.count(), drawn_share[name], fill.area() / total))

    layout.write(args.out)
    print(f"fill: {args.top}, die {die_box.width() * dbu:.2f} x {die_box.height() * dbu:.2f} um, "
          f"{len(skipped)} block cells kept free")
    print(f"{'layer':<10} {'shapes':>8} {'drawn %':>8} {'fill %':>7}")
    for name, count, drawn_share, fill_share in report:
        print(f"{name:<10} {count:>8} {100 * drawn_share:>8.2f} {100 * fill_share:>7.2f}")
    print("note: drawn shares leave out the blocks' own shapes")


if __name__ == "__main__":
    main()
