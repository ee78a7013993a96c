#!/usr/bin/env python3
# Test of the density fill's passes: every fill box of one pass keeps the
# pass margin, corner to corner, from every box of another pass, also where
# the two boxes stand in separate polygons of the free area.
#
# Run: $PYTHON_EXE tests/fill/test_density_fill.py

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import klayout.db as db

import density_fill

SLACK = 0.01   # how much wider than its tile each free box is (um)


# Free area of pairs of boxes. Each box of a pair holds one tile of its own
# pass and no larger one, placed on that pass's grid (fill_region puts the
# lower left corner of a tile's fill box on the grid), and the two stand one
# up and to the right of the other, with a gap from 0.02 um to just under
# the margin between facing corners, in x and in y. The case that sign-off's
# DRC met on the chip, a 1 um tile at (613.44, 613.44) um and a 2 um tile at
# (614.68, 614.68) um, is one such pair.
def corner_pairs(layout, ladder, margin):
    dbu = layout.dbu
    step, slack, space = (round(value / dbu) for value in (0.02, SLACK, 8.0))

    # Along one axis: the first tile of pass a from start on, and the first
    # tile of pass b after it that leaves a gap in [gap, gap + step), if the
    # two grids give such a gap within 2,000 pitches
    def place(a, b, gap, start):
        (pitch_a, width_a), (pitch_b, width_b) = a, b
        m = -(-start // pitch_a)
        for _ in range(2000):
            corner = m * pitch_a + width_a
            n = -(-(corner + gap) // pitch_b)
            if n * pitch_b - corner < gap + step:
                return m * pitch_a - slack, corner, n * pitch_b, n * pitch_b + width_b + slack
            m += 1
        return None

    region = db.Region()
    pairs = 0
    origin = round(20.0 / dbu)
    for first, (_, box_a, row_a, column_a, _) in enumerate(ladder):
        for second, (_, box_b, row_b, column_b, _) in enumerate(ladder):
            if first == second:
                continue
            for gap in range(step, round(margin / dbu), step):
                x = place((row_a.x, box_a.width()), (row_b.x, box_b.width()), gap, origin)
                y = place((column_a.y, box_a.height()), (column_b.y, box_b.height()), gap, origin)
                if x is None or y is None:
                    continue
                region.insert(db.Box(x[0], y[0], x[1], y[1]))
                region.insert(db.Box(x[2], y[2], x[3], y[3]))
                pairs += 1
                origin = max(x[3], y[3]) + space
    return region, pairs


def check(name, tiles, margin):
    layout = db.Layout()
    layout.dbu = 0.001
    filler = density_fill.Filler(layout, margin)
    ladder = [filler.tile(shapes, pitch) for shapes, pitch in tiles]
    region, pairs = corner_pairs(filler.layout, ladder, margin)
    cell, _ = filler.fill(region, ladder)

    # The fill boxes of each pass, one for each placed tile
    passes = []
    for index, box, *_ in ladder:
        boxes = db.Region()
        for instance in cell.each_inst():
            if instance.cell_index == index:
                for trans in instance.cell_inst.each_trans():
                    boxes.insert(box.transformed(trans))
        passes.append(boxes)

    errors = 0
    counts = " ".join(str(boxes.count()) for boxes in passes)
    if not sum(boxes.count() for boxes in passes):
        print(f"FAIL {name}: no tile placed in {pairs} pairs")
        errors += 1
    for rank, boxes in enumerate(passes):
        outside = boxes - region
        if not outside.is_empty():
            print(f"FAIL {name}: pass {rank + 1} puts {outside.count()} boxes outside the free area")
            errors += 1
        for earlier in range(rank):
            close = passes[earlier].separation_check(boxes, filler.margin, False, db.Metrics.Euclidian)
            if close.count():
                pair = next(iter(close.each()))
                print(f"FAIL {name}: {close.count()} pairs of pass {earlier + 1} and pass {rank + 1} boxes closer than {margin} um,"
                      f" first {pair.first.bbox()} and {pair.second.bbox()} (nm)")
                errors += 1
    if not errors:
        print(f"PASS {name}: {pairs} pairs of free boxes, tiles by pass {counts}, passes at least {margin} um apart")
    return errors


def main():
    errors = 0
    for number, ladder in enumerate(density_fill.METAL_LADDERS, 1):
        tiles = [({(10, 22): (0, 0, size, size)}, (pitch, pitch)) for size, pitch in ladder]
        errors += check(f"metal ladder {number}", tiles, density_fill.METAL_FILL_SPACING)
    tiles = [(tile["shapes"], tile["pitch"]) for tile in density_fill.ACTIV_TILES]
    errors += check("Activ and GatPoly tiles", tiles, density_fill.ACTIV_PASS_MARGIN)
    print(f"{'FAIL' if errors else 'PASS'} density fill passes: {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
