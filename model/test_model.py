# Reference model tests

import filecmp
import os
import random
import subprocess
import sys

import pytest

import alf_model as model
import make_cases
from alf_model import CoreBeat, Seam


def geometry(width, height, ctu_size, seams=()):
    return model.decode_geometry(model.geometry_registers(width, height, ctu_size, seams))


def picture_from(width, height, function, org_function=None):
    rec = [[function(x, y) for x in range(width)] for y in range(height)]
    org_function = org_function or function
    org = [[org_function(x, y) for x in range(width)] for y in range(height)]
    return model.Picture(width, height, rec, org)


def csr_entries(registers, frame=0):
    return [(frame, index, value) for index, value in sorted(registers.items())]


# Whole picture counted once

GRID_WIDTH = 384
GRID_HEIGHT = 320
GRID_SEAMS = [Seam(96, False, True), Seam(192, False, True), Seam(288, False, True),
              Seam(80, True, True), Seam(160, True, True), Seam(240, True, True)]


def grid_band(picture, grid, repeat_seam=None):
    beats = []
    order = list(range(model.SEAMS)) + ([repeat_seam] if repeat_seam is not None else [])
    for number, seam_index in enumerate(order):
        seam = grid.seams[seam_index]
        count = model.seam_segment_count(grid, seam)
        for k in range(count):
            rec, org = model.segment_samples(picture, seam, k)
            frame_last = number == len(order) - 1 and k == count - 1
            beats += model.segment_beats(rec, org, seam_index, seam_first=k == 0, frame_last=frame_last)
    return beats


def class_counts(picture, grid, blocks):
    counts = [0] * model.CLASSES
    for x0, y0 in blocks:
        class_index, _ = model.classify_block(picture, x0, y0, grid)
        counts[class_index] += 16
    return counts


def count_beats(counts):
    beats = [CoreBeat(count, model.ACCUMULATORS - 1, class_index) for class_index, count in enumerate(counts)]
    beats[-1] = CoreBeat(beats[-1].sum, beats[-1].index, beats[-1].class_index, True)
    return [model.pack_core_beat(beat) for beat in beats]


def count_mismatches(drained, direct):
    return [(class_index, drained[class_index], direct[class_index])
            for class_index in range(model.CLASSES) if drained[class_index] != direct[class_index]]


def position_faults(records, core):
    """Blocks counted twice or never by the seams and the cores together."""
    seen = {}
    for block in records:
        if block.skip is None:
            seen[(block.x0, block.y0)] = seen.get((block.x0, block.y0), 0) + 1
    for position in core:
        seen[position] = seen.get(position, 0) + 1
    return [position for position, count in seen.items() if count != 1], len(seen)


@pytest.fixture(scope="module")
def tile_grid():
    registers = model.geometry_registers(GRID_WIDTH, GRID_HEIGHT, 64, GRID_SEAMS)
    grid = model.decode_geometry(registers)
    picture = make_cases.structured_picture(GRID_WIDTH, GRID_HEIGHT, 11)
    core = model.core_blocks(grid)
    direct = class_counts(picture, grid, model.picture_blocks(grid))
    core_counts = class_counts(picture, grid, core)
    band = grid_band(picture, grid)
    result = model.run_frames(band, count_beats(core_counts), csr_entries(registers))
    return registers, grid, picture, band, core, direct, result


def test_every_block_counted_once(tile_grid):
    print("check: 384x320 tile grid, seam blocks and core blocks cover every block of the picture once")
    registers, grid, picture, band, core, direct, result = tile_grid
    print(f"  {result.segments} segments, {len(core)} core blocks")

    faults, covered = position_faults(result.blocks, core)
    assert faults == []
    assert covered == len(model.picture_blocks(grid))

    print("check: drained sample counts (accumulator 91) equal a direct count of the whole picture")
    drained = model.drained_counts(result.drained[0])
    assert count_mismatches(drained, direct) == []
    assert sum(drained) == GRID_WIDTH * GRID_HEIGHT
    assert result.errors == 0


