# Langresse-STC reference model

import argparse

import numpy as np

MAX_WIDTH = 4096
MIN_CORRELATION_WIDTH = 32
SEGMENT_LENGTH = 128
MERGE_LIMIT = 16
TILE_SHIFT = 7
TILE_LINES = 128
TILE_COLUMNS = 32
BINS = 16
DEFAULT_WHITE = 248
PAD_PIXEL = 0x80
K_MAX = 4095
PIXEL_MIN = 1
PIXEL_MAX = 254

PREAMBLE = (0xFFFF, 0x0000, 0x0000)

REGISTER_CONTROL = 0x02
REGISTER_BLANK_THRESHOLD = 0x04
REGISTER_LMS_STEP = 0x05


# Timing reference codes

def protection_byte(field, vertical, horizontal):
    byte = 0x80 | field << 6 | vertical << 5 | horizontal << 4
    byte |= (vertical ^ horizontal) << 3
    byte |= (field ^ horizontal) << 2
    byte |= (field ^ vertical) << 1
    byte |= field ^ vertical ^ horizontal
    return byte


def code_word(field, vertical, horizontal):
    byte = protection_byte(field, vertical, horizontal)
    return byte << 8 | byte


def code_words(field, vertical, horizontal):
    return list(PREAMBLE) + [code_word(field, vertical, horizontal)]


def decode_xy(word):
    high = word >> 8
    low = word & 0xFF
    if high != low or not low & 0x80:
        return None
    field = low >> 6 & 1
    vertical = low >> 5 & 1
    horizontal = low >> 4 & 1
    if protection_byte(field, vertical, horizontal) != low:
        return None
    return field, vertical, horizontal


SAV_WORDS = code_words(0, 0, 0)
EAV_WORDS = code_words(0, 0, 1)
FRAME_END_WORDS = code_words(0, 1, 0) + code_words(0, 1, 1)


# Correlation steps

def segments(width):
    if width < MIN_CORRELATION_WIDTH:
        return []
    full = width >> TILE_SHIFT
    rest = width & (SEGMENT_LENGTH - 1)
    if full == 0:
        return [(0, width)]
    bounds = [(SEGMENT_LENGTH * s, SEGMENT_LENGTH * s + SEGMENT_LENGTH) for s in range(full)]
    if rest >= MERGE_LIMIT:
        bounds.append((SEGMENT_LENGTH * full, width))
    elif rest > 0:
        bounds[-1] = (SEGMENT_LENGTH * (full - 1), width)
    return bounds


def candidate_index(dx, dy, radius):
    return (dy + 1) * (2 * radius + 1) + (dx + radius)


def best_offset(sad, radius):
    # Index sad as [dy + 1][dx + radius], argmin keeps the lowest index on ties
    flat = np.asarray(sad).reshape(-1)
    index = int(np.argmin(flat))
    if flat[candidate_index(0, 0, radius)] == flat[index]:
        return 0, 0
    span = 2 * radius + 1
    return index % span - radius, index // span - 1


def commit_offset(total):
    return (int(total) + 64) >> TILE_SHIFT


def paper_white(counts):
    counts = np.asarray(counts)
    reversed_best = int(np.argmax(counts[::-1]))
    return 16 * (BINS - 1 - reversed_best) + 8


def clamp_pixel(value):
    return min(max(value, PIXEL_MIN), PIXEL_MAX)


# Coefficient loop of one run

def lane_run(k_start, own, darkness, white_own, shift, threshold, adapt_enable, correct_enable):
    # Column j uses the accumulator after the updates of columns 0..j-3
    history = [k_start]
    accumulator = k_start
    outputs = []
    for j in range(len(own)):
        pixel = own[j]
        dark = darkness[j]
        used = history[j - 2] if j >= 2 else k_start
        product = used * dark
        if correct_enable:
            value = pixel + ((product + 2048) >> 12)
        else:
            value = pixel
        outputs.append(min(max(value, PIXEL_MIN), PIXEL_MAX))
        if adapt_enable and abs(pixel - white_own) <= threshold:
            error = (white_own - pixel) * 4096 - product
            accumulator += (error * dark) >> shift
            accumulator = min(max(accumulator, 0), K_MAX)
        history.append(accumulator)
    return outputs, accumulator


# Register settings

class Settings:
    def __init__(self, radius=10):
        self.radius = radius
        self.correct_enable = True
        self.adapt_enable = True
        self.track_enable = True
        self.blank_threshold = 0x10
        self.lms_step = 0x0A

    def write(self, address, data):
        if address == REGISTER_CONTROL:
            self.correct_enable = bool(data & 1)
            self.adapt_enable = bool(data >> 1 & 1)
            self.track_enable = bool(data >> 2 & 1)
        elif address == REGISTER_BLANK_THRESHOLD:
            self.blank_threshold = data & 0xFF
        elif address == REGISTER_LMS_STEP:
            self.lms_step = data & 0xF


