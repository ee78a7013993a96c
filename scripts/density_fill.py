#!/usr/bin/env python3
# Density fill for the SG13G2 die

import argparse
import math
import os
import resource
import sys
import time

import klayout.db as db

from gds_fixed_dates import GdsError, fix_dates

USAGE = "$PYTHON_EXE scripts/density_fill.py INPUT.gds OUTPUT.gds [--top CELL] [--metal auto|none|Metal1,...]"

# Layers
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
PR_BOUNDARY = (189, 0)
ACTIV = [(1, 0), (1, 20), (1, 22)]
GATPOLY = [(5, 0), (5, 22)]
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
ROUTING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}

# Front-end keep-outs of the Activ and GatPoly tile (um), the larger of
# the AFil and GFil spacings for each layer
FRONT_END_SPACING = {
    (1, 0): 1.1,    # Activ: AFil.c1, GFil.d
    (1, 2): 1.1,
    (1, 23): 0.0,   # Activ:nofill
    (5, 0): 1.1,    # GatPoly: AFil.c, GFil.d
    (5, 2): 1.1,
    (5, 23): 0.0,   # GatPoly:nofill
    (6, 0): 1.1,    # Cont: AFil.c, GFil.d
    (7, 21): 1.1,   # nSD:block: GFil.d
    (14, 0): 1.1,   # pSD: GFil.d
    (26, 0): 1.1,   # TRANS: AFil.e, GFil.f
    (28, 0): 1.1,   # SalBlock: GFil.d
    (31, 0): 1.1,   # NWell: AFil.d, GFil.e
    (32, 0): 1.1,   # nBuLay: AFil.d, GFil.e
    (46, 21): 1.5,  # PWell:block: AFil.i
    (1, 22): 1.2,   # earlier Activ:filler
    (5, 22): 1.2,   # earlier GatPoly:filler
}

# Any placed cell with a front-end layer is kept out of Activ fill by its
# whole bounding box, grown by the largest front-end spacing
OUTLINE_MARGIN = 1.5

# Activ tile: 3.6 um square at a 4.6 x 4.8 um pitch (AFil.b 1.0 across
# and 1.2 along the poly), crossed by a 2.0 um GatPoly bar whose 0.2 um end
# caps meet GFil.j and leave 0.8 um to the next bar (GFil.c). Coverage is
# 59% Activ and 36% GatPoly, under the 65% local Activ maximum (AFil.g3).
ACTIV_TILES = [
    {"pitch": (4.6, 4.8), "shapes": {ACTIV_FILLER: (0.0, 0.0, 3.6, 3.6), GATPOLY_FILLER: (0.8, -0.2, 2.8, 3.8)}},
    {"pitch": (2.6, 2.8), "shapes": {ACTIV_FILLER: (0.0, 0.0, 1.6, 1.6), GATPOLY_FILLER: (0.4, -0.2, 1.2, 1.8)}},
]
ACTIV_PASS_MARGIN = 1.2  # AFil space from large to small fill

# Metal fill replaces the kit's squares over the whole die on a layer that
# is short. Each 200 um tile takes the sparsest ladder of square sizes that
# brings it to 45%, or the densest where none does. The densest ladder keeps
# the MFil.b space of 0.42 um, and its 4.2 um squares at 5.0 um cover 71% of
# open ground, under the 75% local maximum (MFil.k).
METAL_LADDERS = [
    [(3.0, 4.6), (1.0, 2.6)],
    [(3.6, 4.6), (2.0, 3.0), (1.0, 2.0)],
    [(4.2, 5.0), (2.0, 2.6), (1.0, 1.6)],
    [(4.2, 5.0), (2.0, 2.42), (1.0, 1.42)],
]
METAL_TILE_TARGET = 0.45
METAL_FILL_SPACING = 0.42   # MFil.b, MFil.c
METAL_TRANS_SPACING = 1.0   # MFil.d

# A metal is refilled when it is within one point of the kit's 35% global
# minimum (Mn.j) or two points of its 25% minimum in any 800 um window
# (MFil.h). Windows step by 400 um, as in the kit's density deck.
METAL_GLOBAL_TARGET = 0.36
METAL_WINDOW_TARGET = 0.27
WINDOW_STEP = 400.0
FILL_TILE = 200.0
TILE_BORDER = 2.0
THREADS = int(os.environ.get("NUM_CORES", "4"))

start_time = time.time()


def report(message):
    print(f"[density_fill {time.time() - start_time:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"density_fill: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def to_dbu(layout, value):
    return int(round(value / layout.dbu))


def box_um(layout, box):
    return db.Box(*(to_dbu(layout, value) for value in box))


def layer_region(layout, top, spec, skipped_cells, search=None):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    if search is None:
        iterator = top.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, search, False)
    if skipped_cells:
        iterator.unselect_cells(list(skipped_cells))
    return db.Region(iterator)


