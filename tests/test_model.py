#!/usr/bin/env python3
# Reference model checks

import os
import random
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dru_model as dru  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ("workload", "cfgapply", "edges", "single", "narrow", "stress", "apply_waiting")


def uniform_pixels(color):
    return [[color] * dru.TILE for _ in range(dru.TILE)]


def uniform_samples(depth, confidence):
    return [[(depth, confidence)] * dru.COARSE for _ in range(dru.COARSE)]


def grid_labels():
    return [[(y // 16) * 4 + x // 16 for x in range(dru.TILE)] for y in range(dru.TILE)]


def constant_labels(label):
    return [[label] * dru.TILE for _ in range(dru.TILE)]


def plane_samples(c, gu, gv, confidence):
    # build z = c + gu*u + gv*v on the coarse grid
    return [[(c + gu * (sx - 16) + gv * (sy - 16), confidence) for sx in range(dru.COARSE)]
            for sy in range(dru.COARSE)]


def weighted_samples(points):
    samples = [[(0, 0)] * dru.COARSE for _ in range(dru.COARSE)]
    for (sx, sy), value in points.items():
        samples[sy][sx] = value
    return samples


# word formats

def test_color_word_layout():
    pixels = uniform_pixels((0, 0, 0))
    pixels[0][0] = (1, 2, 3)
    pixels[0][3] = (0x3FF, 0, 0x155)
    pixels[1][4] = (7, 0, 0)
    words = dru.encode_color_words(pixels, first_frame=True, first_row=False)
    assert words[0] == 1 | (2 << 10) | (3 << 20) | (0x3FF << 90) | (0x155 << 110) | (1 << 120)
    assert words[17] == 7
    decoded, first_frame, first_row = dru.decode_color_words(words)
    assert decoded == pixels
    assert first_frame and not first_row


def test_depth_and_output_word_layout():
    samples = uniform_samples(0, 0)
    samples[0][1] = (0xBEEF, 0x12)
    samples[2][3] = (5, 255)
    words = dru.encode_depth_words(samples)
    assert words[0] == (0xBEEF | (0x12 << 16)) << 24
    assert words[33] == (5 | (255 << 16)) << 24
    assert dru.decode_depth_words(words) == samples

    buffer = dru.depth_buffer_words(samples)
    assert buffer[0] == (0xBEEF | (0x12 << 16)) << 24
    assert buffer[16] == (5 | (255 << 16)) << 72

    depths = [[0] * dru.TILE for _ in range(dru.TILE)]
    depths[0][2] = 0xABCD
    depths[63][63] = 1
    words = dru.encode_output_words(depths)
    assert words[0] == 0xABCD << 32
    assert words[1023] == 1 << 48
    assert dru.decode_output_words(words) == depths


def test_config_word():
    config = dru.Config(color_weight=0x12, space_weight=0x34, threshold=0x5678, width=5, blend=0x9A)
    assert config.word() == 0x12345678059A
    assert dru.Config.from_word(config.word()) == config
    assert dru.DEFAULT_CONFIG.word() == 0x041004000240


def test_label_words_and_edges():
    labels = grid_labels()
    labels[0][17] = 0xC
    words = dru.label_words(labels)
    assert len(words) == 256
    assert words[0] == 0
    assert words[1] == 0x1111111111111111 & ~(0xF << 4) | (0xC << 4)
    assert words[255] == 0xFFFFFFFFFFFFFFFF
    assert dru.unpack_label_words(words) == labels

    labels[63][40] = 7
    labels[24][63] = 2
    bottom, right = dru.edge_labels(labels)
    assert bottom == [12, 13, 7, 15]
    assert right == [3, 2, 11, 15]


def test_moment_word_fields():
    moments = dru.Moments(261120, -4177920, 4177919, 22325760, -16711680, 22325760,
                         17112514560, -273825792000, 256600)
    word = dru.pack_moments(moments)
    assert word >> 255 == 0
    assert word & ((1 << 18) - 1) == 261120
    assert dru.unpack_moments(word) == moments
    assert dru.moment_address(1, True, 9) == 0x39

    too_wide = moments._replace(S=1 << 18)
    try:
        dru.pack_moments(too_wide)
    except ValueError:
        pass
    else:
        raise AssertionError("a 19-bit S was packed into 18 bits")


def test_plane_record():
    plane = dru.Plane(-8388607, 524287, -1)
    word = dru.pack_plane(plane)
    assert word == 0x800001 | (0x7FFFF << 24) | (0xFFFFF << 44)
    assert dru.unpack_plane(word) == plane


# clustering

def test_window_rule_reaches_seed_2_2():
    background = (200, 512, 512)
    red = (800, 300, 900)
    pixels = uniform_pixels(background)
    pixels[0][0] = red
    pixels[40][40] = red

    assert dru.candidates(0, 0) == [0, 1, 2, 4, 5, 6, 8, 9, 10]
    assert dru.candidates(63, 63) == [5, 6, 7, 9, 10, 11, 13, 14, 15]
    assert dru.candidates(20, 50) == [4, 5, 6, 8, 9, 10, 12, 13, 14]

    seeds = dru.seed_centers(pixels)
    assert seeds[10] == dru.Center(800, 300, 900, 40, 40)
    assert dru.distance(red, 0, 0, seeds[10], dru.DEFAULT_CONFIG) == 16 * 80
    assert dru.distance(red, 0, 0, seeds[0], dru.DEFAULT_CONFIG) == 4 * 1200 + 16 * 16

    result = dru.cluster(pixels)
    assert result.label_maps[0][0][0] == 10
    assert result.centers[1][10] == dru.Center(800, 300, 900, 20, 20)
    assert result.labels[0][0] == 10
    assert result.labels[40][40] == 10


def test_tie_goes_to_lowest_index():
    pixels = uniform_pixels((300, 300, 300))
    result = dru.cluster(pixels, dru.Config(space_weight=0))
    # every distance is 0, so each pixel takes the first candidate of its window
    assert result.labels[0][0] == 0
    assert result.labels[63][63] == 5
    assert result.labels[0][63] == 1
    assert result.labels[63][0] == 4
    assert dru.iteration_counts(result)[3][:6] == [1024, 1024, 0, 0, 1024, 1024]


def test_row_two_label_in_grid_row_zero():
    grey = (400, 500, 500)
    green = (700, 100, 150)
    pixels = uniform_pixels(grey)
    for y in range(0, 4):
        for x in range(16, 24):
            pixels[y][x] = green
    pixels[40][24] = green

    result = dru.cluster(pixels)
    assert result.centers[1][9] == dru.Center(700, 100, 150, 19, 2)
    for y in range(0, 4):
        for x in range(16, 24):
            assert result.labels[y][x] == 9
    assert result.labels[40][24] == 9

    fit = dru.fit_tile(uniform_samples(1000, 10), result.labels)
    assert fit.labels[0][8] == 9
    assert fit.first_moments[9].S == 10 * 9


def test_center_update_and_counts():
    rng = random.Random(5)
    pixels = [[(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)) for _ in range(64)] for _ in range(64)]
    result = dru.cluster(pixels)
    counts = dru.iteration_counts(result)
    assert len(counts) == 4
    for per_label in counts:
        assert sum(per_label) == 4096

    # recompute center 5 after iteration 0 by hand
    members = [(pixels[y][x], x, y) for y in range(64) for x in range(64) if result.label_maps[0][y][x] == 5]
    n = len(members)
    assert n == counts[0][5] and n > 0
    expected = dru.Center(sum(p[0] for p, _, _ in members) // n, sum(p[1] for p, _, _ in members) // n,
                          sum(p[2] for p, _, _ in members) // n, sum(x for _, x, _ in members) // n,
                          sum(y for _, _, y in members) // n)
    assert result.centers[1][5] == expected

    # compare the fast labelling with the per-pixel rule
    for y in range(0, 64, 3):
        for x in range(64):
            assert result.label_maps[2][y][x] == dru.assign_label(pixels, x, y, result.centers[2], dru.DEFAULT_CONFIG)


def test_unused_label_keeps_center():
    pixels = uniform_pixels((300, 300, 300))
    result = dru.cluster(pixels, dru.Config(space_weight=0))
    assert dru.iteration_counts(result)[0][15] == 0
    assert result.centers[3][15] == dru.Center(300, 300, 300, 56, 56)


# plane fitting

def test_flat_plane_from_uniform_depth():
    fit = dru.fit_tile(uniform_samples(1234, 200), grid_labels())
    for label in range(16):
        assert fit.first_planes[label] == dru.Plane(1234 * 64, 0, 0)
        assert fit.planes[label] == dru.Plane(78976, 0, 0)
    assert dru.evaluate(fit.planes[0], -32, -32) == 1234

    tile = dru.Tile(uniform_pixels((512, 512, 512)), uniform_samples(1234, 200), True, True)
    result = dru.run_tiles([tile])[0]
    assert all(depth == 1234 for row in result.depths for depth in row)


def test_sloped_plane_recovered_exactly():
    samples = plane_samples(1000, 3, 2, 50)
    fit = dru.fit_tile(samples, grid_labels())
    assert fit.first_moments[0].S == 3200
    assert fit.first_moments[0].Su == 50 * 8 * (-100)
    for label in range(16):
        assert fit.first_planes[label] == dru.Plane(64000, 768, 512)
        assert fit.planes[label] == dru.Plane(64000, 768, 512)
        assert fit.second_moments[label] == fit.first_moments[label]

    plane = fit.planes[0]
    assert dru.evaluate(plane, 0, 0) == 1000
    assert dru.evaluate(plane, 1, 0) == 1002
    assert dru.evaluate(plane, -32, -32) == 920


def test_zero_confidence_tile():
    rng = random.Random(3)
    samples = [[(rng.randrange(65536), 0) for _ in range(32)] for _ in range(32)]
    fit = dru.fit_tile(samples, grid_labels())
    assert fit.totals == (0, 0)
    assert all(plane == dru.ZERO_PLANE for plane in fit.planes)

    tile = dru.Tile(uniform_pixels((100, 600, 700)), samples, True, True)
    result = dru.run_tiles([tile])[0]
    assert all(word == 0 for word in result.words)


def test_zero_weight_label_takes_tile_mean():
    labels = [[0 if x < 32 else 1 for x in range(64)] for y in range(64)]
    samples = []
    for sy in range(32):
        row = []
        for sx in range(32):
            if sx >= 16:
                row.append((5000, 0))
            elif sy < 16:
                row.append((100, 1))
            else:
                row.append((201, 2))
        samples.append(row)
    fit = dru.fit_tile(samples, labels)
    assert fit.totals == (768, 128512)
    assert fit.first_moments[1].S == 0
    assert fit.first_planes[1] == dru.Plane(10709, 0, 0)
    assert fit.planes[1] == dru.Plane(10709, 0, 0)
    assert fit.planes[7] == dru.Plane(10709, 0, 0)


def test_collinear_samples():
    points = {(5, sy): (100 + 10 * sy, 1) for sy in range(31)}
    points[(5, 31)] = (10000, 1)
    fit = dru.fit_tile(weighted_samples(points), constant_labels(0))

    det, _ = dru.cramer(fit.first_moments[0])
    assert det == 0
    assert fit.first_planes[0] == dru.Plane(35500, 0, 0)

    # the outlier is rejected, and the pass-1 plane is kept rather than the pass-2 mean
    assert fit.second_moments[0].S == 31
    assert not fit.accepted[31][5]
    assert fit.planes[0] == dru.Plane(35500, 0, 0)


def test_threshold_zero():
    points = {(16, 16): (100, 1), (17, 16): (100, 1), (16, 17): (100, 1), (17, 17): (104, 1)}
    samples = weighted_samples(points)

    fit = dru.fit_tile(samples, constant_labels(0), dru.Config(threshold=0))
    assert fit.first_planes[0] == dru.Plane(6336, 512, 512)
    assert fit.second_moments[0].S == 0
    assert fit.planes[0] == dru.Plane(6336, 512, 512)

    # a residual of exactly one depth unit passes T = 1
    fit = dru.fit_tile(samples, constant_labels(0), dru.Config(threshold=1))
    assert fit.second_moments[0].S == 4
    assert fit.planes[0] == dru.Plane(6336, 512, 512)

    exact = dru.fit_tile(plane_samples(1000, 3, 2, 9), grid_labels(), dru.Config(threshold=0))
    assert exact.second_moments[6] == exact.first_moments[6]


def test_residual_boundary():
    plane = dru.Plane(6336, 512, 512)
    assert dru.within_threshold(100, 0, 0, plane, 1)
    assert not dru.within_threshold(100, 0, 0, plane, 0)
    assert dru.within_threshold(99, 0, 0, plane, 0)
    assert dru.within_threshold(2148, -4, 3, plane, 2051)
    assert not dru.within_threshold(2149, -4, 3, plane, 2051)


def test_quantize_truncates_toward_zero():
    assert dru.quantize(5, 2, 0, 24) == 2
    assert dru.quantize(-5, 2, 0, 24) == -2
    assert dru.quantize(-1, 3, 8, 20) == -85
    assert dru.quantize(1 << 40, 1, 8, 20) == 524287
    assert dru.quantize(-(1 << 40), 1, 8, 20) == -524287


def test_steep_plane_saturates():
    rising = {(0, 0): (0, 9), (1, 0): (65535, 9), (0, 1): (0, 9), (1, 1): (65535, 9)}
    fit = dru.fit_tile(weighted_samples(rising), constant_labels(0))
    assert fit.planes[0] == dru.Plane(8388607, 524287, 0)
    assert dru.evaluate(fit.planes[0], -32, -32) == 65535

    falling = {(0, 0): (65535, 9), (1, 0): (0, 9), (0, 1): (65535, 9), (1, 1): (0, 9)}
    fit = dru.fit_tile(weighted_samples(falling), constant_labels(0))
    assert fit.planes[0] == dru.Plane(-8388607, -524287, 0)
    assert dru.evaluate(fit.planes[0], -32, -32) == 0
    assert dru.evaluate(fit.planes[0], 31, 31) == 0


# blender

def test_blend_inside_tile():
    labels = [[0 if x < 32 else 1 for x in range(64)] for y in range(64)]
    planes = [dru.Plane(64 * 1000, 0, 0), dru.Plane(64 * 2000, 0, 0)] + [dru.ZERO_PLANE] * 14

    depths = dru.blend_tile(labels, planes, None, None, False, False, dru.Config(width=2, blend=64))
    assert depths[10][29] == 1000
    assert depths[10][30] == (1000 * 192 + 2000 * 64 + 128) >> 8 == 1250
    assert depths[10][31] == 1250
    assert depths[10][32] == (2000 * 192 + 1000 * 64 + 128) >> 8 == 1750
    assert depths[10][34] == 2000

    depths = dru.blend_tile(labels, planes, None, None, False, False, dru.Config(width=0, blend=255))
    assert depths[10][31] == 1000
    depths = dru.blend_tile(labels, planes, None, None, False, False, dru.Config(width=1, blend=255))
    assert depths[10][31] == (1000 + 2000 * 255 + 128) >> 8 == 1996
    depths = dru.blend_tile(labels, planes, None, None, False, False, dru.Config(width=1, blend=0))
    assert depths[10][31] == 1000


def test_blend_priority_and_edges():
    labels = constant_labels(0)
    labels[5][10] = 1
    labels[3][12] = 2
    labels[40][30] = 3
    planes = [dru.Plane(64 * 100, 0, 0), dru.Plane(64 * 301, 0, 0), dru.Plane(64 * 501, 0, 0),
              dru.Plane(64 * 1101, 0, 0)] + [dru.ZERO_PLANE] * 12
    top = [dru.Plane(64 * 901, 0, 0)] * 4
    left = [dru.Plane(64 * 701, 0, 0)] * 4
    config = dru.Config(width=2, blend=128)

    # check each rule in order: above, left, right, below
    depths = dru.blend_tile(labels, planes, top, left, True, True, config)
    assert depths[7][10] == (100 + 301 + 1) // 2
    assert depths[5][10] == (301 + 100 + 1) // 2
    assert depths[1][12] == (100 + 901 + 1) // 2
    assert depths[1][1] == (100 + 901 + 1) // 2
    assert depths[20][1] == (100 + 701 + 1) // 2
    assert depths[3][10] == (100 + 501 + 1) // 2
    assert depths[38][30] == (100 + 1101 + 1) // 2
    assert depths[20][20] == 100

    # drop the tile neighbours
    depths = dru.blend_tile(labels, planes, top, left, False, False, config)
    assert depths[0][0] == 100
    assert depths[1][12] == (100 + 501 + 1) // 2
    assert depths[20][1] == 100
    assert depths[5][10] == (301 + 100 + 1) // 2


def test_slope_continues_across_tile_edges():
    tiles = []
    for row in range(2):
        for column in range(2):
            samples = [[(1000 + 3 * (32 * column + sx) + 2 * (32 * row + sy), 100) for sx in range(32)]
                       for sy in range(32)]
            tiles.append(dru.Tile(uniform_pixels((500, 500, 500)), samples,
                                  first_frame=(row == 0 and column == 0), first_row=(column == 0)))
    results = dru.run_tiles(tiles)

    for result in results:
        for py in range(64):
            for px in range(64):
                X = 64 * result.column + px
                Y = 64 * result.row + py
                assert result.depths[py][px] == (2000 + 3 * X + 2 * Y + 1) // 2

    # without the +64 shift the left plane would give another value
    right_tile = results[1]
    assert right_tile.has_left and not right_tile.has_top
    left_plane = right_tile.left[0]
    assert dru.evaluate(left_plane, -32 + 64, -32) == right_tile.depths[0][0]
    assert dru.evaluate(left_plane, -32, -32) != right_tile.depths[0][0]
    assert results[2].has_top and results[3].has_top and results[3].has_left


def test_positions_and_stale_line_buffer():
    rng = random.Random(11)

    def random_tile(first_frame, first_row):
        pixels = [[(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)) for _ in range(64)]
                  for _ in range(64)]
        samples = [[(rng.randrange(65536), rng.randrange(256)) for _ in range(32)] for _ in range(32)]
        return dru.Tile(pixels, samples, first_frame, first_row)

    wide = [random_tile(True, True), random_tile(False, False), random_tile(False, False),
            random_tile(False, True), random_tile(False, False)]
    narrow = [random_tile(True, False), random_tile(False, True)]

    state = dru.EdgeState()
    wide_results = dru.run_tiles(wide, state)
    assert [(r.row, r.column) for r in wide_results] == [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1)]
    assert wide_results[4].top == [wide_results[1].fit.planes[label] for label in wide_results[1].bottom]
    assert wide_results[4].left == [wide_results[3].fit.planes[label] for label in wide_results[3].right]
    stale = state.line_buffer[8:12]

    narrow_results = dru.run_tiles(narrow, state)
    assert [(r.row, r.column) for r in narrow_results] == [(0, 0), (1, 0)]
    assert state.line_buffer[8:12] == stale
    assert narrow_results[1].top == [narrow_results[0].fit.planes[label] for label in narrow_results[0].bottom]

    # stale P and right-edge entries must not change the output
    fresh = dru.run_tiles(narrow)
    assert [r.words for r in fresh] == [r.words for r in narrow_results]

    try:
        dru.run_tiles([random_tile(False, False)])
    except ValueError:
        pass
    else:
        raise AssertionError("a stream without a first-frame tile was accepted")


# ring registers

def test_revision_register():
    assert dru.revision(3) == 0x23
    assert dru.revision(4) == 0x24
    assert dru.revision(4, layout_revision=7) == 0x74
    for lanes in (3, 4):
        values = dru.register_values(lanes)
        assert len(values) == 128
        assert values[0x0A] == dru.revision(lanes)
        assert values[0x0A] & 0x88 == 0
        assert values[0x09] == 0 and values[0x0B] == 0
    try:
        dru.revision(8)
    except ValueError:
        pass
    else:
        raise AssertionError("a lane count of 8 fitted the 3-bit field")


def test_register_values_after_reset():
    values = dru.register_values(3)
    assert values[0x00] == 0x44
    assert values[0x01:0x0C] == [0x00, 4, 16, 0x00, 0x04, 2, 64, 0, 0, 0x23, 0]
    assert values[0x10:0x14] == [0, 0, 0, 0]
    assert not any(values[address] for address in range(128) if address not in dru.REGISTER_NAMES)

    shadow = dru.Config(color_weight=0x12, space_weight=0x34, threshold=0x5678, width=5, blend=0x9A)
    assert dru.register_values(4, shadow)[0x02:0x0B] == [0x12, 0x34, 0x78, 0x56, 5, 0x9A, 0, 0, 0x24]


def test_revision_matches_rtl_and_bench():
    # Both sources must build REVISION from the lane count of dru_pkg and the same layout revision as the model.
    for source, name in (("rtl/dru_ring_node.sv", "REVISION"), ("tb/dru_tb.sv", "REVISION_VALUE")):
        with open(os.path.join(ROOT, source)) as handle:
            text = handle.read()
        layout = re.search(r"localparam logic \[2:0\] LAYOUT_REVISION = 3'd(\d+);", text)
        assert layout, f"{source} declares no LAYOUT_REVISION"
        assert int(layout.group(1)) == dru.LAYOUT_REVISION, f"{source} has layout revision {layout.group(1)}"
        layout = f"localparam logic [7:0] {name} = {{1'b0, LAYOUT_REVISION, 1'b0, 3'(LANES)}};"
        assert layout in text, f"{source} builds {name} otherwise than the model"


# generated cases

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("//"), f"{path} has no header comment"
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


def test_generated_cases_match_model():
    for name in CASE_NAMES:
        folder = os.path.join(CASES, name)
        assert os.path.isdir(folder), f"{folder} is missing, run tests/gen_cases.py"
        count = read_hex(os.path.join(folder, "meta.hex"))[0]
        color = read_hex(os.path.join(folder, "color.hex"))
        depth = read_hex(os.path.join(folder, "depth.hex"))
        configs = read_hex(os.path.join(folder, "cfg.hex"))
        expect = read_hex(os.path.join(folder, "expect.hex"))
        assert len(color) == 1024 * count and len(depth) == 512 * count
        assert len(configs) == count and len(expect) == 1024 * count

        tiles = []
        for k in range(count):
            pixels, first_frame, first_row = dru.decode_color_words(color[1024 * k:1024 * (k + 1)])
            samples = dru.decode_depth_words(depth[512 * k:512 * (k + 1)])
            tiles.append(dru.Tile(pixels, samples, first_frame, first_row, dru.Config.from_word(configs[k])))
        words = [word for tile_words in dru.run_frame(tiles) for word in tile_words]
        assert words == expect, f"case {name} differs from the model"
        print(f"  case {name}: {count} tiles match")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        start = time.time()
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name} ({time.time() - start:.2f} s)")
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
