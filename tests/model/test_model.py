import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import mca_model as model  # noqa: E402
import residency  # noqa: E402
from gen_cases import texture  # noqa: E402

# V = 3: dy = -1..+1, 18 window rows, t0 = S + 287
V = 3


def grid(fill=1000, **entries):
    """SAD grid [ky, kx] for V = 3 with entries named like m1_p1 for dx = -1, dy = +1."""
    sads = np.full((V, 16), fill)
    for name, value in entries.items():
        dx, dy = (int(part[1:]) * (-1 if part[0] == "m" else 1) for part in name.split("_"))
        sads[dy + 1, dx + 8] = value
    return sads


def test_geometry_of_three_candidate_rows():
    assert model.CANDIDATE_ROWS == V
    assert model.dy_min(V) == -1
    assert model.window_rows(V) == 18
    assert residency.RingSchedule(candidate_rows=V).last_sample == 287


# MINIMUM AND TIE RULE

def test_equal_sads_keep_the_centre():
    assert model.choose(grid(500), threshold=0, candidate_rows=V) == (0, 0, 500, True)


def test_tie_goes_to_the_nearest_then_top_then_left():
    # (-1, -1) is on the top row and to the left, but 2 from the centre against 1
    near_beats_top = grid(m1_m1=10, p1_p0=10)
    assert model.choose(near_beats_top, threshold=0, candidate_rows=V)[:2] == (1, 0)
    top_beats_left = grid(p1_p0=10, p0_m1=10, m1_p0=10)
    assert model.choose(top_beats_left, threshold=0, candidate_rows=V)[:2] == (0, -1)
    left_beats_right = grid(p3_p1=10, m3_p1=10)
    assert model.choose(left_beats_right, threshold=0, candidate_rows=V)[:2] == (-3, 1)


def test_threshold_rule():
    lead_of_64 = grid(p0_p0=1000, p5_m1=936)
    assert model.choose(lead_of_64, threshold=64, candidate_rows=V) == (0, 0, 1000, True)
    lead_of_65 = grid(p0_p0=1000, p5_m1=935)
    assert model.choose(lead_of_65, threshold=64, candidate_rows=V) == (5, -1, 935, False)


# CENTRE

def test_ring_clamp_table():
    table = {1: 13, 2: 12, 4: 12, 5: 11, 7: 11, 8: 10, 10: 10, 11: 9, 13: 9, 14: 8, 16: 8, 17: 7,
             19: 7, 20: 6, 22: 6, 23: 5, 25: 5, 26: 4, 28: 4, 29: 3, 31: 3, 32: 2, 34: 2, 35: 1,
             37: 1, 38: 0, 39: 0}
    assert {k: model.ring_clamp(k) for k in table} == table


def test_centre_clamps():
    assert model.centre(80, -12) == (64, -8)
    assert model.centre(-3, -8, c_above=3) == (-3, 2)
    assert model.centre(0, -8, left_centres=[6]) == (0, -7)
    assert model.centre(0, -8, left_centres=[8] + [-8] * 38) == (0, 8)


# WARP

def test_blend_clamps_the_difference():
    positions = model.blend(40, 0)
    assert positions[0] == 32 * 40 - 15 * 15
    assert positions[7] == 32 * 40 - 15
    assert positions[8] == 32 * 40
    assert positions[15] == 32 * 40


def test_interpolation_rounds_half_up_at_the_centre():
    pixels = np.zeros((model.ROWS, model.COLUMNS), dtype=np.int64)
    pixels[11, 21] = 2
    pixels[11, 31] = 1
    pixels[20:22, 40:42] = [[100, 101], [102, 104]]
    x = np.array([32 * 20 + 16, 32 * 30 + 16, 32 * 40 + 16])
    y = np.array([[32 * 10 + 16, 32 * 10 + 16, 32 * 20 + 16]])
    assert model.interpolate(pixels, x, y).tolist() == [[1, 0, 102]]


# ACCUMULATE

