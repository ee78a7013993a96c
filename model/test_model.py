# Reference model self-test

import sys
import traceback

import numpy as np

import langresse_model as model


def test_protection_bits():
    assert model.SAV_WORDS == [0xFFFF, 0x0000, 0x0000, 0x8080]
    assert model.EAV_WORDS == [0xFFFF, 0x0000, 0x0000, 0x9D9D]
    assert model.FRAME_END_WORDS[3] == 0xABAB
    assert model.FRAME_END_WORDS[7] == 0xB6B6
    assert model.code_word(1, 0, 0) == 0xC7C7
    assert model.code_word(1, 1, 1) == 0xF1F1
    assert model.decode_xy(0x9D9D) == (0, 0, 1)
    assert model.decode_xy(0x9C9C) is None
    assert model.decode_xy(0x809D) is None
    assert model.decode_xy(0x1D1D) is None


def test_segments():
    assert model.segments(31) == []
    assert model.segments(32) == [(0, 32)]
    assert model.segments(129) == [(0, 129)]
    assert model.segments(143) == [(0, 143)]
    assert model.segments(144) == [(0, 128), (128, 144)]
    long_tail = model.segments(3969)
    assert len(long_tail) == 31
    assert long_tail[-1] == (3840, 3969)
    assert long_tail[-2] == (3712, 3840)
    full = model.segments(4096)
    assert len(full) == 32
    assert full[-1] == (3968, 4096)


def test_tie_rules():
    radius = 10
    sad = np.full((3, 21), 500)
    assert model.best_offset(sad, radius) == (0, 0)

    # Lowest index wins, so dy = -1 before dy = +1
    sad[2][13] = 100
    sad[0][15] = 100
    assert model.best_offset(sad, radius) == (5, -1)
    sad[0][2] = 100
    assert model.best_offset(sad, radius) == (-8, -1)

    # Zero offset wins any tie with the minimum
    sad[1][10] = 100
    assert model.best_offset(sad, radius) == (0, 0)
    sad[1][10] = 101
    assert model.best_offset(sad, radius) == (-8, -1)

    # Smaller radius keeps the same layout
    small = np.full((3, 13), 50)
    small[2][12] = 10
    assert model.best_offset(small, 6) == (6, 1)


def test_offset_rounding():
    assert model.commit_offset(0) == 0
    assert model.commit_offset(63) == 0
    assert model.commit_offset(64) == 1
    assert model.commit_offset(-64) == 0
    assert model.commit_offset(-65) == -1
    assert model.commit_offset(192) == 2
    assert model.commit_offset(384) == 3
    assert model.commit_offset(128 * 10) == 10
    assert model.commit_offset(-128 * 10) == -10


def test_histogram_ties():
    counts = [0] * 16
    assert model.paper_white(counts) == 248
    counts[13] = 40
    counts[14] = 39
    assert model.paper_white(counts) == 216
    counts[14] = 40
    assert model.paper_white(counts) == 232
    counts[2] = 40
    assert model.paper_white(counts) == 232
    counts[2] = 41
    assert model.paper_white(counts) == 40


def test_clamp():
    outputs, _ = model.lane_run(4095, [250, 3, 0], [200, 0, 0], 100, 18, 16, False, True)
    assert outputs == [254, 3, 1]
    outputs, _ = model.lane_run(4095, [250], [200], 100, 18, 16, False, False)
    assert outputs == [250]


def test_coefficient_timing():
    # Six blank pixels 10 below white with D = 16 and the shortest shift
    outputs, k_end = model.lane_run(0, [190] * 6, [16] * 6, 200, 8, 16, True, True)
    assert outputs[:3] == [190, 190, 190]
    assert outputs[3] == 200
    assert outputs[4] == 206
    assert outputs[5] == 206
    assert k_end == 1025

    # Adaptation off keeps k
    _, k_end = model.lane_run(1000, [190] * 6, [16] * 6, 200, 8, 16, False, True)
    assert k_end == 1000

    # Pixels outside the threshold do not adapt
    _, k_end = model.lane_run(0, [150] * 6, [16] * 6, 200, 8, 16, True, True)
    assert k_end == 0


def test_frame_words():
    width = 40
    words = []
    rng = np.random.default_rng(1)
    pixels = rng.integers(1, 200, size=(3, width, 2))
    for line in pixels:
        words += model.SAV_WORDS
        words += [int(f) << 8 | int(b) for f, b in line]
        words += model.EAV_WORDS
    words += model.FRAME_END_WORDS
    output = model.run([], words)
    assert len(output) == 3 * (width + 8) + 8
    assert output[:4] == model.SAV_WORDS
    assert output[-8:] == model.FRAME_END_WORDS

    # No pixel is blank against the default white, so k stays 0
    first = output[4:4 + width]
    assert first == [int(f) << 8 | int(b) for f, b in pixels[0]]


def test_line_length():
    words = []
    for count in (8, 5, 11):
        words += model.SAV_WORDS
        words += [0x2030 + i for i in range(count)]
        words += model.EAV_WORDS
    words += model.FRAME_END_WORDS
    instance = model.LangresseModel()
    instance.feed(words)
    output = instance.finish()
    assert instance.parser.line_errors == 2
    second = output[20:28]
    assert second[:5] == [0x2030 + i for i in range(5)]
    assert second[5:] == [0x8080] * 3
    third = output[36:44]
    assert third == [0x2030 + i for i in range(8)]