def test_double_counted_region_is_detected(tile_grid):
    print("check: a seam sent twice is caught by both the position and the count comparison")
    registers, grid, picture, band, core, direct, good = tile_grid
    core_beats = count_beats(class_counts(picture, grid, core))
    result = model.run_frames(grid_band(picture, grid, repeat_seam=1), core_beats, csr_entries(registers))
    faults, _ = position_faults(result.blocks, core)
    assert len(faults) == 6 * (GRID_HEIGHT // 4)
    assert count_mismatches(model.drained_counts(result.drained[0]), direct) != []

    print("check: cores that leave out the band of one seam are caught by both comparisons")
    partial = model.decode_geometry(model.geometry_registers(GRID_WIDTH, GRID_HEIGHT, 64, GRID_SEAMS[:5]))
    wide_core = model.core_blocks(partial)
    faults, _ = position_faults(good.blocks, wide_core)
    assert faults != []
    result = model.run_frames(band, count_beats(class_counts(picture, grid, wide_core)), csr_entries(registers))
    assert count_mismatches(model.drained_counts(result.drained[0]), direct) != []


def test_whole_picture_sums():
    print("check: all 92 accumulators of seams plus cores equal the whole-picture statistics (128x96, CTU 32)")
    registers = model.geometry_registers(128, 96, 32, [Seam(64, False, True), Seam(48, True, True)])
    grid = model.decode_geometry(registers)
    picture = make_cases.structured_picture(128, 96, 12)
    band = make_cases.seam_segments(picture, grid, [0, 1], tag=0)
    core = make_cases.interior_core_beats(picture, grid, tag=0)
    result = model.run_frames(band, core, csr_entries(registers))
    whole = model.region_statistics(picture, grid, model.picture_blocks(grid))
    for class_index in range(model.CLASSES):
        assert result.drained[0][class_index] == [value & model.SUM_MASK for value in whole[class_index]]


# Classification

PLAIN = geometry(40, 40, 128)


def block_class(function, x0=16, y0=16, grid=PLAIN):
    picture = picture_from(grid.width, grid.height, function)
    return model.classify_block(picture, x0, y0, grid)


def test_flat_block():
    print("check: a flat block has zero gradients, class 0 and transpose 3 (dirHV 3, dirD 2)")
    picture = picture_from(40, 40, lambda x, y: 512)
    assert model.block_gradient_sums(picture, 16, 16, PLAIN) == (0, 0, 0, 0, 64)
    assert block_class(lambda x, y: 512) == (0, 3)


def test_linear_ramps_have_no_gradient():
    print("check: linear ramps along x and y have zero Laplacians and class 0")
    assert block_class(lambda x, y: 100 + 20 * x) == (0, 3)
    assert block_class(lambda x, y: 100 + 20 * y) == (0, 3)


def test_curved_ramps():
    # second difference 2: sumH = sumD0 = sumD1 = 64, activity 0, strong direction
    print("check: a ramp curving along x gives class 20 transpose 3, along y class 20 transpose 2")
    assert block_class(lambda x, y: 100 + (x - 20) ** 2) == (20, 3)
    assert block_class(lambda x, y: 100 + (y - 20) ** 2) == (20, 2)

    print("check: columns and rows of amplitude 100 give activity class 4, class 24")
    assert block_class(lambda x, y: 400 + 100 * (x % 2)) == (24, 3)
    assert block_class(lambda x, y: 400 + 100 * (y % 2)) == (24, 2)


def test_diagonal_stripes():
    # period-4 stripes of amplitude 40: sumV = sumH = 1280, the diagonal 2560, activity 10
    print("check: stripes along x + y give class 13 transpose 1, along x - y class 13 transpose 3")
    wave = (0, 0, 40, 40)
    assert block_class(lambda x, y: 500 + wave[(x + y) % 4]) == (13, 1)
    assert block_class(lambda x, y: 500 + wave[(x - y) % 4]) == (13, 3)


def test_class_from_sums():
    print("check: class and transpose from hand-worked gradient sums")
    assert model.class_from_sums(300, 100, 150, 150, 64) == (16, 2)
    assert model.class_from_sums(100, 300, 150, 150, 64) == (16, 3)
    assert model.class_from_sums(0, 0, 0, 0, 64) == (0, 3)
    assert model.class_from_sums(100, 100, 1000, 0, 64) == (10, 1)
    assert model.class_from_sums(100, 100, 0, 1000, 64) == (10, 3)
    assert model.class_from_sums(5000, 5000, 5000, 5000, 64) == (4, 3)
    assert model.class_from_sums(128, 128, 0, 0, 64) == (1, 3)
    assert model.class_from_sums(127, 128, 0, 0, 64) == (0, 3)

    print("check: ac = 96 raises the activity of a boundary block")
    assert model.class_from_sums(100, 100, 0, 0, 96) == (1, 3)
    assert model.class_from_sums(100, 100, 0, 0, 64) == (0, 3)


# Virtual boundaries

BOUNDARY = geometry(64, 256, 64)
WIDE = geometry(64, 256, 128)
SHORT_LAST = geometry(64, 252, 64)


def test_vertical_offsets():
    print("check: y1, y2, y3 around the boundary of CTU 64, in a full last CTU row too, and none in a short one")
    expected = {55: (1, 2, 3), 56: (1, 2, 3), 57: (1, 2, 2), 58: (1, 1, 1), 59: (0, 0, 0),
                60: (0, 0, 0), 61: (1, 1, 1), 62: (1, 2, 2), 63: (1, 2, 3), 64: (1, 2, 3)}
    for y, offsets in expected.items():
        assert model.vertical_offsets(y, BOUNDARY) == offsets
        assert model.vertical_offsets(y + 128, BOUNDARY) == offsets
        assert model.vertical_offsets(y + 192, BOUNDARY) == offsets
        assert model.vertical_offsets(y + 192, SHORT_LAST) == (1, 2, 3)


def test_classification_window():
    print("check: minY, maxY and ac of the block rows at the boundary")
    assert model.classification_window(52, BOUNDARY) == (-2, 5, 64)
    assert model.classification_window(56, BOUNDARY) == (-2, 3, 96)
    assert model.classification_window(60, BOUNDARY) == (0, 5, 96)
    assert model.classification_window(64, BOUNDARY) == (-2, 5, 64)
    assert model.classification_window(248, BOUNDARY) == (-2, 3, 96)
    assert model.classification_window(252, BOUNDARY) == (0, 5, 96)
    assert model.classification_window(248, SHORT_LAST) == (-2, 5, 64)

    print("check: gradient rows at yc = C - 5 and C - 4")
    assert model.gradient_rows(58, BOUNDARY) == (57, 59)
    assert model.gradient_rows(59, BOUNDARY) == (58, 59)
    assert model.gradient_rows(60, BOUNDARY) == (60, 61)
    assert model.gradient_rows(251, BOUNDARY) == (250, 251)
    assert model.gradient_rows(251, SHORT_LAST) == (250, 252)

    print("check: the picture's last CTU row has a boundary only if it holds more than C - 4 rows")
    short = geometry(64, 180, 64)
    assert model.has_virtual_boundary(127, short) and not model.has_virtual_boundary(128, short)
    assert model.has_virtual_boundary(128, geometry(64, 189, 64))
    assert not model.has_virtual_boundary(128, geometry(64, 188, 64))
    assert model.classification_window(120, short) == (-2, 3, 96)
    assert model.classification_window(176, short) == (-2, 5, 64)


def split_picture(rows, seed):
    """Random samples above the boundary at y = 60 and others below it."""
    upper = random.Random(seed)
    lower = random.Random(seed + 1)
    rec = [[(upper if y < 60 else lower).randrange(1024) for x in range(64)] for y in range(rows)]
    org = [[(upper if y < 60 else lower).randrange(1024) for x in range(64)] for y in range(rows)]
    return rec, org


def test_boundary_isolates_rows():
    print("check: blocks at y0 = 56 and 60 read nothing across the boundary at y = 60, but do with CTU 128")
    first_rec, first_org = split_picture(256, 21)
    second_rec, second_org = split_picture(256, 21)
    noise = random.Random(99)
    for y in range(60, 256):
        second_rec[y] = [noise.randrange(1024) for _ in range(64)]
        second_org[y] = [noise.randrange(1024) for _ in range(64)]
    first = model.Picture(64, 256, first_rec, first_org)
    second = model.Picture(64, 256, second_rec, second_org)
    assert model.block_statistics(first, 24, 56, BOUNDARY) == model.block_statistics(second, 24, 56, BOUNDARY)
    assert model.block_statistics(first, 24, 56, WIDE) != model.block_statistics(second, 24, 56, WIDE)

    for y in range(0, 60):
        second_rec[y] = [noise.randrange(1024) for _ in range(64)]
        second_org[y] = [noise.randrange(1024) for _ in range(64)]
    second = model.Picture(64, 256, first_rec[:60] + second_rec[60:], first_org[:60] + second_org[60:])
    third = model.Picture(64, 256, second_rec, second_org)
    assert model.block_statistics(second, 24, 60, BOUNDARY) == model.block_statistics(third, 24, 60, BOUNDARY)
    assert model.block_statistics(second, 24, 60, WIDE) != model.block_statistics(third, 24, 60, WIDE)

    print("check: without a boundary (last CTU row) the same change reaches the block")
    last = geometry(64, 60, 64)
    short_first = model.Picture(64, 64, first_rec[:64], first_org[:64])
    short_second = model.Picture(64, 64, first_rec[:60] + second_rec[60:64], first_org[:60] + second_org[60:64])
    assert model.block_statistics(short_first, 24, 56, last) != model.block_statistics(short_second, 24, 56, last)


def test_pair_terms():
    print("check: pair terms of an ordinary row against the taps of the 7x7 diamond")
    rng = random.Random(4)
    picture = picture_from(64, 256, lambda x, y: rng.randrange(1024))
    x, y = 30, 40
    taps = (((0, 3), (0, -3)), ((1, 2), (-1, -2)), ((0, 2), (0, -2)), ((-1, 2), (1, -2)),
            ((2, 1), (-2, -1)), ((1, 1), (-1, -1)), ((0, 1), (0, -1)), ((-1, 1), (1, -1)),
            ((-2, 1), (2, -1)), ((3, 0), (-3, 0)), ((2, 0), (-2, 0)), ((1, 0), (-1, 0)))
    centre = picture.rec(x, y)
    expected = [picture.rec(x + p[0], y + p[1]) + picture.rec(x + q[0], y + q[1]) - 2 * centre for p, q in taps]
    assert model.pair_terms(picture, x, y, BOUNDARY) == expected


def test_pair_terms_at_boundary():
    print("check: at yc = C - 5 the vertical taps fold onto the row itself")
    rng = random.Random(5)
    picture = picture_from(64, 256, lambda x, y: rng.randrange(1024))
    terms = model.pair_terms(picture, 30, 59, BOUNDARY)
    assert terms[0] == terms[2] == terms[6] == 0
    assert terms[4] == terms[8] == terms[10]
    assert terms[1] == terms[3] == terms[5] == terms[7] == terms[11]
    centre = picture.rec(30, 59)
    assert terms[9] == picture.rec(33, 59) + picture.rec(27, 59) - 2 * centre


# Tables

def test_transpose_tables_are_permutations():
    print("check: each coefficient order is a permutation of 0 to 11")
    for order in model.COEFFICIENT_ORDER:
        assert sorted(order) == list(range(model.TERMS))
    print("check: operands place G[g] at E[idx[g]]")
    terms = list(range(100, 112))
    for transpose, order in enumerate(model.COEFFICIENT_ORDER):
        result = model.operands(terms, transpose)
        assert sorted(result) == terms
        assert all(result[order[g]] == terms[g] for g in range(model.TERMS))
    assert sorted(set(model.TRANSPOSE_TABLE)) == [0, 1, 2, 3]
    assert len(model.VAR_TABLE) == 16

    print("check: orders 1 to 3 map each tap to its diagonal flip, vertical flip and rotation")
    taps = [(dx, (0, 1, 2, 3)[n]) for dx, n in model.PAIR_TAPS]
    transforms = (lambda dx, dy: (dx, dy), lambda dx, dy: (dy, dx), lambda dx, dy: (-dx, dy),
                  lambda dx, dy: (-dy, dx))
    for order, transform in zip(model.COEFFICIENT_ORDER, transforms):
        for g, (dx, dy) in enumerate(taps):
            moved = transform(dx, dy)
            assert taps[order[g]] in (moved, (-moved[0], -moved[1]))


def test_product_order():
    print("check: products 0 to 77 are E[m] E[n] in row order, 78 to 89 E[m] T, then T^2 and 1")
    operand = [2 ** g for g in range(model.TERMS)]
    products = model.sample_products(operand, -3)
    assert len(products) == model.ACCUMULATORS
    assert products[0] == 1 and products[1] == 2 and products[11] == 2 ** 11 and products[12] == 4
    assert products[77] == 2 ** 22
    for m in range(model.TERMS):
        for n in range(m, model.TERMS):
            assert products[model.product_index(m, n)] == 2 ** (m + n)
        assert products[78 + m] == -3 * 2 ** m
    assert products[90:] == [9, 1]
    assert model.accumulator_location(3, 91) == (0, 39, 1)
    assert model.accumulator_location(0, 5) == (1, 0, 0)


# Beat formats

def test_band_beat_round_trip():
    print("check: band beats pack and unpack, fields at their bits")
    rng = random.Random(31)
    for _ in range(200):
        beat = model.BandBeat(tuple(rng.randrange(1024) for _ in range(6)), tuple(rng.randrange(1024) for _ in range(6)),
                              bool(rng.randrange(2)), rng.randrange(8), bool(rng.randrange(2)),
                              bool(rng.randrange(2)), rng.randrange(4))
        value = model.pack_band_beat(beat)
        assert value >> 128 == 0
        assert model.unpack_band_beat(value) == beat
    value = model.pack_band_beat(model.BandBeat((1, 0, 0, 0, 0, 0), (0, 0, 0, 0, 0, 2), True, 5, True, True, 3))
    assert value == (1 | 2 << 110 | 1 << 120 | 5 << 121 | 1 << 124 | 1 << 125 | 3 << 126)

    print("check: segment beats hold across position n / 8 and along positions 6 (n mod 8) + i")
    rec = [[(a * 48 + l) % 1024 for l in range(48)] for a in range(32)]
    org = [[(a * 7 + l * 3) % 1024 for l in range(48)] for a in range(32)]
    beats = model.segment_beats(rec, org, 2, seam_first=True, frame_last=False, tag=1)
    assert len(beats) == model.SEGMENT_BEATS
    assert model.segment_arrays(beats) == (rec, org)
    header = model.unpack_band_beat(beats[0])
    assert (header.seg_first, header.seam, header.seam_first, header.frame_last, header.tag) == (True, 2, True, False, 1)
    beat = model.unpack_band_beat(beats[8 * 5 + 3])
    assert beat.rec == tuple(rec[5][18:24]) and not beat.seg_first


def test_core_beat_round_trip():
    print("check: core beats pack and unpack, sums as 48-bit two's complement")
    rng = random.Random(32)
    for _ in range(200):
        beat = CoreBeat(rng.randrange(1 << 48), rng.randrange(128), rng.randrange(32), bool(rng.randrange(2)),
                        rng.randrange(4), rng.randrange(2))
        value = model.pack_core_beat(beat)
        assert value >> 64 == 0
        assert model.unpack_core_beat(value) == beat
    value = model.pack_core_beat(CoreBeat(-1, 91, 24, True, 2))
    assert value == (model.SUM_MASK | 91 << 48 | 24 << 55 | 1 << 60 | 2 << 61)
    assert model.signed_sum(model.unpack_core_beat(value).sum) == -1
    assert not model.core_beat_is_valid(CoreBeat(0, 92, 0)) and not model.core_beat_is_valid(CoreBeat(0, 0, 25))


def test_solver_beat_round_trip():
    print("check: solver beats pack and unpack, fields at their bits")
    rng = random.Random(33)
    for _ in range(200):
        beat = model.SolverBeat(tuple(rng.randrange(1 << 48) for _ in range(5)), rng.randrange(25),
                                rng.randrange(19), bool(rng.randrange(2)), rng.randrange(4))
        value = model.pack_solver_beat(beat)
        assert value >> 253 == 0
        assert model.unpack_solver_beat(value) == beat
    value = model.pack_solver_beat(model.SolverBeat((0, 0, 0, 0, 1), 24, 18, True, 3))
    assert value == (1 << 192 | 24 << 240 | 18 << 245 | 1 << 250 | 3 << 251)

    print("check: a drain is 475 beats in class and word order, word 18 holding 90 and 91")
    accumulators = model.Accumulators()
    accumulators.add(7, 90, -5)
    accumulators.add(7, 91, 16)
    beats = [model.unpack_solver_beat(value) for value in accumulators.drain(2)]
    assert len(beats) == model.DRAIN_BEATS
    assert [(beat.class_index, beat.word) for beat in beats[:20]] == [(0, w) for w in range(19)] + [(1, 0)]
    word = beats[7 * 19 + 18]
    assert word.sums == (model.SUM_MASK - 4, 16, 0, 0, 0) and word.tag == 2
    assert [beat.frame_last for beat in beats].index(True) == model.DRAIN_BEATS - 1
    assert all(value == 0 for row in accumulators.values for value in row)


def test_accumulator_wraps_at_48_bits():
    print("check: accumulators wrap modulo 2^48")
    accumulators = model.Accumulators()
    accumulators.add(0, 0, (1 << 47) - 1)
    accumulators.add(0, 0, 1)
    assert model.signed_sum(accumulators.values[0][0]) == -(1 << 47)
    accumulators.add(0, 1, -1)
    accumulators.add(0, 1, 1)
    assert accumulators.values[0][1] == 0


# Framing and frames

def small_stream():
    registers = model.geometry_registers(64, 40, 32, [Seam(32, False, True)])
    picture = picture_from(64, 40, lambda x, y: (x * 37 + y * 11) % 1024, lambda x, y: (x * 5 + y * 3) % 1024)
    rec, org = model.segment_samples(picture, model.decode_geometry(registers).seams[0], 0)
    return registers, rec, org


def test_band_framing():
    print("check: a restart discards the partial segment, a stray beat is discarded, both set BAND_FRAMING")
    registers, rec, org = small_stream()
    good = model.segment_beats(rec, org, 0, seam_first=True, frame_last=True)
    core = [model.pack_core_beat(CoreBeat(0, 0, 0, True))]
    reference = model.run_frames(good, core, csr_entries(registers))
    assert reference.errors == 0

    restarted = model.run_frames(good[:77] + good, core, csr_entries(registers))
    assert restarted.errors == model.BAND_FRAMING and restarted.solver_beats == reference.solver_beats

    stray = model.run_frames([good[5]] + good, core, csr_entries(registers))
    assert stray.errors == model.BAND_FRAMING and stray.solver_beats == reference.solver_beats

    print("check: a disabled seam adds nothing and sets BAND_SEAM, an index above 91 sets CORE_INDEX")
    disabled = model.segment_beats(rec, org, 4, seam_first=True, frame_last=True)
    result = model.run_frames(disabled, [model.pack_core_beat(CoreBeat(9, 95, 0, True))], csr_entries(registers))
    assert result.errors == model.BAND_SEAM | model.CORE_INDEX
    assert all(model.unpack_solver_beat(value).sums == (0,) * 5 for value in result.solver_beats)

    print("check: differing band and core tags set TAG_MISMATCH and the drain carries the band tag")
    tagged = model.segment_beats(rec, org, 0, seam_first=True, frame_last=True, tag=1)
    result = model.run_frames(tagged, [model.pack_core_beat(CoreBeat(0, 0, 0, True, 3))], csr_entries(registers))
    assert result.errors == model.TAG_MISMATCH
    assert {model.unpack_solver_beat(value).tag for value in result.solver_beats} == {1}


# Generated cases

def test_cases_are_current(tmp_path):
    print("check: model/make_cases.py reproduces tests/cases byte for byte")
    folder = make_cases.CASES_FOLDER
    if not os.path.isdir(folder):
        pytest.fail("tests/cases is missing")
    subprocess.run([sys.executable, make_cases.__file__, "--out", str(tmp_path)], check=True,
                   stdout=subprocess.DEVNULL)
    expected = sorted(os.path.relpath(os.path.join(root, name), tmp_path)
                      for root, _, names in os.walk(tmp_path) for name in names)
    present = sorted(os.path.relpath(os.path.join(root, name), folder)
                     for root, _, names in os.walk(folder) for name in names)
    assert present == expected
    for name in expected:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(folder, name), shallow=False), name