def test_accumulate():
    assert model.accumulate(1000, 10, alpha=0) == 1000
    assert model.accumulate(15, 1, alpha=128) == 16
    assert model.accumulate(17, 1, alpha=128) == 17
    assert model.accumulate(0, 4095, alpha=255) == 65264
    assert model.accumulate(65535, 0, alpha=255) == 256
    assert model.accumulate(1000, 10, alpha=255, init=True) == 160
    assert model.accumulate(1000, 10, alpha=255, overrun=True) == 1000


# VECTORIZED AGAINST PLAIN LOOPS

@pytest.mark.parametrize("bx, by, hx, c, vx, vy, left_vx, left_vy", [
    (0, 0, -3, -2, -5, -3, -5, -3),
    (39, 31, 64, 8, 71, 9, 40, -3),
    (17, 9, 5, -1, -3, 0, 20, -2),
    (5, 3, 0, -1, 2, 0, 7, 5),
    (6, 3, 0, 2, 2, 1, 7, -6),
])
def test_band_functions_match_loops(bx, by, hx, c, vx, vy, left_vx, left_vy):
    rng = np.random.default_rng(bx + by)
    pixels = rng.integers(0, 4096, (model.ROWS, model.COLUMNS))
    acc = rng.integers(0, 65536, (16, 16))

    def s(row, column):
        return int(pixels[min(max(row, 0), 511), min(max(column, 0), 639)])

    sads = model.sad_grid(acc, pixels, bx, by, hx, c, candidate_rows=V)[0]
    assert sads.shape == (3, 16)
    for dy in (-1, 0, 1):
        for dx in range(-8, 8):
            total = sum(abs((int(acc[i, j]) >> 8) - (s(16 * by + i + c + dy, 16 * bx + j + hx + dx) >> 4))
                        for i in range(16) for j in range(16))
            assert sads[dy + 1, dx + 8] == total

    x, y = model.warp_positions(bx, by, vx, vy, left_vx, left_vy, c, candidate_rows=V)
    warped = model.interpolate(pixels, x, y)[0]
    for i in range(16):
        for j in range(16):
            weight = 32 - min(2 * j + 17, 32)
            px = 32 * vx - max(-15, min(15, vx - left_vx)) * weight
            py = 32 * vy - max(-15, min(15, vy - left_vy)) * weight
            py = max(32 * (c - 1), min(32 * (c + 1), py))
            px += 32 * (16 * bx + j)
            py += 32 * (16 * by + i)
            x0, fx, y0, fy = px >> 5, px & 31, py >> 5, py & 31
            top = s(y0, x0) * (32 - fx) + s(y0, x0 + 1) * fx
            bottom = s(y0 + 1, x0) * (32 - fx) + s(y0 + 1, x0 + 1) * fx
            assert warped[i, j] == (top * (32 - fy) + bottom * fy + 512) >> 10


# RING TIMING

def test_search_read_test_compares_the_word():
    # read of word 10 of row 100
    assert not residency.read_overrun(132, 10, 100, 10)
    assert residency.read_overrun(132, 11, 100, 10)
    assert not residency.read_overrun(131, 128, 100, 10)
    assert residency.read_overrun(133, 0, 100, 10)
    assert not residency.read_overrun(100, 128, 100, 127)
    # row numbers wrap at 4096
    assert not residency.read_overrun(26, 10, 4090, 10)
    assert residency.read_overrun(26, 11, 4090, 10)
    assert residency.read_overrun(27, 0, 4090, 10)


def test_warp_start_test_allows_four_words_behind():
    # bx 39, hx 0: q_lo = 608 div 5 = 121, so 117 words on row g(T) + 32 are an overrun
    assert not residency.warp_overrun(46, 116, 14, 39, 0)
    assert residency.warp_overrun(46, 117, 14, 39, 0)
    # bx 10, hx -3: q_lo = 141 div 5 = 28
    assert not residency.warp_overrun(46, 23, 14, 10, -3)
    assert residency.warp_overrun(46, 24, 14, 10, -3)
    # bx 1, hx -64: q_lo = 0, so any position on row g(T) + 32 is an overrun, and so is a
    # finished row g(T) + 31, since the next line can start at once
    assert not residency.warp_overrun(45, 127, 14, 1, -64)
    assert residency.warp_overrun(45, 128, 14, 1, -64)
    assert not residency.warp_overrun(45, 128, 14, 39, 0)
    assert residency.warp_overrun(46, 0, 14, 1, -64)
    # bx 39, hx 64: q_lo is capped at the last word of the row
    assert residency.warp_overrun(46, 123, 14, 39, 64)
    assert residency.warp_overrun(47, 0, 14, 39, 0)
    # row numbers wrap at 4096
    assert not residency.warp_overrun(4094, 128, 4063, 39, 0)
    assert residency.warp_overrun(0, 117, 4064, 39, 0)