def has_layers(cell, layout, predicate):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if predicate(info) and not cell.bbox_per_layer(index).empty():
            return True
    return False


class TileValues(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    # Copy each result, which lives only as long as the call
    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = (db.Box(tile), value.dup() if isinstance(value, db.Region) else value)


def run_tiles(layout, top, die, step, layers, regions, script, outputs=("result",)):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(step, step)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    # Keep two tiles a side at least, since a single tile has no _tile
    processor.tiles(max(2, math.ceil(die.width() * layout.dbu / step)), max(2, math.ceil(die.height() * layout.dbu / step)))
    processor.tile_border(TILE_BORDER, TILE_BORDER)
    # Take an absent layer as an empty one, since an empty region input arrives as nil
    for name, spec in layers.items():
        processor.input(name, layout, top.cell_index(), layout.layer(*spec))
    for name, region in regions.items():
        processor.input(name, region)
    receivers = {name: TileValues() for name in outputs}
    for name, receiver in receivers.items():
        processor.output(name, receiver)
    processor.queue(script)
    processor.execute("density fill")
    if len(outputs) == 1:
        return receivers[outputs[0]].values
    return {name: receiver.values for name, receiver in receivers.items()}


def measure(layout, top, die, chip_area, specs, slit=None):
    layers = {f"layer{number}": spec for number, spec in enumerate(specs)}
    expression = " + ".join(layers)
    if slit:
        layers["slit"] = slit
        expression = f"({expression}) - slit"
    values = run_tiles(layout, top, die, WINDOW_STEP, layers, {}, f"_output(result, (({expression}) & _tile).area)")

    # Combine 2 x 2 tiles into the 800 um windows
    densities = []
    columns = max(ix for ix, _ in values) + 1
    rows = max(iy for _, iy in values) + 1
    for ix in range(max(columns - 1, 1)):
        for iy in range(max(rows - 1, 1)):
            area = 0
            window = 0
            for key in ((ix, iy), (ix + 1, iy), (ix, iy + 1), (ix + 1, iy + 1)):
                if key in values:
                    tile, value = values[key]
                    area += value
                    window += (tile & die).area()
            densities.append(area / window)
    total = sum(value for _, value in values.values())
    return total / chip_area, min(densities), max(densities)


class Filler:
    def __init__(self, layout, margin):
        self.layout = db.Layout()
        self.layout.dbu = layout.dbu
        self.target = self.layout.create_cell("fill")
        self.margin = to_dbu(layout, margin)
        self.tiles = {}
        # Each tile cell also holds its fill box on this layer, which stays here
        self.footprint = self.layout.layer(db.LayerInfo("footprint"))

    def tile(self, shapes, pitch):
        key = (tuple(sorted(shapes.items())), pitch)
        if key not in self.tiles:
            cell = self.layout.create_cell(f"tile{len(self.tiles)}")
            for spec, box in shapes.items():
                cell.shapes(self.layout.layer(*spec)).insert(box_um(self.layout, box))
            cell.shapes(self.footprint).insert(cell.bbox())
            first = box_um(self.layout, next(iter(shapes.values()))).area()
            steps = [to_dbu(self.layout, value) for value in pitch]
            self.tiles[key] = (cell.cell_index(), cell.bbox(), db.Vector(steps[0], 0), db.Vector(0, steps[1]), first)
        return self.tiles[key]

    # Fill in passes of smaller tiles, all on one grid from the origin, into
    # a cell of its own, and return the area of the first layer. Each pass
    # takes the region less the fill boxes of the pass before, each grown by
    # the margin with square corners. That keeps the margin between passes
    # also where two polygons of the region come within it of each other
    # (at a corner, say), since fill_region cuts a polygon's remaining part
    # only by the boxes placed in that polygon.
    def fill(self, region, ladder):
        cell = self.layout.create_cell("pass")
        area = 0
        margin = db.Vector(self.margin, self.margin)
        for rank, (index, box, row, column, first) in enumerate(ladder):
            before = sum(instance.cell_inst.size() for instance in cell.each_inst())
            cell.fill_region(region, index, box, row, column, db.Point(0, 0), None, margin, None)
            area += (sum(instance.cell_inst.size() for instance in cell.each_inst()) - before) * first
            if rank == len(ladder) - 1:
                break
            placed = db.RecursiveShapeIterator(self.layout, cell, self.footprint)
            placed.unselect_all_cells()
            placed.select_cells([index])
            region = region - db.Region(placed).sized(self.margin)
        return cell, area

    def keep(self, cell):
        self.target.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

    def move_to(self, layout, top):
        self.target.flatten(-1, True)
        counts = {}
        for index in self.layout.layer_indexes():
            if index == self.footprint:
                continue
            shapes = self.target.shapes(index)
            if not shapes.is_empty():
                info = self.layout.get_info(index)
                counts[(info.layer, info.datatype)] = (shapes.size(), db.Region(shapes).area())
                top.shapes(layout.layer(info)).insert(shapes)
        return counts


def percent(value):
    return f"{100 * value:.2f}%"


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Add Activ, GatPoly and metal fill to the top cell of an SG13G2 die that carries the kit's seal ring.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", help="top cell name (default: the only top cell)")
    parser.add_argument("--metal", default="auto", help="auto: refill each of Metal1 to Metal5 that is under 36%% overall or 27%% in a window; none; or a list such as Metal1,Metal2")
    args = parser.parse_args()

    # Read the layout
    if not os.path.isfile(args.input):
        fail(f"input {args.input} not found")
    report(f"reading {args.input}")
    layout = db.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        fail(f"cannot read {args.input}: {error}")

    # Find the top cell
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.input}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.input} ({', '.join(c.name for c in tops[:5])}); name one with --top")
        top = tops[0]
    if top.is_empty() or top.bbox().empty():
        fail(f"top cell {top.name} is empty")
    report(f"top cell {top.name}, {top.dbbox()}")

    # Choose the metals
    if args.metal == "none":
        metals = []
    elif args.metal == "auto":
        metals = list(METALS)
    else:
        metals = [name.strip() for name in args.metal.split(",")]
        unknown = [name for name in metals if name not in METALS]
        if unknown:
            fail(f"unknown metal {', '.join(unknown)}; use Metal1 to Metal5")

    # Sort the placed cells
    front_end = lambda info: info.layer not in ROUTING_LAYERS
    edgeseal_index = layout.find_layer(*EDGESEAL)
    seal_cells, outline_cells, routing_cells = set(), set(), set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if edgeseal_index is not None and not cell.bbox_per_layer(edgeseal_index).empty():
            seal_cells.add(index)
        elif has_layers(cell, layout, front_end):
            outline_cells.add(index)
        else:
            routing_cells.add(index)
    report(f"{len(outline_cells)} cell masters kept out by outline, {len(routing_cells)} routing or fill masters, {len(seal_cells)} seal ring")

    # Take the seal ring's inner edge as the fill frame
    frame = layer_region(layout, top, EDGESEAL, ()).merged().holes()
    if frame.is_empty():
        fail("no seal ring (EdgeSeal 39/0) in the layout; add the kit's seal ring first")

    # Measure the die as the density deck does
    chip = layer_region(layout, top, PR_BOUNDARY, ())
    if chip.is_empty():
        chip = layer_region(layout, top, EDGESEAL_BOUNDARY, ())
    if chip.is_empty():
        chip = db.Region(top.bbox())
    chip_area = chip.merged().area()
    die = chip.bbox()
    if chip_area <= 0:
        fail("die area is zero")
    report(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, {chip_area * layout.dbu ** 2 / 1e6:.3f} mm2")

    # Collect the cell outlines
    outlines = db.Region()
    outline_count = 0
    for instance in top.each_inst():
        if instance.cell_index in outline_cells:
            outlines.insert(instance.bbox())
            outline_count += 1
    open_area = frame - outlines.sized(to_dbu(layout, OUTLINE_MARGIN))
    open_area.merge()
    report(f"{outline_count} cell outlines; open area {open_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of {frame.area() * layout.dbu ** 2 / 1e6:.3f} mm2 inside the seal ring")

    # Subtract the front-end keep-outs
    search = open_area.sized(to_dbu(layout, max(FRONT_END_SPACING.values())))
    keepout = db.Region()
    for spec, spacing in FRONT_END_SPACING.items():
        shapes = layer_region(layout, top, spec, outline_cells, search)
        if not shapes.is_empty():
            keepout += shapes.sized(to_dbu(layout, spacing)) if spacing > 0 else shapes
    activ_area = open_area - keepout
    report(f"Activ and GatPoly fill area {activ_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

    # Fill Activ with GatPoly
    added = {}
    filler = Filler(layout, ACTIV_PASS_MARGIN)
    cell, _ = filler.fill(activ_area, [filler.tile(tile["shapes"], tile["pitch"]) for tile in ACTIV_TILES])
    filler.keep(cell)
    for spec, (count, area) in filler.move_to(layout, top).items():
        added[spec] = count
        report(f"added {count} shapes on {spec[0]}/{spec[1]}, {area * layout.dbu ** 2 / 1e6:.4f} mm2 ({percent(area / chip_area)} of the die)")
    for name, specs in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        overall, low, high = measure(layout, top, die, chip_area, specs)
        report(f"{name} now {percent(overall)}, windows {percent(low)} to {percent(high)}")

    for name in metals:
        number = METALS[name]
        specs = [(number, 0), (number, 22)]
        overall, low, high = measure(layout, top, die, chip_area, specs, (number, 24))
        if args.metal == "auto" and overall >= METAL_GLOBAL_TARGET and low >= METAL_WINDOW_TARGET:
            report(f"{name} at {percent(overall)}, windows {percent(low)} to {percent(high)}; left as it is")
            continue
        report(f"{name} at {percent(overall)}, windows {percent(low)} to {percent(high)}; refilling")

        # Remove the kit's fill of this layer. Deleting its cells drops every
        # instance at once, where deleting instances one by one takes hours.
        filler_index = layout.find_layer(number, 22)
        fill_cells = []
        if filler_index is not None:
            other_layer = lambda info: (info.layer, info.datatype) != (number, 22)
            for index in routing_cells:
                cell = layout.cell(index)
                if not cell.bbox_per_layer(filler_index).empty() and not has_layers(cell, layout, other_layer):
                    fill_cells.append(index)
        if fill_cells:
            iterator = top.begin_shapes_rec(filler_index)
            iterator.unselect_all_cells()
            iterator.select_cells(fill_cells)
            squares = db.Region(iterator)
            report(f"removing {squares.count()} of the kit's {name} fill squares ({squares.area() * layout.dbu ** 2 / 1e6:.4f} mm2)")
            layout.delete_cells(fill_cells)
            routing_cells.difference_update(fill_cells)

        # Find the free area and the metal tile by tile, each tile shrunk by half the fill spacing
        layers = {"metal": (number, 0), "pin": (number, 2), "filler": (number, 22), "trans": TRANS,
                  "nofill": (number, 23), "slit": (number, 24), "blocked": NO_METAL_FILLER}
        script = (f"var keepout = (metal + pin + filler).sized({to_dbu(layout, METAL_FILL_SPACING)})"
                  f" + trans.sized({to_dbu(layout, METAL_TRANS_SPACING)}) + nofill + slit + blocked;"
                  f" _output(free, (frame & _tile.sized({-to_dbu(layout, METAL_FILL_SPACING / 2)})) - keepout);"
                  f" _output(existing, (((metal + filler) - slit) & _tile).area)")
        tiles = run_tiles(layout, top, die, FILL_TILE, layers, {"frame": frame}, script, ("free", "existing"))

        # Fill each tile with the sparsest ladder that reaches the target
        # Take the tiles in grid order. The threads hand them over as they
        # finish, and the shapes are written in the order they are added.
        filler = Filler(layout, METAL_FILL_SPACING)
        ladders = [[filler.tile({(number, 22): (0, 0, size, size)}, (pitch, pitch)) for size, pitch in ladder] for ladder in METAL_LADDERS]
        usage = [0] * (len(ladders) + 1)
        for key in sorted(tiles["free"]):
            tile, free = tiles["free"][key]
            goal = METAL_TILE_TARGET * (tile & die).area() - tiles["existing"][key][1]
            if goal <= 0 or free.is_empty():
                usage[0] += 1
                continue
            for rank, ladder in enumerate(ladders):
                cell, area = filler.fill(free, ladder)
                if area >= goal or rank == len(ladders) - 1:
                    filler.keep(cell)
                    usage[rank + 1] += 1
                    break
                cell.delete()
        report(f"{name} tiles by ladder, none to densest: {' '.join(str(count) for count in usage)}")
        for spec, (count, area) in filler.move_to(layout, top).items():
            added[spec] = count
            report(f"added {count} shapes on {spec[0]}/{spec[1]}, {area * layout.dbu ** 2 / 1e6:.4f} mm2")
        overall, low, high = measure(layout, top, die, chip_area, specs, (number, 24))
        report(f"{name} now {percent(overall)}, windows {percent(low)} to {percent(high)}")

    # Write the result
    if not added:
        fail("no fill shape placed")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    try:
        layout.write(args.output, options)
    except RuntimeError as error:
        fail(f"cannot write {args.output}: {error}")

    # Date the headers with the fixed date of every GDS in the flow
    try:
        fix_dates(args.output)
    except (GdsError, OSError) as error:
        fail(f"cannot date {args.output}: {error}")

    summary = ", ".join(f"{layer}/{datatype}: {count}" for (layer, datatype), count in sorted(added.items()))
    report(f"wrote {args.output} ({summary})")
    report(f"peak memory {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024:.0f} MB")


if __name__ == "__main__":
    main()