# Port start and frame resynchronization

FLAT = [[512] * model.SEGMENT_ALONG for _ in range(model.SEGMENT_ACROSS)]


def tagged_stream(sizes, first_tag=0, tags=None, core_tags=None):
    """Frames of sizes[f] flat segments and three core beats each. Core sums differ from frame to frame."""
    band = []
    core = []
    for frame, size in enumerate(sizes):
        tag = tags[frame] if tags else (first_tag + frame) % model.TAGS
        ctag = core_tags[frame] if core_tags else tag
        for k in range(size):
            band += model.segment_beats(FLAT, FLAT, 0, seam_first=k == 0, frame_last=k == size - 1, tag=tag)
        beats = [CoreBeat(1000 * frame + n, n, 0, n == 2, ctag) for n in range(3)]
        core += [model.pack_core_beat(beat) for beat in beats]
    return band, core


def stream_geometry():
    return csr_entries(model.geometry_registers(64, 160, 64, [Seam(32, False, True)]))


def frame_starts(band):
    return [start for start, _ in model.band_frame_bounds(band)]


def test_band_marker_rules():
    print("check: a seeking band port counts from SEG_FIRST and stops after a FRAME_LAST segment's 256th beat")
    band, _ = tagged_stream((2, 1))
    assert model.band_marker_after(band, 0) == 512
    assert model.band_marker_after(band, 100) == 512
    assert model.band_marker_after(band, 256) == 512

    print("check: past the first beat of the FRAME_LAST segment the marker is the next frame's")
    assert model.band_marker_after(band, 257) == 768

    print("check: a SEG_FIRST beat restarts the count, and stray beats before it are not counted")
    stray = [band[5] & ~(1 << 120)] * 3
    cut = band[:100] + stray + band
    assert model.band_marker_after(cut, 0) == 100 + 3 + 512
    assert model.band_marker_after(cut, 50) == 100 + 3 + 512

    print("check: the core marker is the next FRAME_LAST beat")
    _, core = tagged_stream((1, 1))
    assert model.core_marker_after(core, 0) == 3
    assert model.core_marker_after(core, 3) == 6


