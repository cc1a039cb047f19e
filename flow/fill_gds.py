import argparse
import fnmatch
import multiprocessing
import re
import sys

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
LABEL_DATATYPE = 25

# Layer: GDS number, fill tile, space between fill shapes, space to drawn
# shapes and least fill width, in um. Metal4 gets the kit's own 1.2 um fill
# space, because the partition routes little on it and the 0.45 um space
# would take it past the kit's 60% global maximum. A level may set another
# space for a layer with --space (the top's Metal4, see the make rule).
METALS = {
    "Metal1": (8, 5.0, 0.45, 0.43, 1.0),
    "Metal2": (10, 5.0, 0.45, 0.43, 1.0),
    "Metal3": (30, 5.0, 0.45, 0.43, 1.0),
    "Metal4": (50, 5.0, 1.2, 0.43, 1.0),
    "Metal5": (67, 5.0, 0.45, 0.43, 1.0),
    "TopMetal1": (126, 10.0, 3.0, 3.2, 5.0),
}
ACTIV = (1, 5.0, 0.45, 1.2, 1.0)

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


def fill_shapes(area, blocked, tile, space, width, dbu):
    """Fill the free part of the box area, cut into square tiles on a grid
    that starts at the origin, so that every piece stays within the kit's
    largest fill width and the tiles keep the fill space between them."""
    free = db.Region(area) - blocked
    size = round(tile / dbu)
    pitch = size + round(space / dbu)
    tiles = db.Region()
    for x in range(area.left // pitch * pitch, area.right, pitch):
        for y in range(area.bottom // pitch * pitch, area.top, pitch):
            tiles.insert(db.Box(x, y, x + size, y + size))
    half = round(width / dbu / 2)
    fill = (free & tiles).sized(-half).sized(half)

    # Pieces that meet only at a corner, or are pinched to less than the
    # width, are dropped rather than repaired.
    faults = fill.width_check(2 * half).polygons() + fill.space_check(round(space / dbu)).polygons()
    return fill.not_interacting(faults)


JOBS = {}
STRIPE = 250.0


def fill_job(job):
    """Fill of one layer in one stripe, as polygon strings for the parent
    process.

    The drawn shapes stay unmerged, so that each is sized on its own, and
    are read from all around the stripe, since the die edge can lie within
    the space of a shape outside the filled area.
    """
    name, stripe = job
    layout, top, skipped, layer, extra, tile, space, keep, width = JOBS[name]
    dbu = layout.dbu
    reach = stripe.enlarged(round((keep + 1.0) / dbu))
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
    fill = fill_shapes(area, blocked, tile, space, width, dbu)
    return [str(polygon) for polygon in fill.each()]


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
    parser.add_argument("--space", nargs="*", default=[], metavar="LAYER=UM",
                        help="space between fill shapes of a metal layer, in place of the table's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spaces = {}
    for item in args.space:
        name, _, value = item.partition("=")
        if name not in METALS:
            sys.exit(f"fill: --space names '{name}', which is not a filled metal layer")
        try:
            spaces[name] = float(value)
        except ValueError:
            sys.exit(f"fill: --space {item} gives no space in um")
        if not 0.42 <= spaces[name] < METALS[name][1]:
            sys.exit(f"fill: --space {item} is not between the kit's 0.42 um and the tile")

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
    skipped = sorted(set(skipped))

    layer_blockages, placement_blockages = def_blockages(args.def_file)
    placement = db.Region([to_box(box) for box in placement_blockages])

    # BLOCKED AREAS
    # A block's own shapes may reach its outline, so each layer keeps at
    # least its space to drawn shapes from it.
    for name, (layer, tile, space, keep, width) in METALS.items():
        space = spaces.get(name, space)
        keepout = db.Region([to_box(box) for box in layer_blockages.get(name, [])])
        margin = blocks.sized(microns(max(keep, args.block_margin)))
        JOBS[name] = (layout, top, skipped, layer, margin + keepout, tile, space, keep, width)

    # Activ fill goes only where no cell lies, since a cell's wells and
    # implants reach its outline. The space to the outline covers the
    # kit's spaces to NWell, GatPoly, Cont and TRANS.
    layer, tile, space, keep, width = ACTIV
    devices = db.Region()
    devices.merged_semantics = False
    for device_layer, datatype in DEVICE_LAYERS + [(layer, NOFILL_DATATYPE)]:
        index = layout.find_layer(device_layer, datatype)
        if index is not None:
            devices.insert(top.shapes(index))
    near = cells + placement + devices
    near.merged_semantics = False
    avoided = blocks.sized(microns(max(keep, args.block_margin))) + placement
    JOBS["Activ"] = (layout, top, skipped, None, near.sized(microns(keep)) + avoided, tile, space, keep, width)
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
    for (name, _), polygons in zip(jobs, results):
        for polygon in polygons:
            fills[name].insert(db.Polygon.from_s(polygon))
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
