#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import os
import sys
import time

import re

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import langresse_model as model  # noqa: E402

LEADING_IDLE_EDGES = 800
IDLE_MAX = 0xFFFF
END_MARK = "FFFFF"


# Case assembly

class Case:
    def __init__(self, name):
        self.name = name
        self.config = []
        self.entries = []
        self.model_words = []
        self.frames = 0
        self.dropped_frames = 0
        self.input_words = 0
        self.idle_edges = 0
        self.idle(LEADING_IDLE_EDGES)

    def write_register(self, address, data):
        self.config.append((address, data))

    def idle(self, edges):
        if edges <= 0:
            return
        self.idle_edges += edges
        if self.entries and self.entries[-1][0] == "idle":
            self.entries[-1] = ("idle", self.entries[-1][1] + edges)
        else:
            self.entries.append(("idle", edges))

    def send(self, words, seen=True):
        for word in words:
            self.entries.append(("word", word))
        self.input_words += len(words)
        if seen:
            self.model_words += words

    def frame(self, front, back, field=0, line_gap=0, pixel_gap=0, seen=True, edit=None):
        # Send the lines and the frame end code
        lines = frame_lines(front, back, field)
        if edit is not None:
            edit(lines)
        for number, line in enumerate(lines):
            if number and line_gap:
                self.idle(line_gap)
            if pixel_gap:
                self.send_with_gaps(line, pixel_gap, seen)
            else:
                self.send(line, seen)
        self.send(model.code_words(field, 1, 0) + model.code_words(field, 1, 1), seen)
        if seen:
            self.frames += 1
        else:
            self.dropped_frames += 1

    def send_with_gaps(self, words, gap, seen):
        # Insert idle edges every 37 words to exercise pix_in_valid
        for start in range(0, len(words), 37):
            if start:
                self.idle(gap)
            self.send(words[start:start + 37], seen)

    def blanking(self, width, minimal=False):
        edges = max(2 * (width + 8) + 200, 1200)
        if not minimal:
            edges = edges * 3 // 2 + 200
        self.idle(edges)

    def write(self, directory, radius):
        output = model.run(self.config, self.model_words, radius)
        with open(os.path.join(directory, self.name + ".cfg"), "w") as handle:
            for address, data in self.config:
                handle.write(f"{address:02X}{data:04X}\n")
        with open(os.path.join(directory, self.name + ".in"), "w") as handle:
            for kind, value in self.entries:
                if kind == "word":
                    handle.write(f"1{value:04X}\n")
                    continue
                while value > 0:
                    chunk = min(value, IDLE_MAX)
                    handle.write(f"0{chunk:04X}\n")
                    value -= chunk
            handle.write(END_MARK + "\n")
        with open(os.path.join(directory, self.name + ".out"), "w") as handle:
            for word in output:
                handle.write(f"{word:04X}\n")
            handle.write(END_MARK + "\n")
        return output


def frame_lines(front, back, field=0):
    lines = []
    for front_row, back_row in zip(front, back):
        words = model.code_words(field, 0, 0)
        words += [int(f) << 8 | int(b) for f, b in zip(front_row, back_row)]
        words += model.code_words(field, 0, 1)
        lines.append(words)
    return lines


# Image building

def to_pixels(image):
    return np.clip(np.rint(image), 1, 254).astype(np.int64)


def sheet(front_ink, back_ink, shift_x, shift_y, white_front, white_back, bleed, rng, noise=2):
    # Back pixel (yb, xb) sees the paper at (yb - shift_y, W - 1 - xb + shift_x)
    height, width = front_ink.shape
    front = white_front - front_ink - bleed * back_ink
    rows = np.arange(height)[:, None] - shift_y
    columns = width - 1 - np.arange(width)[None, :] + shift_x
    inside = (rows >= 0) & (rows < height) & (columns >= 0) & (columns < width)
    rows = np.clip(rows, 0, height - 1)
    columns = np.clip(columns, 0, width - 1)
    back_ink_seen = np.where(inside, back_ink[rows, columns], 0.0)
    front_ink_seen = np.where(inside, front_ink[rows, columns], 0.0)
    back = white_back - back_ink_seen - bleed * front_ink_seen
    if noise:
        front = front + rng.integers(-noise, noise + 1, size=front.shape)
        back = back + rng.integers(-noise, noise + 1, size=back.shape)
    return to_pixels(front), to_pixels(back)