def test_review_failing_case():
    print("check: band done with frame 0 and run ahead into frame 1, cores mid frame 0 (review case)")
    band, core = tagged_stream((1, 3, 1, 1))
    starts = frame_starts(band)
    resync = model.resynchronize(band, core, starts[1] + model.SEGMENT_BEATS + 2, 1)
    print(f"  steps {resync.steps}")
    assert resync.steps == [(starts[2], 3, "core"), (starts[2], 6, "run")]
    assert (resync.band_start, resync.core_start) == (starts[2], 6)
    assert (resync.band_markers, resync.core_markers, resync.dropped) == (1, 2, 2)
    assert resync.errors == 0
    assert model.pairing_faults(band, core, resync.band_start, resync.core_start) == []


def test_mirror_case():
    print("check: core done with frame 0 and holding frame 1's first beat, band mid frame 0")
    band, core = tagged_stream((2, 1, 1, 1))
    starts = frame_starts(band)
    resync = model.resynchronize(band, core, 100, 3)
    assert resync.steps == [(starts[1], 6, "band"), (starts[2], 6, "run")]
    assert (resync.band_markers, resync.core_markers, resync.dropped) == (2, 1, 2)
    assert model.pairing_faults(band, core, resync.band_start, resync.core_start) == []


def test_both_mid_frame():
    print("check: both ports part-way through frame 0 meet at frame 1")
    band, core = tagged_stream((2, 1, 1))
    resync = model.resynchronize(band, core, 150, 1)
    assert resync.steps == [(512, 3, "run")]
    assert resync.dropped == 1


