import math
from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

ROWS = 512
COLUMNS = 640
BLOCK = 16
BLOCKS_PER_BAND = 40
BANDS = 32
TILES = BLOCKS_PER_BAND * BANDS
CANDIDATE_ROWS = 3
COLUMN_OFFSETS = 16
WINDOW_COLUMNS = 31
HX_LIMIT = 64
C_LIMIT = 8
BLEND_LIMIT = 15
RING_CLAMP_LINE_PERIOD = 720


def clamp(value, low, high):
    return max(low, min(high, value))


def dy_min(candidate_rows=CANDIDATE_ROWS):
    return -(candidate_rows // 2)


def window_rows(candidate_rows=CANDIDATE_ROWS):
    return 15 + candidate_rows


# CENTRE

def ring_clamp(k):
    return (14 * RING_CLAMP_LINE_PERIOD - 240 * k - 300) // RING_CLAMP_LINE_PERIOD


def centre(seed_x, seed_y, c_above=None, left_centres=()):
    """Search centre of block bx, where left_centres holds c of blocks 0..bx-1 of the band."""
    hx = clamp(seed_x, -HX_LIMIT, HX_LIMIT)
    c = clamp(seed_y, -C_LIMIT, C_LIMIT)
    if c_above is not None:
        c = max(c, c_above - 1)
    bx = len(left_centres)
    for k in range(1, bx + 1):
        c = max(c, int(left_centres[bx - k]) - ring_clamp(k))
    return hx, c


# SEARCH

def search_window(slice_pixels, bx, by, hx, c, candidate_rows=CANDIDATE_ROWS):
    bx, by, hx, c = (np.atleast_1d(np.asarray(value, dtype=np.int64)) for value in (bx, by, hx, c))
    rows = 16 * by[:, None] + c[:, None] + dy_min(candidate_rows) + np.arange(window_rows(candidate_rows))
    columns = 16 * bx[:, None] + hx[:, None] - 8 + np.arange(WINDOW_COLUMNS)
    rows = np.clip(rows, 0, ROWS - 1)
    columns = np.clip(columns, 0, COLUMNS - 1)
    samples = np.asarray(slice_pixels, dtype=np.int64) >> 4
    return samples[rows[:, :, None], columns[:, None, :]]


def sad_grid(acc_blocks, slice_pixels, bx, by, hx, c, candidate_rows=CANDIDATE_ROWS):
    """SAD of every candidate as an array [block, ky, kx]."""
    window = search_window(slice_pixels, bx, by, hx, c, candidate_rows)
    current = np.asarray(acc_blocks, dtype=np.int64).reshape(-1, BLOCK, BLOCK) >> 8
    shifted = sliding_window_view(window, (BLOCK, BLOCK), axis=(1, 2))
    return np.abs(shifted - current[:, None, None]).sum(axis=(3, 4))


# MINIMUM AND TIE RULE

def candidate_keys(sads, candidate_rows=CANDIDATE_ROWS):
    """Keys {SAD, dist, ky, kx} as integers, with ky in a 4-bit field (same order as the RTL)."""
    ky = np.arange(candidate_rows)[:, None]
    kx = np.arange(COLUMN_OFFSETS)[None, :]
    distance = np.abs(kx - 8) + np.abs(ky + dy_min(candidate_rows))
    return (np.asarray(sads, dtype=np.int64) << 12) | (distance << 8) | (ky << 4) | kx


def choose(sads, threshold, candidate_rows=CANDIDATE_ROWS):
    """Chosen offsets for one grid [ky, kx]: (dx, dy, sad, centre_kept)."""
    sads = np.asarray(sads, dtype=np.int64)
    keys = candidate_keys(sads, candidate_rows)
    ky, kx = np.unravel_index(int(np.argmin(keys)), keys.shape)
    centre_sad = int(sads[-dy_min(candidate_rows), 8])
    winner_sad = int(sads[ky, kx])
    if centre_sad - winner_sad > threshold:
        return int(kx) - 8, int(ky) + dy_min(candidate_rows), winner_sad, False
    return 0, 0, centre_sad, True


# WARP

def blend(v_own, v_left):
    """Position in 1/32 pixel of columns j = 0..15 for one vector component."""
    v_own = np.asarray(v_own, dtype=np.int64)
    difference = np.clip(v_own - np.asarray(v_left, dtype=np.int64), -BLEND_LIMIT, BLEND_LIMIT)
    weight = 32 - np.minimum(2 * np.arange(BLOCK) + 17, 32)
    return 32 * v_own[..., None] - difference[..., None] * weight


def warp_positions(bx, by, vx, vy, left_vx, left_vy, c, candidate_rows=CANDIDATE_ROWS):
    """Sample positions in 1/32 pixel: X [block, j] and Y [block, i, j]."""
    bx, by, c = (np.atleast_1d(np.asarray(value, dtype=np.int64)) for value in (bx, by, c))
    low = 32 * (c + dy_min(candidate_rows))
    high = 32 * (c + dy_min(candidate_rows) + candidate_rows - 1)
    v32x = blend(np.atleast_1d(vx), np.atleast_1d(left_vx))
    v32y = np.clip(blend(np.atleast_1d(vy), np.atleast_1d(left_vy)), low[:, None], high[:, None])
    index = np.arange(BLOCK)
    x = 32 * (16 * bx[:, None] + index) + v32x
    y = 32 * (16 * by[:, None, None] + index[None, :, None]) + v32y[:, None, :]
    return x, y


def interpolate(slice_pixels, x, y):
    pixels = np.asarray(slice_pixels, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    x = np.broadcast_to(np.asarray(x, dtype=np.int64)[..., None, :], y.shape)
    x0, fx = x >> 5, x & 31
    y0, fy = y >> 5, y & 31

    def pixel(row, column):
        return pixels[np.clip(row, 0, ROWS - 1), np.clip(column, 0, COLUMNS - 1)]

    top = pixel(y0, x0) * (32 - fx) + pixel(y0, x0 + 1) * fx
    bottom = pixel(y0 + 1, x0) * (32 - fx) + pixel(y0 + 1, x0 + 1) * fx
    return (top * (32 - fy) + bottom * fy + 512) >> 10


# ACCUMULATE

def accumulate(acc, w, alpha, init=False, overrun=False):
    acc = np.asarray(acc, dtype=np.int64)
    if overrun:
        return acc.copy()
    w16 = np.asarray(w, dtype=np.int64) << 4
    if init:
        return w16
    return acc + ((alpha * (w16 - acc) + 128) >> 8)


# SLICE

@dataclass
class BinSettings:
    alpha: int
    start_vx: int = 0
    start_vy: int = 0
    threshold: int = 0
    init: bool = False


@dataclass
class BlockRecord:
    n: int
    bx: int
    by: int
    hx: int
    c: int
    vx: int
    vy: int
    sad: int
    centre_kept: bool
    overrun: bool


@dataclass
class SliceResult:
    tiles: np.ndarray
    records: list
    status: dict = field(default_factory=dict)


def process_slice(slice_pixels, acc_tiles, settings, blocks=TILES, candidate_rows=CANDIDATE_ROWS,
                  overrun_blocks=(), schedule=None):
    """Process the first `blocks` blocks of a slice.

    acc_tiles holds whole bands of tiles [n, i, j]. A schedule such as residency.RingSchedule adds the
    overrun decisions of the ring timing to the blocks given in overrun_blocks.
    """
    slice_pixels = np.asarray(slice_pixels, dtype=np.int64)
    acc_tiles = np.asarray(acc_tiles, dtype=np.int64)
    bands = math.ceil(blocks / BLOCKS_PER_BAND)
    forced = set(overrun_blocks)
    bx = np.arange(BLOCKS_PER_BAND)
    start_x = clamp(settings.start_vx, -HX_LIMIT, HX_LIMIT)
    start_y = clamp(settings.start_vy, -C_LIMIT, C_LIMIT)
    seed_x = np.full(BLOCKS_PER_BAND, settings.start_vx)
    seed_y = np.full(BLOCKS_PER_BAND, settings.start_vy)
    c_above = None
    tiles = []
    records = []

    for by in range(bands):
        first = by * BLOCKS_PER_BAND
        band_tiles = acc_tiles[first:first + BLOCKS_PER_BAND]

        # centres
        hx = np.zeros(BLOCKS_PER_BAND, dtype=np.int64)
        c = np.zeros(BLOCKS_PER_BAND, dtype=np.int64)
        for x in range(BLOCKS_PER_BAND):
            if settings.init:
                hx[x], c[x] = start_x, start_y
            else:
                above = None if c_above is None else int(c_above[x])
                hx[x], c[x] = centre(int(seed_x[x]), int(seed_y[x]), above, c[:x])

        # search
        sads = sad_grid(band_tiles, slice_pixels, bx, by, hx, c, candidate_rows)
        chosen = [choose(grid, settings.threshold, candidate_rows) for grid in sads]
        dx = np.array([entry[0] for entry in chosen])
        dy = np.array([entry[1] for entry in chosen])

        # overrun
        overrun = np.array([first + x in forced for x in range(BLOCKS_PER_BAND)])
        if schedule is not None:
            overrun |= schedule.start_band(by, hx, c)

        # vectors and seeds
        keep_centre = overrun | settings.init
        vx = np.where(keep_centre, hx, hx + dx)
        vy = np.where(keep_centre, c, c + dy)
        sad = np.where(keep_centre, sads[:, -dy_min(candidate_rows), 8], [entry[2] for entry in chosen])
        seed_x = np.clip(vx, -HX_LIMIT, HX_LIMIT)
        seed_y = vy
        c_above = c

        # warp and accumulate
        left_vx = np.concatenate((vx[:1], vx[:-1]))
        left_vy = np.concatenate((vy[:1], vy[:-1]))
        x, y = warp_positions(bx, by, vx, vy, left_vx, left_vy, c, candidate_rows)
        warped = interpolate(slice_pixels, x, y)
        if schedule is not None:
            schedule.finish_band(by, x, y)
        for block in range(BLOCKS_PER_BAND):
            n = first + block
            if n >= blocks:
                break
            tiles.append(accumulate(band_tiles[block], warped[block], settings.alpha,
                                    settings.init, bool(overrun[block])))
            records.append(BlockRecord(n, block, by, int(hx[block]), int(c[block]), int(vx[block]),
                                       int(vy[block]), int(sad[block]),
                                       bool(chosen[block][3] or keep_centre[block]), bool(overrun[block])))

    overruns = [record.n for record in records if record.overrun]
    status = {"overrun": bool(overruns), "overrun_blocks": overruns}
    return SliceResult(np.array(tiles, dtype=np.int64), records, status)


# WRITE-BACK STREAM

def tile_beats(tile):
    """64-bit beats of one tile, beat 4 i + k holding columns 4k..4k+3 of row i."""
    tile = np.asarray(tile, dtype=np.uint64).reshape(BLOCK, BLOCK // 4, 4)
    beats = tile[..., 0] | (tile[..., 1] << 16) | (tile[..., 2] << 32) | (tile[..., 3] << 48)
    return [int(beat) for beat in beats.reshape(-1)]