def test_code_errors():
    words = model.SAV_WORDS + [0x4040] * 4
    words += [0xFFFF, 0x0000, 0x0001, 0x4141]
    words += [0xFFFF, 0x0000, 0x0000, 0x0000]

    # The failing word 0xFFFF opens the next code
    words += [0xFFFF, 0xFFFF, 0x0000, 0x0000, 0x9D9D]
    words += model.FRAME_END_WORDS
    instance = model.LangresseModel()
    instance.feed(words)
    output = instance.finish()
    assert instance.parser.code_errors == 3
    assert output[4:9] == [0x4040] * 4 + [0x4141]
    assert len(output) == 4 + 5 + 4 + 8


def test_registration():
    width = 32
    rng = np.random.default_rng(2)
    front = rng.integers(1, 255, size=(3, width))
    back = rng.integers(1, 255, size=(3, width))
    settings = model.Settings()
    settings.adapt_enable = False
    settings.track_enable = False
    processor = model.Processor(settings)
    processor.offset_x[:] = 3
    processor.offset_y[:] = 1
    processor.white[:] = 250
    processor.k[:] = 2048
    front_out, back_out = processor.process_line(width, front, back, 1)

    # Front (1, x) pairs with back (2, W-1-x+3), back (1, x) with front (0, W-1-x+3)
    for x in range(width):
        column = min(max(width - 1 - x + 3, 0), width - 1)
        darkness = max(0, 250 - int(back[2][column]))
        expected = min(max(int(front[1][x]) + ((2048 * darkness + 2048) >> 12), 1), 254)
        assert front_out[x] == expected
        darkness = max(0, 250 - int(front[0][column]))
        expected = min(max(int(back[1][x]) + ((2048 * darkness + 2048) >> 12), 1), 254)
        assert back_out[x] == expected


def test_row_lag():
    width = 32
    settings = model.Settings()
    processor = model.Processor(settings)
    flat = np.full((4, width), 100)
    processor.process_frame(width, flat, flat)
    assert processor.row == 0
    assert processor.white[0][0] == 248
    processor.process_frame(width, flat, flat)
    assert processor.white[0][0] == 248
    processor.process_frame(width, flat, flat)
    assert processor.row == 2
    assert processor.white[0][0] == 104
    assert processor.white[1][0] == 104
    assert processor.white[0][1] == 248

    # A frame of 130 lines holds two tile rows
    tall = np.full((130, width), 40)
    processor.process_frame(width, tall, tall)
    assert processor.row == 4
    assert processor.white[0][0] == 104
    processor.process_frame(width, flat, flat)
    assert processor.white[0][0] == 40


def test_lost_eav():
    words = model.SAV_WORDS + [0x2020] * 6 + model.EAV_WORDS
    words += model.SAV_WORDS + [0x3030] * 6 + [0xFFFF, 0x0000, 0x0000, 0x9C9C]
    words += model.SAV_WORDS + [0x4040] * 6 + model.EAV_WORDS
    words += model.SAV_WORDS + [0x5050] * 4 + model.EAV_WORDS
    words += model.FRAME_END_WORDS
    instance = model.LangresseModel()
    instance.feed(words)
    output = instance.finish()
    assert instance.parser.code_errors == 1
    assert instance.parser.line_errors == 2
    assert output[18:24] == [0x3030] * 6
    assert output[32:38] == [0x5050] * 4 + [0x8080] * 2
    assert len(output) == 3 * (6 + 8) + 8


def test_mirrored_tiles():
    # At W = 300 back column x takes every parameter of front tile (W-1-x) >> 7
    width = 300
    offsets = [(2, 0), (-3, 1), (1, -1)]
    rng = np.random.default_rng(3)
    front = rng.integers(1, 255, size=(3, width))
    back = rng.integers(1, 255, size=(3, width))
    settings = model.Settings()
    settings.adapt_enable = False
    settings.track_enable = False
    processor = model.Processor(settings)
    for tile, (dx, dy) in enumerate(offsets):
        processor.offset_x[tile] = dx
        processor.offset_y[tile] = dy
    processor.white[0][:3] = [216, 184, 152]
    processor.white[1][:3] = [232, 200, 136]
    processor.k[0][:3] = [500, 1500, 2500]
    processor.k[1][:3] = [1000, 2000, 3000]
    front_out, back_out = processor.process_line(width, front, back, 1)

    def column(x):
        return min(max(x, 0), width - 1)

    for x in range(width):
        tile = x >> 7
        dx, dy = offsets[tile]
        darkness = max(0, int(processor.white[1][tile]) - int(back[1 + dy][width - 1 - column(x - dx)]))
        expected = min(max(int(front[1][x]) + ((int(processor.k[0][tile]) * darkness + 2048) >> 12), 1), 254)
        assert front_out[x] == expected

        tile = (width - 1 - x) >> 7
        dx, dy = offsets[tile]
        darkness = max(0, int(processor.white[0][tile]) - int(front[1 - dy][width - 1 - column(x - dx)]))
        expected = min(max(int(back[1][x]) + ((int(processor.k[1][tile]) * darkness + 2048) >> 12), 1), 254)
        assert back_out[x] == expected

    # The back lane changes tile between back columns 43 and 44 and between 171 and 172
    assert [int(n) for n in processor.counts[1].sum(axis=1)[:3]] == [128, 128, 44]
    assert [int(n) for n in processor.counts[0].sum(axis=1)[:3]] == [128, 128, 44]


TESTS = [
    test_protection_bits,
    test_segments,
    test_tie_rules,
    test_offset_rounding,
    test_histogram_ties,
    test_clamp,
    test_coefficient_timing,
    test_frame_words,
    test_line_length,
    test_code_errors,
    test_lost_eav,
    test_registration,
    test_row_lag,
    test_mirrored_tiles,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(TESTS) - failures} of {len(TESTS)} model checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