def test_between_frames():
    print("check: sources at frame 1's first beat go on in order, the ports seek through frame 1")
    band, core = tagged_stream((1, 1, 1, 1))
    resync = model.resynchronize(band, core, 256, 3)
    assert (resync.band_start, resync.core_start, resync.dropped) == (512, 6, 1)

    print("check: sources that start again at frame 0's first beat lead to frame 1")
    resync = model.resynchronize(band, core, 0, 0)
    assert (resync.band_start, resync.core_start, resync.dropped) == (256, 3, 1)

    print("check: with NO_SEEK both ports run from the first beat and nothing is dropped")
    resync = model.resynchronize(band, core, 0, 0, no_seek=True)
    assert (resync.band_start, resync.core_start, resync.dropped) == (0, 0, 0)


def test_tag_wrap():
    print("check: band tag 3 against core tag 0 is one behind modulo 4")
    band, core = tagged_stream((2, 1, 1, 1), first_tag=2)
    resync = model.resynchronize(band, core, 100, 3)
    assert [outcome for _, _, outcome in resync.steps] == ["band", "run"]
    assert model.band_tag(band[resync.band_start]) == 0
    assert model.pairing_faults(band, core, resync.band_start, resync.core_start) == []

    print("check: core tag 3 against band tag 0 is one behind modulo 4")
    band, core = tagged_stream((1, 3, 1, 1), first_tag=2)
    resync = model.resynchronize(band, core, 514, 1)
    assert [outcome for _, _, outcome in resync.steps] == ["core", "run"]
    assert model.core_tag(core[resync.core_start]) == 0