# Code parser

class Parser:
    def __init__(self):
        self.frames = []
        self.code_errors = 0
        self.line_errors = 0
        self.code = []
        self.frame_open = False
        self.line_active = False
        self.width = None
        self.line_long = False
        self.line = []
        self.lines = []

    def feed(self, words):
        for word in words:
            self.feed_word(word)

    def feed_word(self, word):
        # Collect a code
        if self.code:
            position = len(self.code)
            if position < 3:
                if word == 0x0000:
                    self.code.append(word)
                    return
                self.fail_code(word)
                return
            fields = decode_xy(word)
            self.code = []
            if fields is None:
                self.fail_code(word)
                return
            self.take_code(*fields)
            return
        if word == 0xFFFF:
            self.code = [word]
            return

        # Store a pixel
        if not self.line_active:
            return
        limit = self.width if self.width is not None else MAX_WIDTH
        if len(self.line) < limit:
            self.line.append(word)
        else:
            self.line_long = True

    def fail_code(self, word):
        # A failing word 0xFFFF is dropped with the code but opens the next one
        self.code_errors += 1
        self.code = [word] if word == 0xFFFF else []

    def take_code(self, field, vertical, horizontal):
        if vertical:
            if self.frame_open:
                if self.line_active:
                    self.end_line()
                self.end_frame()
            return
        if horizontal:
            if self.line_active:
                self.end_line()
            return

        # A SAV inside an active line is ignored, so a lost EAV merges two lines
        if self.line_active:
            return
        if not self.frame_open:
            self.frame_open = True
            self.width = None
            self.lines = []
        self.line_active = True
        self.line_long = False
        self.line = []

    def end_line(self):
        self.line_active = False
        count = len(self.line)
        if self.width is None:
            if count == 0:
                self.line_errors += 1
                return
            self.width = count
            if self.line_long:
                self.line_errors += 1
        elif count != self.width or self.line_long:
            self.line_errors += 1
            self.line += [PAD_PIXEL << 8 | PAD_PIXEL] * (self.width - count)
        self.lines.append(self.line)

    def end_frame(self):
        self.frame_open = False
        if not self.lines:
            return
        words = np.array(self.lines, dtype=np.int64)
        self.frames.append((self.width, words >> 8, words & 0xFF))
        self.lines = []


# Datapath