BAYER = np.array([[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]) / 16.0


def halftone(level, strength):
    # Ordered dither of a coverage map in 0..1
    height, width = level.shape
    threshold = np.tile(BAYER, (height // 4 + 1, width // 4 + 1))[:height, :width]
    return np.where(level > threshold, float(strength), 0.0)


def block_mask(height, width, size, row_offset=0):
    rows = (np.arange(height)[:, None] + row_offset) // size
    columns = np.arange(width)[None, :] // size
    return (rows + columns) % 2 == 1


# Plain small frames

def plain_frame(height, width, rng, shift_x=2, shift_y=0, row_offset=0):
    mask = block_mask(height, width, 16, row_offset)
    level = rng.uniform(0.2, 0.8, size=(height, width))
    front_ink = np.where(mask, halftone(level, 170), 0.0)
    back_ink = np.where(~mask, halftone(level[:, ::-1], 160), 0.0)
    return sheet(front_ink, back_ink, shift_x, shift_y, 238, 234, 0.07, rng)


def build_small(rng, name="small"):
    case = Case(name)
    for number in range(2):
        front, back = plain_frame(8, 64, rng, row_offset=8 * number)
        case.frame(front, back, line_gap=24, pixel_gap=3)
        case.blanking(64)
    return case


def build_resets(rng):
    return build_small(rng, "resets")


def build_bist(rng):
    return build_small(rng, "bist")


# Power virus

def build_workload(rng):
    # Halftone on both faces in a checkerboard, so each face has blank paper where the other is dark
    case = Case("workload")
    case.write_register(model.REGISTER_LMS_STEP, 0x0008)
    width = 256
    height = 32
    for number in range(4):
        mask = block_mask(height, width, 24, 12 * number)
        level = 0.35 + 0.3 * rng.random((height, width))
        front_ink = np.where(mask, halftone(level, 180), 0.0)
        back_ink = np.where(~mask, halftone(level[::-1], 175), 0.0)
        front, back = sheet(front_ink, back_ink, 3, 1, 238, 236, 0.06, rng)
        case.frame(front, back)
        case.blanking(width)
    return case


# Sustained rate

# Add idle words to the eight code words, because at the pair rate the window lead needs 16 word times between lines
MINIMUM_LINE_GAP = 8


def build_throughput(rng):
    case = Case("throughput")
    width = 256
    height = 16
    for number in range(3):
        front, back = plain_frame(height, width, rng, row_offset=5 * number)
        case.frame(front, back, line_gap=MINIMUM_LINE_GAP)
        case.blanking(width, minimal=True)
    return case


# Latency and coefficient timing

def build_latency(rng):
    # The front ramp stays far below the default paper white, so it leaves unchanged
    case = Case("latency")
    case.write_register(model.REGISTER_LMS_STEP, 0x0007)
    for width, height in ((256, 8), (64, 12)):
        columns = np.arange(width)[None, :]
        rows = np.arange(height)[:, None]
        front = 1 + (columns * 3 + rows * 17) % 200
        front = np.broadcast_to(front, (height, width)).astype(np.int64)
        back = 240 - ((columns // 5 + rows) % 4) * 4 - rng.integers(0, 3, size=(height, width))
        spots = rng.random((height, width)) < 0.06
        back = np.where(spots, 90, back).astype(np.int64)
        case.frame(front, back)
        case.blanking(width)
    return case


# Registration

def correlation_frame(height, width, rng, shift_x=3, shift_y=1):
    # Texture common to both faces fixes the offset, faint ink blocks of one face train the other
    texture = rng.choice([0.0, 0.0, 0.0, 60.0, 130.0, 190.0], size=(height, width))
    span = min(width, 128)
    columns = np.arange(width)[None, :] % 128
    texture_zone = np.broadcast_to(columns < span * 3 // 4, (height, width))
    training_zone = ~texture_zone
    front_block = np.arange(height)[:, None] // 4 % 2 == 0
    front_ink = np.where(texture_zone, texture, 0.0)
    back_ink = np.where(texture_zone, texture, 0.0)
    front_ink = np.where(training_zone & front_block, 110.0, front_ink)

    # Start each front block with a dark bar, a sharp edge for the back lane
    bar = (columns >= span * 3 // 4) & (columns < span * 3 // 4 + 3)
    front_ink = np.where(bar & front_block, 200.0, front_ink)
    back_ink = np.where(training_zone & ~front_block, 110.0, back_ink)
    return sheet(front_ink, back_ink, shift_x, shift_y, 236, 236, 0.08, rng)


def build_correlation(rng):
    case = Case("correlation")
    case.write_register(model.REGISTER_BLANK_THRESHOLD, 0x0020)
    case.write_register(model.REGISTER_LMS_STEP, 0x0008)
    for width, height in ((32, 128), (32, 128), (32, 32), (129, 64), (3969, 4), (4096, 4)):
        front, back = correlation_frame(height, width, rng)

        # Make the lower half of the short frame flat, so every candidate ties with offset zero
        if height == 32:
            front[16:] = 180
            back[16:] = 200
        case.frame(front, back)
        case.blanking(width)
    return case


# Histogram hazards

BLANK_LOW = 220
BLANK_HIGH = 228
HAZARD_PATTERNS = ([0, 0, 0], [0, 1, 0], [0, 0, 1, 0], [0, 1, 0, 1])


def hazard_values(number):
    pattern = HAZARD_PATTERNS[number % 4]
    first, second = (BLANK_LOW, BLANK_HIGH) if number // 4 % 2 == 0 else (BLANK_HIGH, BLANK_LOW)
    return [first if step == 0 else second for step in pattern]


def histogram_face(height, width, dark, tiles, row_base, face, rng):
    # Blank paper sits in bins 13 and 14, whose counts are set one apart or equal per tile
    values = np.where(dark, rng.integers(20, 191, size=(height, width)),
                      rng.choice([BLANK_LOW, BLANK_HIGH], size=(height, width)))
    flat = values.reshape(-1)
    fixed = np.zeros(flat.shape, dtype=bool)

    # Place hazard sequences inside a tile, across tile and line boundaries
    sites = []
    for y in range(height):
        sites.append(y * width + min(60, width // 2 - 2))
        if width > 128:
            sites.append(y * width + 126)
        if y + 1 < height:
            sites.append(y * width + width - 2)
    for number, site in enumerate(sites):
        sequence = hazard_values(number + face)
        flat[site:site + len(sequence)] = sequence
        fixed[site:site + len(sequence)] = True

    # Set the margin of bin 13 over bin 14 in each tile of each tile row
    line_of = np.arange(flat.size) // width
    tile_of = np.tile(tiles, height)
    for row in range(0, height, model.TILE_LINES):
        for tile in np.unique(tiles):
            members = (line_of >= row) & (line_of < row + model.TILE_LINES) & (tile_of == tile)
            target = 1 if (row_base + row // model.TILE_LINES + face + tile) % 2 == 0 else 0
            bins = flat[members] >> 4
            change = target - (int(np.sum(bins == 13)) - int(np.sum(bins == 14)))
            free = np.flatnonzero(members & ~fixed)
            if change % 2:
                darks = [i for i in free if flat[i] < 200]
                flat[darks[0]] = BLANK_LOW if change > 0 else BLANK_HIGH
                fixed[darks[0]] = True
                change += -1 if change > 0 else 1
            source = BLANK_HIGH if change > 0 else BLANK_LOW
            candidates = [i for i in free if flat[i] == source and not fixed[i]]
            if len(candidates) < abs(change) // 2:
                raise RuntimeError("histogram margin cannot be set")
            for i in candidates[:abs(change) // 2]:
                flat[i] = BLANK_LOW if change > 0 else BLANK_HIGH

            # Check the margin and that no other bin comes near
            counts = np.bincount(flat[members] >> 4, minlength=model.BINS)
            if counts[13] - counts[14] != target or max(np.delete(counts, [13, 14])) >= counts[14]:
                raise RuntimeError(f"histogram margin missed in tile {tile}")
    return values


def histogram_frame(height, width, row_base, rng):
    size = 32 if width >= 128 else 8
    columns = np.arange(width)[None, :]
    rows = np.arange(height)[:, None]
    front_dark = (columns // size + rows // 4) % 2 == 1
    back_dark = ((width - 1 - columns) // size + rows // 4) % 2 == 0
    front_tiles = np.arange(width) >> model.TILE_SHIFT
    back_tiles = (width - 1 - np.arange(width)) >> model.TILE_SHIFT
    front = histogram_face(height, width, front_dark, front_tiles, row_base, 0, rng)
    back = histogram_face(height, width, back_dark, back_tiles, row_base, 1, rng)
    return front.astype(np.int64), back.astype(np.int64)


def build_histogram(rng):
    # Tracking is off, so the faces stay registered at offset zero and only paper white moves
    case = Case("histogram")
    case.write_register(model.REGISTER_CONTROL, 0x0003)
    case.write_register(model.REGISTER_LMS_STEP, 0x0008)
    row = 0
    for width, height in ((256, 8), (256, 8), (256, 8), (256, 8), (32, 136), (32, 8), (32, 8)):
        front, back = histogram_frame(height, width, row, rng)
        case.frame(front, back, line_gap=10)
        case.blanking(width)
        row += (height + model.TILE_LINES - 1) // model.TILE_LINES
    return case


# End-of-frame flush

def build_flush(rng):
    case = Case("flush")
    for width, height in ((4096, 3), (64, 4)):
        front, back = plain_frame(height, width, rng, shift_x=-4, shift_y=-1)
        case.frame(front, back)
        case.blanking(width)
    return case


# Input errors

def replace_code(line, position, word):
    # Position 0 is the SAV word, -1 the EAV word
    index = 3 if position == 0 else len(line) - 1
    line[index] = word


def edit_first_frame(lines):
    # Line 1 loses its SAV, so its pixels are ignored
    replace_code(lines[1], 0, 0x8181)

    # Line 2 is short and padded, line 4 is long and cut
    del lines[2][4 + 100:-4]
    lines[4][-4:-4] = [0x5A5A + i for i in range(12)]

    # Line 3 loses its EAV, so line 4 runs on as its dropped extra pixels
    replace_code(lines[3], -1, 0x9C9C)

    # Codes with bad protection bits and a broken preamble in the blanking
    lines[5] += [0xFFFF, 0x0000, 0x0000, 0x9C9C]
    lines[6] += [0xFFFF, 0x0000, 0x0001]

    # A broken preamble right before a good SAV
    lines[7][0:0] = [0xFFFF, 0x0000]

    # A failed code inside the pixels of line 8
    lines[8][4 + 50:4 + 50] = [0xFFFF, 0x0000, 0x0000, 0x0000]


def edit_last_frame(lines):
    # The first SAV is broken, so the frame opens one line later
    replace_code(lines[0], 0, 0x8282)


def build_errors(rng):
    # Correction is off, so the output shows exactly what the parser kept
    case = Case("errors")
    case.write_register(model.REGISTER_CONTROL, 0x0006)

    # Frame with code and line length errors, codes with F set
    front, back = plain_frame(10, 128, rng)
    case.frame(front, back, field=1, edit=edit_first_frame)

    # Early frame: it starts while the flush of the frame before still runs, so the chip drops
    # it up to its frame end and flags it, and the model never sees it
    case.idle(16)
    front, back = plain_frame(4, 128, rng)
    case.frame(front, back, seen=False)
    case.blanking(128)

    # First line longer than 4096 pixels
    front, back = plain_frame(3, 4100, rng)
    lines = frame_lines(front, back)
    for line in lines[1:]:
        del line[4 + 4096:-4]
    for line in lines:
        case.send(line)
    case.send(model.code_words(0, 1, 0) + model.code_words(0, 1, 1))
    case.frames += 1
    case.blanking(4096)

    # Frame whose first SAV is lost, with idle words inside lines
    front, back = plain_frame(6, 64, rng)
    case.frame(front, back, pixel_gap=5, edit=edit_last_frame)
    case.blanking(64)
    return case


# Tile parameters read back

TILE_SELECT_BACK = 0x100
TILE_SELECT_WORD = 0x020


class TileCase(Case):
    # Also writes NAME.tiles, the tile-state words that TILE_SELECT reads back after the last frame
    def __init__(self, name, tiles, words=(0, 1)):
        super().__init__(name)
        self.tiles = tiles
        self.words = words

    def write(self, directory, radius):
        output = super().write(directory, radius)
        chip = model.LangresseModel(radius)
        for address, data in self.config:
            chip.write_register(address, data)
        chip.feed(self.model_words)
        state = chip.processor
        current = (state.offset_x, state.offset_y, state.white)
        words = {state.row & 1: current, (state.row + 1) & 1: state.pending}
        with open(os.path.join(directory, self.name + ".tiles"), "w") as handle:
            for face in range(2):
                for word in self.words:
                    offset_x, offset_y, white = words[word]
                    for tile in self.tiles:
                        select = face * TILE_SELECT_BACK + word * TILE_SELECT_WORD + tile
                        offset = (int(offset_y[tile]) & 3) << 8 | (int(offset_x[tile]) & 31)
                        coefficient = int(state.k[face][tile])
                        paper = int(white[1 - face][tile]) << 8 | int(white[face][tile])
                        handle.write(f"{select:04X}{offset:04X}{coefficient:04X}{paper:04X}\n")
            handle.write(END_MARK + "\n")
        return output


def registration_frame(height, width, rng):
    # Tile 0 holds halftone at offset (-1, +1), tile 1 a noiseless ramp at offset (-5, -1)
    columns = np.arange(width)[None, :]
    rows = np.arange(height)[:, None]
    ramp_start = 112
    ink = halftone(rng.uniform(0.1, 0.6, size=(height, width)), 150)
    front = 226.0 - ink + rng.integers(-2, 3, size=(height, width))
    ramp = 30 + (columns + 40 * rows) % 190
    front = np.where(columns >= ramp_start, ramp, front)
    front = to_pixels(front)

    # Mirrored back line y' at column x repeats front line y' - dy at column x + dx
    offsets = [(-1, 1), (-5, -1)]
    mirrored = np.empty_like(front)
    for x in range(width):
        dx, dy = offsets[min(x >> model.TILE_SHIFT, len(offsets) - 1)]
        source_x = min(max(x + dx, 0), width - 1)
        for y in range(height):
            mirrored[y, x] = front[min(max(y - dy, 0), height - 1), source_x]
    back = mirrored[:, ::-1].copy()
    noisy = np.arange(width)[::-1] < ramp_start
    back = np.where(noisy[None, :], back + rng.integers(-2, 3, size=back.shape), back)
    return front, to_pixels(back)


def build_registration(rng):
    # Full tile rows with a different offset per tile, read back after the last frame
    case = TileCase("registration", tiles=[0, 1, 2])
    width = 160
    for number in range(4):
        front, back = registration_frame(model.TILE_LINES, width, rng)
        case.frame(front, back)
        case.blanking(width)
    return case


def tile_column_face(height, width, tiles, shuffle, rng):
    # Paper of each tile column sits in its own bin, with a little ink of any value
    paper_bin = (tiles * shuffle + tiles // 16 * 3 + 1) % model.BINS
    paper = 16 * paper_bin + 8
    face = paper[None, :] + rng.integers(-5, 6, size=(height, width))
    ink = rng.random((height, width)) < 0.2
    face = np.where(ink, rng.integers(1, 255, size=(height, width)), face)
    return to_pixels(face)


def build_tile_columns(rng):
    # Two tile rows across all 32 tile columns, so that every column commits its own paper white
    case = TileCase("tile_columns", tiles=list(range(model.TILE_COLUMNS)), words=(0,))
    width = model.MAX_WIDTH
    columns = np.arange(width)
    front_tiles = columns >> model.TILE_SHIFT
    back_tiles = (width - 1 - columns) >> model.TILE_SHIFT
    for number in range(2):
        front = tile_column_face(2, width, front_tiles, 7, rng)
        back = tile_column_face(2, width, back_tiles, 5, rng)
        case.frame(front, back)
        case.blanking(width)
    return case


# One candidate per tile column, chosen to spread over the search rows and the minimum tree
SEARCH_OFFSETS = [(-6, -1), (2, -1), (-3, 0), (5, 0), (1, 1), (-4, 1), (6, 1), (-2, 0)]


def offset_ramp_frame(height, width, offsets):
    # A noiseless ramp puts each tile's best candidate at zero and its neighbours one step a pixel above
    columns = np.arange(width)[None, :]
    rows = np.arange(height)[:, None]
    front = (30 + (columns + 40 * rows) % 190).astype(np.int64)
    front = np.broadcast_to(front, (height, width)).copy()
    mirrored = np.empty_like(front)
    for x in range(width):
        dx, dy = offsets[x >> model.TILE_SHIFT]
        source_x = min(max(x + dx, 0), width - 1)
        for y in range(height):
            mirrored[y, x] = front[min(max(y - dy, 0), height - 1), source_x]
    return front, mirrored[:, ::-1].copy()


def build_offsets(rng):
    # A full tile row to vote, then two lines that start the next row and commit it to word 0
    case = TileCase("offsets", tiles=list(range(len(SEARCH_OFFSETS))), words=(0,))
    width = len(SEARCH_OFFSETS) * model.SEGMENT_LENGTH
    for height in (model.TILE_LINES, 2):
        front, back = offset_ramp_frame(height, width, SEARCH_OFFSETS)
        case.frame(front, back)
        case.blanking(width)
    return case


# Mirrored tile columns

MIRROR_WIDTH = 300
MIRROR_OFFSETS = [(2, 0), (-3, 1), (1, -1)]

# Keep the two faces of a tile 16 apart in paper white, because a larger step lets a wrong offset win the SAD
MIRROR_WHITE_FRONT = [216, 184, 152]
MIRROR_WHITE_BACK = [232, 200, 136]
MIRROR_BLEED = [0.05, 0.09, 0.13]


def mirrored_tiles_frame(height, width, rng):
    # Build both faces in front columns, then mirror the back with each front tile's offset
    columns = np.arange(width)
    tiles = columns >> model.TILE_SHIFT
    tile_width = np.minimum(width - (tiles << model.TILE_SHIFT), model.SEGMENT_LENGTH)
    texture_zone = (columns & (model.SEGMENT_LENGTH - 1)) < tile_width * 3 // 4
    rows = np.arange(height)[:, None]
    front_block = rows // 4 % 2 == 0
    texture = rng.choice([0.0, 0.0, 30.0, 60.0, 90.0, 120.0], size=(height, width))
    common = np.where(texture_zone[None, :], texture, 0.0)
    front_only = np.where(~texture_zone[None, :] & front_block, 100.0, 0.0)
    back_only = np.where(~texture_zone[None, :] & ~front_block, 100.0, 0.0)
    bleed = np.array(MIRROR_BLEED)[tiles][None, :]
    white_front = np.array(MIRROR_WHITE_FRONT)[tiles][None, :]
    white_back = np.array(MIRROR_WHITE_BACK)[tiles][None, :]
    front = white_front - common - front_only - bleed * back_only
    back_paper = white_back - common - back_only - bleed * front_only

    # Mirrored back line y at column x shows the paper at line y - dy, column x + dx
    mirrored = np.empty_like(back_paper)
    for x in range(width):
        dx, dy = MIRROR_OFFSETS[tiles[x]]
        source_x = min(max(x + dx, 0), width - 1)
        for y in range(height):
            mirrored[y, x] = back_paper[min(max(y - dy, 0), height - 1), source_x]
    front = front + rng.integers(-2, 3, size=front.shape)
    mirrored = mirrored + rng.integers(-2, 3, size=mirrored.shape)
    return to_pixels(front), to_pixels(mirrored[:, ::-1])


def build_mirrored_tiles(rng):
    # A full tile row trains a different offset per tile, so the back lane's tile can be told from the front's
    case = TileCase("mirrored_tiles", tiles=[0, 1, 2])
    case.write_register(model.REGISTER_LMS_STEP, 0x0008)
    for height in (model.TILE_LINES, 8, 24, 8):
        front, back = mirrored_tiles_frame(height, MIRROR_WIDTH, rng)
        case.frame(front, back)
        case.blanking(MIRROR_WIDTH)
    return case


# Fresh start after a reset

def build_white_after_reset(rng):
    # Four short frames on dim paper, so paper white committed from any count left in the histograms shows
    case = TileCase("white_after_reset", tiles=[0])
    for number in range(4):
        mask = block_mask(3, 32, 8, number)
        level = rng.uniform(0.3, 0.7, size=(3, 32))
        front_ink = np.where(mask, halftone(level, 120), 0.0)
        back_ink = np.where(~mask, halftone(level[:, ::-1], 110), 0.0)
        front, back = sheet(front_ink, back_ink, 0, 0, 200, 184, 0.10, rng)
        case.frame(front, back)
        case.blanking(32)
    return case


# Short frames with less than the stated vertical blanking

# Idle edges after a frame end code, 5 us and less than the stated vertical blanking
SHORT_BLANKING_EDGES = 500


def build_short_frames(rng):
    # Every frame is a tile row of one or two lines and one tile column, which keeps the commit spacing at 500 edges
    case = TileCase("short_frames", tiles=[0])
    case.write_register(model.REGISTER_LMS_STEP, 0x0008)
    sizes = [(32, 1), (32, 2), (48, 1), (32, 1), (40, 2), (32, 1), (64, 1), (32, 1)]
    for number, (width, height) in enumerate(sizes):
        mask = block_mask(height, width, 8, number)
        level = rng.uniform(0.3, 0.7, size=(height, width))
        front_ink = np.where(mask, halftone(level, 130), 0.0)
        back_ink = np.where(~mask, halftone(level[:, ::-1], 120), 0.0)
        white = 232 - 16 * (number % 2)
        front, back = sheet(front_ink, back_ink, 0, 0, white, white - 8, 0.08, rng)
        case.frame(front, back)
        case.idle(SHORT_BLANKING_EDGES)
    case.blanking(64)
    return case


# Tile commit spacing

CORE_PERIOD = 8.696
WORD_TIME = 10.0
LATENCY_CYCLES = 44


def cycles_to_edges(cycles):
    return math.ceil(cycles * CORE_PERIOD / WORD_TIME - 1e-9)


def run_on_edges(width):
    # Least edges from a one-line frame's end code to the next frame start, two line times of W + 12 words and 44 cycles
    return math.ceil((2 * (width + 12) * WORD_TIME + LATENCY_CYCLES * CORE_PERIOD) / WORD_TIME - 1e-9)


def bleed_line(width, white_front, white_back, number, rng, strength=120):
    # Ink on 15% of each face, so paper holds the largest bin of every tile
    mask = block_mask(1, width, 8, number)
    spots = rng.random((1, width)) < 0.3
    front_ink = np.where(mask & spots, float(strength), 0.0)
    back_ink = np.where(~mask & spots[:, ::-1], float(strength - 10), 0.0)
    front, back = sheet(front_ink, back_ink, 0, 0, white_front, white_back, 0.08, rng)
    return front[0], back[0]


class SpacedCase(TileCase):
    # One-line frames, each a tile row processed by the flush after its end code, so the first processed
    # pixels of two tile rows lie exactly as far apart as their end codes
    def __init__(self, name, tiles):
        super().__init__(name, tiles)
        self.last_width = None

    def one_line_frame(self, front, back, gap=None, spacing=None):
        # Place the frame start gap edges after the last end code, or its end code spacing cycles after it
        width = len(front)
        if spacing is not None:
            gap = cycles_to_edges(spacing) - width - 11
        if self.last_width is not None:
            if gap < run_on_edges(self.last_width):
                raise RuntimeError(f"{self.name}: frame start {gap} edges after a {self.last_width}-pixel frame")
            self.idle(gap - 1)
        words = model.code_words(0, 0, 0) + [int(f) << 8 | int(b) for f, b in zip(front, back)]
        words += model.code_words(0, 0, 1) + model.code_words(0, 1, 1)
        self.send(words)
        self.frames += 1
        self.last_width = width


def commit_cycles(columns, pixels):
    # Least cycles between the first processed pixels of tile rows n+1 and n+2, with row n+1's pixels
    return max(200, 16 * columns + 32 + pixels)


def build_commit_blanking(rng):
    # A full-width tile row, then two one-line frames, the second exactly 5 us after the first one's end code
    case = SpacedCase("commit_blanking", tiles=[0, 31])
    for number, (first, second) in enumerate(((31, 1), (1, 31))):
        gap = SHORT_BLANKING_EDGES if number else None
        case.one_line_frame(*bleed_line(model.MAX_WIDTH, 246, 244, number, rng), gap=gap)
        case.one_line_frame(*bleed_line(first, 200, 196, number, rng), gap=run_on_edges(model.MAX_WIDTH))
        case.one_line_frame(*bleed_line(second, 200, 196, number + 1, rng), gap=SHORT_BLANKING_EDGES)
    case.blanking(32)
    return case


def build_commit_spacing(rng):
    # Bright paper in a full-width row, one-line frames 12 cycles over the rule for 32 tile columns, then dim paper
    # in full-width rows, where a count that the first commit left behind moves a paper white
    case = SpacedCase("commit_spacing", tiles=[0, 27, 31])
    case.one_line_frame(*bleed_line(model.MAX_WIDTH, 246, 244, 0, rng, strength=60))
    widths = [32, 36, 40, 33, 38]
    case.one_line_frame(*bleed_line(widths[0], 216, 212, 1, rng), gap=run_on_edges(model.MAX_WIDTH))
    for number in range(1, len(widths)):
        spacing = commit_cycles(model.TILE_COLUMNS, widths[number - 1]) + 12
        case.one_line_frame(*bleed_line(widths[number], 216, 212, number + 1, rng), spacing=spacing)
    case.one_line_frame(*bleed_line(model.MAX_WIDTH, 200, 196, 6, rng), gap=SHORT_BLANKING_EDGES)
    case.one_line_frame(*bleed_line(34, 216, 212, 7, rng), gap=run_on_edges(model.MAX_WIDTH))
    case.one_line_frame(*bleed_line(model.MAX_WIDTH, 200, 196, 8, rng), gap=SHORT_BLANKING_EDGES)
    case.blanking(model.MAX_WIDTH)
    return case


def build_commit_corners(rng):
    # Eight tile columns, then 40 pixel cycles first and 168 without pixels before the next row, then rows of one
    # tile column 208 cycles apart, one of them with the most pixels that the frame spacing allows
    case = SpacedCase("commit_corners", tiles=[0, 7])
    case.one_line_frame(*bleed_line(8 * model.SEGMENT_LENGTH, 230, 226, 0, rng))
    case.one_line_frame(*bleed_line(40, 216, 212, 1, rng), gap=run_on_edges(8 * model.SEGMENT_LENGTH))
    case.one_line_frame(*bleed_line(27, 216, 212, 2, rng), spacing=commit_cycles(8, 40) + 8)
    case.one_line_frame(*bleed_line(53, 216, 212, 3, rng), spacing=commit_cycles(1, 27) + 8)
    case.one_line_frame(*bleed_line(1, 216, 212, 4, rng), spacing=commit_cycles(1, 53) + 8)
    case.blanking(64)
    return case


# Padded lines

PADDING_IDLE_EDGES = 1300


def build_padding(rng):
    # Short lines padded up to W, each EAV followed by enough idle edges that the core never waits for input
    case = Case("padding")
    for widths in ((1000, 1000, 0, 1000, 3, 1000, 1000), (1000, 1000, 10), (500, 500, 0)):
        width = widths[0]
        front, back = plain_frame(len(widths), width, rng, shift_x=-3, shift_y=1)
        lines = frame_lines(front, back)
        for line, count in zip(lines, widths):
            del line[4 + count:-4]
            case.send(line)
            case.idle(PADDING_IDLE_EDGES)
        case.send(model.code_words(0, 1, 1))
        case.frames += 1

        # Count the idle gap in the line time, so the next frame start keeps to the run-on time
        case.idle(3 * (width + 8 + PADDING_IDLE_EDGES))
    return case


BUILDERS = [
    ("small", build_small),
    ("workload", build_workload),
    ("throughput", build_throughput),
    ("latency", build_latency),
    ("correlation", build_correlation),
    ("histogram", build_histogram),
    ("flush", build_flush),
    ("errors", build_errors),
    ("resets", build_resets),
    ("bist", build_bist),
    ("registration", build_registration),
    ("tile_columns", build_tile_columns),
    ("offsets", build_offsets),
    ("mirrored_tiles", build_mirrored_tiles),
    ("white_after_reset", build_white_after_reset),
    ("short_frames", build_short_frames),
    ("commit_blanking", build_commit_blanking),
    ("commit_spacing", build_commit_spacing),
    ("commit_corners", build_commit_corners),
    ("padding", build_padding),
]


def core_radius():
    # Take SEARCH_RADIUS from the core's default, so the cases follow the RTL
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "langresse_core.v")
    with open(path) as source:
        found = re.search(r"parameter\s+SEARCH_RADIUS\s*=\s*(\d+)", source.read())
    if found is None:
        sys.exit("SEARCH_RADIUS not found in rtl/langresse_core.v")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("--radius", type=int, default=core_radius())
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    total_start = time.time()
    for seed, (name, builder) in enumerate(BUILDERS):
        if arguments.only and name not in arguments.only:
            continue
        start = time.time()
        print(f"case {name}: building", flush=True)
        case = builder(np.random.default_rng(1000 + seed))
        output = case.write(arguments.out, arguments.radius)
        print(f"case {name}: {case.frames} frames, {case.dropped_frames} dropped, "
              f"{case.input_words} input words, {case.idle_edges} idle edges, "
              f"{len(output)} output words, {time.time() - start:.1f} s", flush=True)
    print(f"all cases written to {arguments.out} in {time.time() - total_start:.1f} s")


if __name__ == "__main__":
    main()