def test_tags_two_apart():
    print("check: band tag two ahead sends the core port through two more frames, with no error")
    band, core = tagged_stream((1, 1, 1, 1, 1))
    resync = model.resynchronize(band, core, 512, 1)
    assert [outcome for _, _, outcome in resync.steps] == ["core", "core", "run"]
    assert resync.errors == 0
    assert (resync.band_start, resync.core_start, resync.dropped) == (768, 9, 3)
    assert model.pairing_faults(band, core, resync.band_start, resync.core_start) == []

    print("check: release 1.3's rule set TAG_MISMATCH and sent both ports seeking, so they never agree")
    old = model.resynchronize(band, core, 512, 1, tag_rule=model.tag_outcome_release_1_3)
    assert [outcome for _, _, outcome in old.steps] == ["both", "both"]
    assert old.errors == model.TAG_MISMATCH and not old.locked


def test_wrong_rules_are_caught():
    print("check: a band port that takes a SEG_FIRST beat for a frame start pairs part of frame 1 with all of it")
    band, core = tagged_stream((1, 3, 1, 1))
    starts = frame_starts(band)

    def next_segment(beats, start):
        for index in range(start, len(beats)):
            if (beats[index] >> 120) & 1:
                return index
        return None

    wrong = model.resynchronize(band, core, starts[1] + model.SEGMENT_BEATS + 2, 1, band_seek=next_segment,
                                core_seek=lambda beats, start: model.core_marker_after(beats, start))
    print(f"  wrong rule runs from band beat {wrong.band_start}, core beat {wrong.core_start}")
    assert model.pairing_faults(band, core, wrong.band_start, wrong.core_start) != []

    print("check: a tag rule without the modulo sets TAG_MISMATCH across 3 -> 0 and drops a frame more")
    band, core = tagged_stream((2, 1, 1, 1), first_tag=2)
    right = model.resynchronize(band, core, 100, 3)
    plain = model.tag_outcome

    def unwrapped(band_value, core_value):
        if band_value == core_value:
            return "run"
        return "band" if band_value + 1 == core_value else "core" if core_value + 1 == band_value else "both"

    model.tag_outcome = unwrapped
    try:
        wrong = model.resynchronize(band, core, 100, 3)
    finally:
        model.tag_outcome = plain
    print(f"  right rule: frame start {right.band_start}, DROPPED {right.dropped}; without the modulo: "
          f"{wrong.band_start}, DROPPED {wrong.dropped}, ERRORS 0x{wrong.errors:X}")
    assert (right.errors, right.dropped) == (0, 2)
    assert (wrong.errors, wrong.dropped) != (right.errors, right.dropped)