def test_warp_test_inside_the_slice_keeps_four_words():
    # With no window row above the slice the test fires on row g(T) + 32 with q_lo - 4 words,
    # and where q_lo < 4 already on a finished row g(T) + 31.
    bx = np.arange(40)[:, None, None, None]
    hx = np.arange(-64, 65)[None, :, None, None]
    distance = np.arange(30, 34)[None, None, :, None]
    words = np.arange(129)[None, None, None, :]
    low_word = residency.warp_low_word(bx, hx)
    fires = ((distance > 32) | ((distance == 32) & (words >= low_word - 4))
             | ((low_word < 4) & (distance == 31) & (words == 128)))
    # At q_lo = 4 the limit 128 is the end of row g(T) + 31 too, one position before word 0 of
    # row g(T) + 32.
    row_done = (low_word == 4) & (distance == 31) & (words == 128)
    assert row_done.any()
    tested = residency.warp_overrun(14 + distance, words, 14, bx, hx, rows_above=0)
    assert np.array_equal(tested, fires | row_done)
    assert residency.warp_limit(39, 0) == 128 + 117
    assert residency.warp_limit(1, -64) == 128


def test_warp_limit_moves_back_with_the_rows_above_the_slice():
    # L = 128 + max(0, q_lo - 4) - ceil(16 n / 5), with q_lo = 0 for bx 1, hx 0
    limits = [128, 124, 121, 118, 115, 112, 108, 105, 102, 99]
    assert [int(residency.warp_limit(1, 0, n)) for n in range(10)] == limits
    # n = 9, q_lo = 0: the top row clamps to row 0, and 99 words of row 31 are an overrun
    assert not residency.warp_overrun(30, 128, 0, 1, 0, rows_above=9)
    assert not residency.warp_overrun(31, 98, 0, 1, 0, rows_above=9)
    assert residency.warp_overrun(31, 99, 0, 1, 0, rows_above=9)
    # n = 5, bx 39, hx 0: L = 128 + 117 - 16 = 229, so 101 words of row 32
    assert residency.warp_limit(39, 0, 5) == 229
    assert not residency.warp_overrun(31, 128, 0, 39, 0, rows_above=5)
    assert not residency.warp_overrun(32, 100, 0, 39, 0, rows_above=5)
    assert residency.warp_overrun(32, 101, 0, 39, 0, rows_above=5)
    assert residency.warp_overrun(33, 0, 0, 39, 0, rows_above=5)
    # row numbers wrap at 4096
    assert not residency.warp_overrun(4095, 98, 4064, 1, 0, rows_above=9)
    assert residency.warp_overrun(4095, 99, 4064, 1, 0, rows_above=9)


def test_warp_test_of_a_band_0_block_above_the_slice():
    # Block 0 of band 0 at the ring clamp has c = 8 and waits for its bottom row 8 - 1 + 17 = 24,
    # so it starts in 24 * 720 + 12 + 2 = 17294, rounded to 17296, and block 3 in 18064 with its
    # warp in 18064 + 287 + 6 = 18357. Block 3 has c = -4, so its top window row is -5 and n = 5.
    # q_lo = 32 div 5 = 6 gives L = 128 + 2 - 16 = 114, so the test fires once the writer has
    # 114 words of row 31, counted in 31 * 720 + 12 + 5 * 113 + 4 = 22901.
    ring = residency.schedule(residency.ring_clamp_geometry(0, bands=1, candidate_rows=V),
                              line_clocks=360, blank_lines=8, candidate_rows=V)
    assert ring.starts[:4] == [17296, 17552, 17808, 18064]
    assert ring.warp_starts[3] == 18357
    assert ring.margins["warp"][3] == 22901 - 18357 - 1
    assert ring.writer_position(22900) == (31, 113)
    assert not residency.warp_overrun(*ring.writer_position(22900), 0, 3, 0, rows_above=5)
    assert residency.warp_overrun(*ring.writer_position(22901), 0, 3, 0, rows_above=5)