class Processor:
    def __init__(self, settings):
        self.settings = settings
        self.row = -1
        self.k = np.zeros((2, TILE_COLUMNS), dtype=np.int64)
        self.offset_x = np.zeros(TILE_COLUMNS, dtype=np.int64)
        self.offset_y = np.zeros(TILE_COLUMNS, dtype=np.int64)
        self.white = np.full((2, TILE_COLUMNS), DEFAULT_WHITE, dtype=np.int64)
        self.pending = (self.offset_x.copy(), self.offset_y.copy(), self.white.copy())
        self.clear_estimates()

    def clear_estimates(self):
        self.sum_x = np.zeros(TILE_COLUMNS, dtype=np.int64)
        self.sum_y = np.zeros(TILE_COLUMNS, dtype=np.int64)
        self.counts = np.zeros((2, TILE_COLUMNS, BINS), dtype=np.int64)

    def start_row(self):
        # Use the commit of row n-2, commit row n-1
        self.row += 1
        self.offset_x, self.offset_y, self.white = self.pending
        offset_x = np.array([commit_offset(s) for s in self.sum_x], dtype=np.int64)
        offset_y = np.array([commit_offset(s) for s in self.sum_y], dtype=np.int64)
        white = np.array([[paper_white(self.counts[face][t]) for t in range(TILE_COLUMNS)]
                          for face in range(2)], dtype=np.int64)
        self.pending = (offset_x, offset_y, white)
        self.clear_estimates()

    def process_frame(self, width, front, back):
        height = front.shape[0]
        words = []
        for y in range(height):
            if y % TILE_LINES == 0:
                self.start_row()
            front_out, back_out = self.process_line(width, front, back, y)
            words += SAV_WORDS
            words += [int(f) << 8 | int(b) for f, b in zip(front_out, back_out)]
            words += EAV_WORDS
        words += FRAME_END_WORDS
        return words

    def process_line(self, width, front, back, y):
        height = front.shape[0]
        columns = np.arange(width)
        rows = [min(max(y + dy, 0), height - 1) for dy in (-1, 0, 1)]
        mirrored_back = [back[r][::-1] for r in rows]
        mirrored_front = [front[r][::-1] for r in rows]

        # Correlate front against mirrored back
        if self.settings.track_enable:
            self.correlate(width, front[y], mirrored_back)

        # Count histogram bins
        front_tiles = columns >> TILE_SHIFT
        back_tiles = (width - 1 - columns) >> TILE_SHIFT
        np.add.at(self.counts[0], (front_tiles, front[y] >> 4), 1)
        np.add.at(self.counts[1], (back_tiles, back[y] >> 4), 1)

        # Register the other face
        dx_front = self.offset_x[front_tiles]
        dy_front = self.offset_y[front_tiles]
        source_front = np.clip(columns - dx_front, 0, width - 1)
        registered_back = np.choose(dy_front + 1, [m[source_front] for m in mirrored_back])
        dx_back = self.offset_x[back_tiles]
        dy_back = self.offset_y[back_tiles]
        source_back = np.clip(columns - dx_back, 0, width - 1)
        registered_front = np.choose(1 - dy_back, [m[source_back] for m in mirrored_front])

        # Run both lanes
        front_out = self.run_lane(0, front[y], registered_back, front_tiles)
        back_out = self.run_lane(1, back[y], registered_front, back_tiles)
        return front_out, back_out

    def correlate(self, width, front_line, mirrored_back):
        bounds = segments(width)
        if not bounds:
            return
        radius = self.settings.radius
        columns = np.arange(width)
        shifted = np.stack([front_line[np.clip(columns + dx, 0, width - 1)]
                            for dx in range(-radius, radius + 1)])
        starts = [start for start, _ in bounds]
        sums = np.empty((3, 2 * radius + 1, len(bounds)), dtype=np.int64)
        for row in range(3):
            difference = np.abs(shifted - mirrored_back[row][None, :])
            sums[row] = np.add.reduceat(difference, starts, axis=1)
        for s, (start, _) in enumerate(bounds):
            dx, dy = best_offset(sums[:, :, s], radius)
            tile = start >> TILE_SHIFT
            self.sum_x[tile] += dx
            self.sum_y[tile] += dy

    def run_lane(self, face, own, registered, tiles):
        settings = self.settings
        white_own = self.white[face]
        white_other = self.white[1 - face]
        darkness = np.maximum(0, white_other[tiles] - registered)
        shift = settings.lms_step + 8
        own_list = own.tolist()
        dark_list = darkness.tolist()
        tile_list = tiles.tolist()
        outputs = []
        start = 0
        width = len(own_list)
        while start < width:
            tile = tile_list[start]
            end = start
            while end < width and tile_list[end] == tile:
                end += 1
            run_out, k_end = lane_run(int(self.k[face][tile]), own_list[start:end],
                                      dark_list[start:end], int(white_own[tile]), shift,
                                      settings.blank_threshold, settings.adapt_enable,
                                      settings.correct_enable)
            self.k[face][tile] = k_end
            outputs += run_out
            start = end
        return outputs


# Whole chip

class LangresseModel:
    def __init__(self, radius=10):
        self.settings = Settings(radius)
        self.parser = Parser()
        self.processor = Processor(self.settings)
        self.output = []
        self.frames_done = 0

    def write_register(self, address, data):
        self.settings.write(address, data)

    def feed(self, words):
        self.parser.feed(words)
        while self.parser.frames:
            width, front, back = self.parser.frames.pop(0)
            self.output += self.processor.process_frame(width, front, back)
            self.frames_done += 1

    def finish(self):
        if self.parser.frame_open:
            raise ValueError("input ends inside an open frame")
        return self.output


def run(config_writes, words, radius=10):
    model = LangresseModel(radius)
    for address, data in config_writes:
        model.write_register(address, data)
    model.feed(words)
    return model.finish()


# Command line

def read_case(config_path, input_path):
    writes = []
    with open(config_path) as handle:
        for line in handle:
            if line.strip():
                writes.append((int(line[0:2], 16), int(line[2:6], 16)))
    words = []
    with open(input_path) as handle:
        for line in handle:
            entry = line.strip()
            if entry == "FFFFF":
                break
            if entry[0] == "1":
                words.append(int(entry[1:], 16))
    return writes, words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("input")
    parser.add_argument("--radius", type=int, default=10)
    arguments = parser.parse_args()
    writes, words = read_case(arguments.config, arguments.input)
    for word in run(writes, words, arguments.radius):
        print(f"{word:04X}")
    print("FFFFF")


if __name__ == "__main__":
    main()