# A next frame of one segment puts the band source inside the frame after it, two frames ahead of the cores
@pytest.mark.parametrize("next_frame", [1, 2, 3])
def test_short_next_frame(next_frame):
    print(f"check: review case with a next frame of {next_frame} segment(s)")
    band, core = tagged_stream((1, next_frame, 1, 1, 1, 1, 1, 1))
    reach = model.band_reach(band, 0)
    resync = model.resynchronize(band, core, reach, 1)
    print(f"  band source at beat {reach}, steps {resync.steps}, DROPPED {resync.dropped}")
    assert resync.locked
    assert model.pairing_faults(band, core, resync.band_start, resync.core_start) == []


@pytest.mark.parametrize("next_frame", [1, 2])
def test_short_next_frame_release_1_3(next_frame):
    print(f"check: release 1.3 fails the review case with a next frame of {next_frame} segment(s)")
    band, core = tagged_stream((1, next_frame, 1, 1, 1, 1, 1, 1))
    reach = model.band_reach(band, 0, release="1.3")
    assert reach == 256 + model.SEGMENT_BEATS + 2
    resync = model.resynchronize(band, core, reach, 1, tag_rule=model.tag_outcome_release_1_3)
    print(f"  steps {resync.steps}")
    assert not resync.locked or model.pairing_faults(band, core, resync.band_start, resync.core_start) != []


def reset_positions(band, core, frame):
    """Band and core positions that can meet at a reset while frame has not drained: the cores part-way
    through it, or done with it and holding the next frame's first beat."""
    band_bounds = model.band_frame_bounds(band)
    core_bounds = model.core_frame_bounds(core)
    core_start, core_end = core_bounds[frame]
    for band_at in range(band_bounds[frame][0], model.band_reach(band, frame) + 1):
        for core_at in range(core_start, core_end):
            yield band_at, core_at
    for band_at in range(band_bounds[frame][0], band_bounds[frame][1]):
        yield band_at, core_end


@pytest.mark.parametrize("sizes", [(1, 1, 1, 1, 1, 1, 1, 1, 1), (2, 1, 2, 1, 1, 1, 1, 1, 1),
                                   (1, 2, 1, 3, 1, 1, 1, 1, 1), (3, 1, 1, 2, 2, 1, 1, 1, 1)])
def test_reset_at_any_beat(sizes):
    print(f"check: frames of {sizes} segments, every band and core position of a reset in frames 0 to 2")
    band, core = tagged_stream(sizes)
    checked = 0
    for frame in range(3):
        for band_at, core_at in reset_positions(band, core, frame):
            resync = model.resynchronize(band, core, band_at, core_at)
            assert resync.locked, (frame, band_at, core_at, resync.steps)
            assert resync.errors == 0
            assert model.pairing_faults(band, core, resync.band_start, resync.core_start) == [], (band_at, core_at)
            checked += 1
    print(f"  {checked} reset positions lock on one frame")


@pytest.mark.parametrize("sizes", [(1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1), (2, 1, 1, 2, 1, 1, 1, 1, 1, 1, 1)])
def test_reset_while_seeking(sizes):
    print(f"check: frames of {sizes} segments, a second reset at each comparison and part-way through the seek "
          f"that it starts")
    band, core = tagged_stream(sizes)
    checked = 0
    # the cores holding the next frame's first beat come last in reset_positions, and fail soonest
    for band_at, core_at in reversed(list(reset_positions(band, core, 0))):
        first = model.resynchronize(band, core, band_at, core_at)
        for band_wait, core_wait, outcome in first.steps:
            # the waiting port's source holds its frame's first beat, the seeking one may stand anywhere in its frame
            if outcome == "band":
                end = model.band_marker_after(band, band_wait)
                points = [(position, core_wait) for position in range(band_wait, end, 37)]
            elif outcome == "core":
                end = model.core_marker_after(core, core_wait)
                points = [(band_wait, position) for position in range(core_wait, end)]
            else:
                points = [(band_wait, core_wait)]
            for band_again, core_again in points:
                second = model.resynchronize(band, core, band_again, core_again)
                assert second.locked, (band_at, core_at, band_again, core_again)
                assert model.pairing_faults(band, core, second.band_start, second.core_start) == []
                checked += 1
    print(f"  {checked} second resets lock on one frame")