def test_feed_skips_rows_that_repeat_the_row_two_above():
    ring = residency.RingSchedule(line_clocks=360, blank_lines=8, candidate_rows=V)

    # Band 0 with c = -8 has window rows -9..8. Window rows 2 to 9 give slice row 0, as row
    # w - 2 does, so only rows 0, 1 and 10 to 17 are read.
    rows, words, reads, read = ring.feed_reads(np.array([5776]), np.array([0]), np.array([0]),
                                               np.array([-9]))
    assert rows[0].tolist() == [0] * 10 + list(range(1, 9))
    assert read[0].tolist() == [True] * 2 + [False] * 8 + [True] * 8

    # Band 31 with c = 8 has window rows 503..520. Window row 9 clamps to 511 but follows row 7
    # on 510, and rows 10 to 17 repeat 511.
    rows, words, reads, read = ring.feed_reads(np.array([368372]), np.array([39]), np.array([64]),
                                               np.array([503]))
    assert rows[0].tolist() == list(range(503, 512)) + [511] * 9
    assert read[0].tolist() == [True] * 10 + [False] * 8

    # a window inside the slice
    rows, words, reads, read = ring.feed_reads(np.array([23056]), np.array([5]), np.array([0]),
                                               np.array([15]))
    assert read.all()


def test_search_margin_of_a_window_above_the_slice():
    # Block 0 of band 0 with c = -8 and hx 0 starts in 8 * 720 + 12 + 2 = 5774, rounded to 5776,
    # and reads words 0, 0, 0, 1, 2, 3, 4 of each row it reads. Word k of row w is read in
    # S + 16 (w - 2) + 4 + k, and word q of row r + 32 is counted in (r + 32) * 720 + 16 + 5 q,
    # which is closest for k = 2. Row 0 is last read as window row 1, in S - 10, 17289 cycles
    # before row 32 reaches word 0 in 23056. Row 1 is read as window row 10 in S + 134, 17865
    # cycles before row 33 does. Window row 9 would have read row 0 in S + 118.
    ring = residency.RingSchedule(line_clocks=360, blank_lines=8, candidate_rows=V)
    starts, bx, hx, top = (np.array([value]) for value in (5776, 0, 0, -9))
    rows, words, reads, read = ring.feed_reads(starts, bx, hx, top)
    assert words[0].tolist() == [0, 0, 0, 1, 2, 3, 4]
    assert reads[0, 1, 2] == 5776 - 10
    assert reads[0, 10, 2] == 5776 + 134
    search, feed = ring.read_margins(starts, bx, hx, top)
    assert search[0] == 23056 - (5776 - 10) - 1
    assert feed[0] == 19


def test_flat_band_margins_of_the_last_block():
    # Band 1 waits for its bottom window row 16 - 1 + 17 = 32, so block 40 starts in
    # 32 * 720 + 12 + 2 = 23054 rounded up to a frame, 23056, and block 79 in
    # 23056 + 39 * 256 = 33040, with its warp in 33040 + 287 + 4 + 2 = 33333. Its top window
    # row is 15, and row 47 starts in 47 * 720 + 12 = 33852.
    ring = residency.schedule(residency.flat_geometry(0, bands=2), line_clocks=360, blank_lines=8,
                              candidate_rows=V)
    assert ring.starts[40] == 23056
    assert ring.starts[79] == 33040
    assert ring.warp_starts[79] == 33333

    # The feed reads word 123 of row 15 in 33040 - 32 + 4 = 33012, and the writer counts
    # word 123 of row 47 from 33852 + 5 * 123 + 4 = 34471 on.
    assert ring.margins["search"][79] == 34471 - 33012 - 1
    assert ring.writer_position(34470) == (47, 123)
    assert not residency.read_overrun(*ring.writer_position(34470), 15, 123)
    assert residency.read_overrun(*ring.writer_position(34471), 15, 123)

    # The seventh word of row w is read in S + 16 (w - 2) + 4 + 6 and is in the row buffer
    # three cycles later, 19 cycles before the chain takes it in S + 16 w.
    assert ring.margins["feed"][79] == 19

    # q_lo = 121, so the test fires from the 117th word of row 47, counted in 33852 + 5 * 116 + 4.
    assert ring.margins["warp"][79] == 34436 - 33333 - 1
    assert ring.writer_position(34435) == (47, 116)
    assert not residency.warp_overrun(*ring.writer_position(34435), 15, 39, 0)
    assert residency.warp_overrun(*ring.writer_position(34436), 15, 39, 0)