# A second reset of clk during the first seek, when one port already waits and the other source has not moved,
# gives the waiting port one more frame of lead, which the tag rule cannot tell from the other direction
@pytest.mark.xfail(strict=True, reason="a second rst_n during the first seek can pair frames four apart; the "
                                       "interface asks both sources to start again at one frame's first beat")
@pytest.mark.parametrize("sizes", [(1,) * 14, (2, 1, 1, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1)])
def test_second_reset_during_first_seek(sizes):
    print(f"check: frames of {sizes[:4]} and on, a second rst_n while both ports make their first seek")
    band, core = tagged_stream(sizes)
    checked = 0
    # the cores holding the next frame's first beat come last in reset_positions, and fail soonest
    for band_at, core_at in reversed(list(reset_positions(band, core, 0))):
        band_wait = model.band_marker_after(band, band_at)
        core_wait = model.core_marker_after(core, core_at)
        # each source at its own rate, up to the beat at which its port waits
        for band_again in sorted(set(range(band_at, band_wait, 32)) | {band_wait}):
            for core_again in range(core_at, core_wait + 1):
                second = model.resynchronize(band, core, band_again, core_again)
                checked += 1
                assert second.locked, (band_at, core_at, band_again, core_again)
                assert model.pairing_faults(band, core, second.band_start, second.core_start) == [], \
                    (band_at, core_at, band_again, core_again, second.steps)
    print(f"  {checked} second resets lock on one frame")


def test_second_reset_review_case():
    print("check: the review's case, frames of three segments, the core port waiting at frame 2 and the band "
          "source in frame 0 at the second rst_n")
    band, core = tagged_stream((3,) * 8)
    first = model.resynchronize(band, core, 100, 3)
    assert [outcome for _, _, outcome in first.steps] == ["band", "run"]
    second = model.resynchronize(band, core, 352, 6)
    print(f"  steps {second.steps}")
    assert [outcome for _, _, outcome in second.steps] == ["core", "core", "run"] and second.errors == 0
    assert model.pairing_faults(band, core, second.band_start, second.core_start) != []

    print("check: both sources starting again at one frame's first beat lock on the frame after it")
    band_bounds = model.band_frame_bounds(band)
    core_bounds = model.core_frame_bounds(core)
    for frame in range(4):
        again = model.resynchronize(band, core, band_bounds[frame][0], core_bounds[frame][0])
        assert [outcome for _, _, outcome in again.steps] == ["run"]
        assert model.pairing_faults(band, core, again.band_start, again.core_start) == []


def test_solver_voids_cut_drain():
    print("check: a drain cut by rst_n is voided by the next class 0, word 0, and counts nowhere")
    band, core = tagged_stream((1, 4, 1, 1))
    geometry = stream_geometry()
    normal = model.run_frames(band, core, geometry)
    for words in (1, 200, model.DRAIN_BEATS - 1):
        outcome = model.reset_outcome(band, core, geometry, 256 + 258, 3, words, normal=normal)
        assert outcome.lock_frame == 2 and outcome.resync.dropped == 1
        assert len(outcome.solver.voided) == 1 and len(outcome.solver.voided[0]) == words
        assert outcome.solver.frames == [normal.solver_beats[475 * f:475 * (f + 1)] for f in (2, 3)]

    print("check: a solver that counts 475 beats would join the cut frame to the next")
    joined = outcome.solver_beats[:model.DRAIN_BEATS]
    assert joined != normal.solver_beats[2 * 475:3 * 475]


def test_start_write_rules():
    print("check: a start write caught by rst_n, completed on the cleared registers, starts nothing")
    control = model.PortControl()
    control.write_errors(model.RESET)
    control.write_control(model.CONTROL_APPLY)
    control.reset()
    control.write_control(model.CONTROL_START | model.CONTROL_NO_SEEK)
    assert control.status() & model.STATUS_STARTED == 0 and control.errors & model.RESET

    print("check: the host's whole sequence again starts the ports, and a later start write changes nothing")
    control.write_errors(model.RESET)
    control.write_control(model.CONTROL_APPLY)
    control.write_control(model.CONTROL_START | model.CONTROL_NO_SEEK)
    assert control.status() & model.STATUS_STARTED and control.no_seek
    control.write_control(model.CONTROL_START)
    assert control.no_seek

    print("check: a start write does not apply the geometry")
    applied = control.applied
    control.write_control(model.CONTROL_START | model.CONTROL_APPLY)
    assert control.applied == applied


def test_reset_windows():
    print("check: the positions that lead to one outcome stop at the segment and FRAME_LAST beat that change it")
    band, core = tagged_stream((1, 3, 1))
    assert model.band_window(band, 514) == (1, 768)
    assert model.band_window(band, 769) == (769, 1024)
    assert model.core_window(core, 1) == (0, 2)
    assert model.core_window(core, 3) == (3, 5)