def test_late_window_row_at_the_right_edge():
    # Block 39 with hx 64 and top row 11 reads word 127 seven times a row. Its bottom row
    # 11 + 17 = 28 starts in 28 * 720 + 12 = 20172, and the writer counts word 127 from
    # 20172 + 639 = 20811 on. The feed may read row 28 from 20472 + 16 * 15 + 4 = 20716, but
    # waits for the writer and reads in 20813 to 20819, so the row is in the buffer in 20822,
    # 78 cycles after the chain took it in 20472 + 16 * 17 = 20744.
    ring = residency.RingSchedule(line_clocks=360, blank_lines=8, candidate_rows=V)
    starts, bx, hx, top = (np.array([value]) for value in (20472, 39, 64, 11))
    rows, words, reads, read = ring.feed_reads(starts, bx, hx, top)
    assert rows.shape == (1, 18)
    assert read.all()
    assert rows[0, 17] == 28
    assert words[0].tolist() == [127] * 7
    assert reads[0, 17].tolist() == list(range(20813, 20820))
    search, feed = ring.read_margins(starts, bx, hx, top)
    assert feed[0] == 20744 - 20819 - 3


def test_warp_test_of_a_block_at_the_ring_clamp():
    # Block 0 of band 1 has c = 8 and waits for its bottom row 16 + 8 - 1 + 17 = 40, so it
    # starts in 40 * 720 + 12 + 2 = 28814, rounded to 28816. Block 1 lies R(1) = 13 rows
    # higher, starts in 29072 and starts its warp in 29072 + 287 + 6 = 29365 with top window
    # row 16 - 5 - 1 = 10. Its q_lo is 0, so the test fires once the writer has all 128
    # words of row 41, counted in 41 * 720 + 12 + 5 * 127 + 4 = 30171.
    ring = residency.schedule(residency.ring_clamp_geometry(0, bands=2, candidate_rows=V),
                              line_clocks=360, blank_lines=8, candidate_rows=V)
    assert ring.starts[40:42] == [28816, 29072]
    assert ring.warp_starts[41] == 29365
    assert ring.margins["warp"][41] == 30171 - 29365 - 1
    assert ring.writer_position(30170) == (41, 127)
    assert not residency.warp_overrun(*ring.writer_position(30170), 10, 1, 0)
    assert residency.warp_overrun(*ring.writer_position(30171), 10, 1, 0)


def test_no_overrun_at_the_specified_line_period():
    stimulus = residency.ring_clamp_geometry(-64, candidate_rows=V)
    ring = residency.schedule(stimulus, line_clocks=360, blank_lines=8, candidate_rows=V)
    assert ring.overrun_blocks() == {}
    assert min(ring.margins["data"]) >= 0
    # the warp rule holds down to 332 sensor clocks
    ring = residency.schedule(stimulus, line_clocks=332, blank_lines=8, candidate_rows=V)
    assert ring.overrun_blocks() == {}
    ring = residency.schedule(stimulus, line_clocks=331, blank_lines=8, candidate_rows=V)
    assert ring.overrun_blocks()



# STIMULUS

def test_texture_matches_the_32_bit_recipe():
    def reference(seed, row, column):
        u = ((row & 0xFFFF) * 40503 + (column & 0xFFFF) * 30011 + seed * 12345) % 2**32
        u ^= u >> 13
        u = (u * 0x5BD1E995) % 2**32
        u ^= u >> 15
        return (u >> 8) & 0xFFF

    for seed, row, column in [(1, 0, 0), (1, -1, -1), (2, 511, 639), (7, -20, 700), (0xFFFFFFFF, 3, 4)]:
        assert texture(seed, row, column) == reference(seed, row, column)
