import argparse

import numpy as np

from mca_model import (BANDS, BLOCKS_PER_BAND, C_LIMIT, CANDIDATE_ROWS, COLUMNS, HX_LIMIT, ROWS, TILES,
                       dy_min, ring_clamp, warp_positions, window_rows)

# Assumed pipeline figures, in core cycles. They move every margin by a few cycles at most.
WRITER_LATENCY = 12       # first pixel pair of a line at the sensor pins to the writer's row start
START_LATENCY = 2         # writer position to the sequencer's start decision
WARP_LATENCY = 10         # warp start to first warped pixel
BLOCK_CYCLES = 256
TILE_FETCH_CYCLES = 90    # 64 beats at three fetch slots a frame, plus the skid buffer
ACCUMULATE_LATENCY = 21   # last candidate sample to the first tile write
FEED_SETUP = 4            # row w - 2 onto the chain to the first ring read of row w
FEED_LAG = 2              # word counted by the writer to its ring read, on the row being written
FEED_RETURN = 3           # ring read to the word in the row buffer

RING_ROWS = 32
ROW_WORDS = 128
FEED_WORDS = 7
GLOBAL_ROWS = 4096
WARP_WORD_MARGIN = 4

MARGINS = ("data", "search", "feed", "warp")
RULES = ("search", "feed", "warp")


def frame_ceil(cycle):
    return (cycle + 3) // 4 * 4


# OVERRUN RULES ON THE WRITER POSITION

def row_distance(wr_row, g):
    """wr_row - g as a signed 12-bit difference."""
    return (np.asarray(wr_row) - np.asarray(g) + GLOBAL_ROWS // 2) % GLOBAL_ROWS - GLOBAL_ROWS // 2


def read_overrun(wr_row, wr_words, g, q):
    """A read of word q of row g, once the writer has written word q of row g + 32."""
    distance = row_distance(wr_row, g)
    return (distance > RING_ROWS) | ((distance == RING_ROWS) & (np.asarray(wr_words) > np.asarray(q)))


def warp_low_word(bx, hx):
    """Leftmost ring word that the warp can read, q_lo."""
    return np.minimum(ROW_WORDS - 1, np.maximum(0, 16 * np.asarray(bx) + np.asarray(hx) - 16) // 5)


def warp_limit(bx, hx, rows_above=0):
    """Writer position L, in words from the start of row g(T) + 31, at which the warp start test fires.

    rows_above is n, the number of window rows above the slice.
    """
    low_word = warp_low_word(bx, hx)

    # Window rows above the slice clamp to row 0, so the warp reads row 0 in block rows 0 to n, up
    # to 16 n cycles after block row 0. The limit moves back by the words written meanwhile.
    clamped_words = (16 * np.asarray(rows_above) + 4) // 5
    return ROW_WORDS + np.maximum(0, low_word - WARP_WORD_MARGIN) - clamped_words


def warp_overrun(wr_row, wr_words, g_top, bx, hx, rows_above=0):
    """Warp start test on the top window row g(T)."""
    distance = row_distance(wr_row, g_top)
    position = np.where(distance == RING_ROWS, ROW_WORDS, 0) + np.asarray(wr_words)
    counted = (distance == RING_ROWS - 1) | (distance == RING_ROWS)
    return (distance > RING_ROWS) | (counted & (position >= warp_limit(bx, hx, rows_above)))


class RingSchedule:
    """Block starts and ring margins of one slice, band by band.

    Rows are global rows with g0 = 0. Rows 512 and above stand for the next slice's rows 0..,
    which share the ring rows of this slice's rows 480.. and arrive after the blank lines.
    """

    def __init__(self, line_clocks=360, blank_lines=8, candidate_rows=CANDIDATE_ROWS):
        self.line_period = 2 * line_clocks
        self.blank_lines = blank_lines
        self.candidate_rows = candidate_rows
        self.last_sample = 255 + 16 * (candidate_rows - 1)
        self.starts = []
        self.warp_starts = []
        self.margins = {name: [] for name in MARGINS}
        self.band_state = None

    # WRITER

    def row_start(self, row):
        row = np.asarray(row, dtype=np.int64)
        line = np.where(row < ROWS, row, row + self.blank_lines)
        return line * self.line_period + WRITER_LATENCY

    def word_written(self, row, word):
        """Cycle from which the writer counts word `word` of `row` as written."""
        return self.row_start(row) + 5 * np.asarray(word, dtype=np.int64) + 4

    def words_reached(self, row, words):
        """Cycle from which the writer is on `row` with at least `words` words, or past it."""
        words = np.asarray(words, dtype=np.int64)
        return np.where(words <= 0, self.row_start(row), self.word_written(row, words - 1))

    def writer_position(self, cycle):
        """Published position (wr_row, wr_words) in `cycle`, from the first row on."""
        line = (int(cycle) - WRITER_LATENCY) // self.line_period
        if ROWS <= line < ROWS + self.blank_lines:
            return ROWS - 1, ROW_WORDS
        row = line if line < ROWS else line - self.blank_lines
        words = (int(cycle) - int(self.row_start(row)) - 4) // 5 + 1
        return row, min(ROW_WORDS, max(0, words))

    # SEARCH FEED

    def feed_reads(self, starts, bx, hx, top):
        """Ring rows [block, w], words [block, k], read cycles [block, w, k] and read rows [block, w].

        Row w is read as seven words from S + 16 (w - 2) + FEED_SETUP on, one word a cycle in
        order, and a word of the row being written once the writer has counted it. A row w >= 2
        that clamps to the same slice row as row w - 2 is not read, since the feed keeps the samples
        of row w - 2, and its read cycles are unused.
        """
        rows = np.clip(top[:, None] + np.arange(window_rows(self.candidate_rows)), 0, ROWS - 1)

        # repeated rows at the slice edges
        read = np.ones(rows.shape, dtype=bool)
        read[:, 2:] = rows[:, 2:] != rows[:, :-2]

        k = np.arange(FEED_WORDS)
        words = np.clip((16 * bx + hx - 8)[:, None] // 5 + k, 0, ROW_WORDS - 1)
        w = np.arange(rows.shape[1])
        assigned = starts[:, None] + 16 * (w - 2) + FEED_SETUP
        earliest = np.maximum(assigned[:, :, None] + k,
                              self.word_written(rows[:, :, None], words[:, None, :]) + FEED_LAG)
        reads = np.maximum.accumulate(earliest - k, axis=2) + k
        return rows, words, reads, read

    def read_margins(self, starts, bx, hx, top):
        """Margins [block] of the search test per read and of the late-row test, over the rows read."""
        rows, words, reads, read = self.feed_reads(starts, bx, hx, top)
        unbounded = np.iinfo(np.int64).max
        overwrite = self.word_written(rows[:, :, None] + RING_ROWS, words[:, None, :])
        search = (overwrite - reads - 1).min(axis=(1, 2), where=read[:, :, None], initial=unbounded)

        # row w on the chain in S + 16 w
        w = np.arange(rows.shape[1])
        late = starts[:, None] + 16 * w - reads[:, :, -1] - FEED_RETURN
        feed = late.min(axis=1, where=read, initial=unbounded)
        return search, feed

    # START RULE AND OVERRUN RULES

    def start_band(self, by, hx, c):
        """Start every block of band by and return the blocks that the overrun rules flag."""
        rows_in_window = window_rows(self.candidate_rows)
        bx = np.arange(BLOCKS_PER_BAND)
        hx = np.asarray(hx, dtype=np.int64)
        top = 16 * by + np.asarray(c, dtype=np.int64) + dy_min(self.candidate_rows)
        bottom = np.minimum(top + rows_in_window - 1, ROWS - 1)
        words_needed = np.maximum(0, np.minimum(16 * bx + hx + 22, COLUMNS - 1) // 5 - 40)
        writer_ready = self.row_start(bottom) + 5 * words_needed + START_LATENCY

        starts = np.zeros(BLOCKS_PER_BAND, dtype=np.int64)
        for x in range(BLOCKS_PER_BAND):
            n = by * BLOCKS_PER_BAND + x
            earliest = int(writer_ready[x])
            if n >= 1:
                earliest = max(earliest, self.starts[n - 1] + BLOCK_CYCLES)
            if n >= 4:
                last_write = self.starts[n - 4] + self.last_sample + ACCUMULATE_LATENCY + 255
                earliest = max(earliest, last_write + 4 + TILE_FETCH_CYCLES)
            else:
                earliest = max(earliest, TILE_FETCH_CYCLES * (n + 1))
            starts[x] = frame_ceil(earliest)
            self.starts.append(int(starts[x]))

        search, feed = self.read_margins(starts, bx, hx, top)

        # warp start test on the top window row
        warp_start = starts + self.last_sample + 4 + 12 - WARP_LATENCY
        top_row = np.clip(top, 0, ROWS - 1)
        limit = warp_limit(bx, hx, np.maximum(0, -top))
        # position L on row g(T) + 31 or g(T) + 32
        fires = np.where(limit <= ROW_WORDS,
                         self.words_reached(top_row + RING_ROWS - 1, np.minimum(limit, ROW_WORDS)),
                         self.words_reached(top_row + RING_ROWS, limit - ROW_WORDS))
        warp = fires - warp_start - 1

        # search use of the data, row w in S + 16 w .. S + 16 w + 15
        rows = np.clip(top[:, None] + np.arange(rows_in_window), 0, ROWS - 1)
        w = np.arange(rows_in_window)
        low_word = np.clip(16 * bx + hx - 8, 0, COLUMNS - 1) // 5
        use_end = starts[:, None] + 16 * w + 15
        data = (self.word_written(rows + RING_ROWS, low_word[:, None]) - use_end - 1).min(axis=1)

        self.band_state = (starts, data)
        self.warp_starts.extend(int(value) for value in warp_start)
        for name, values in (("search", search), ("feed", feed), ("warp", warp)):
            self.margins[name].extend(int(value) for value in values)
        return (search < 0) | (feed < 0) | (warp < 0)

    # WARP USE OF THE DATA

    def finish_band(self, by, x, y):
        starts, data = self.band_state
        first_pixel = starts + self.last_sample + 4 + 12
        y0, fy = y >> 5, y & 31
        column = np.clip(np.broadcast_to((x >> 5)[:, None, :], y.shape), 0, COLUMNS - 1)
        use_end = first_pixel[:, None, None] + 16 * np.arange(16)[None, :, None] + 15
        for row in (y0, y0 + (fy != 0)):
            row = np.clip(row, 0, ROWS - 1)
            margin = self.word_written(row + RING_ROWS, column // 5) - use_end - 1
            data = np.minimum(data, margin.min(axis=(1, 2)))
        self.margins["data"].extend(int(value) for value in data)

    def band_minimum(self, name, by):
        values = self.margins[name][by * BLOCKS_PER_BAND:(by + 1) * BLOCKS_PER_BAND]
        return min(values)

    def overrun_blocks(self, blocks=None):
        """Blocks that a rule flags, each with the rules that flag it."""
        count = len(self.margins["warp"]) if blocks is None else blocks
        flagged = {}
        for n in range(count):
            rules = [name for name in RULES if self.margins[name][n] < 0]
            if rules:
                flagged[n] = rules
        return flagged


# STIMULI

def geometry(records):
    """Per-block arrays hx, c, vx, vy [band, bx] from a list of block records."""
    table = np.array([(r.hx, r.c, r.vx, r.vy) for r in records], dtype=np.int64)
    return table.reshape(-1, BLOCKS_PER_BAND, 4).transpose(2, 0, 1)


def flat_geometry(vy, bands=BANDS, hx=0):
    shape = (bands, BLOCKS_PER_BAND)
    zero = np.zeros(shape, dtype=np.int64)
    horizontal = np.full(shape, hx, dtype=np.int64)
    return horizontal, zero, horizontal, np.full(shape, vy, dtype=np.int64)


def ring_clamp_geometry(hx=0, bands=BANDS, candidate_rows=CANDIDATE_ROWS):
    """Every band at the ring clamp: block 0 at c = 8, block k at 8 - R(k), vectors at the top row.

    Seeded from these vectors, the centre rules give the same centres band after band.
    """
    shape = (bands, BLOCKS_PER_BAND)
    k = np.arange(1, BLOCKS_PER_BAND)
    row = np.concatenate(([C_LIMIT], np.maximum(-C_LIMIT, C_LIMIT - np.array([ring_clamp(j) for j in k]))))
    c = np.broadcast_to(row, shape).copy()
    vy = c + dy_min(candidate_rows)
    vy[:, 0] = C_LIMIT
    horizontal = np.full(shape, hx, dtype=np.int64)
    return horizontal, c, horizontal, vy


def schedule(stimulus, line_clocks, blank_lines, candidate_rows=CANDIDATE_ROWS):
    hx, c, vx, vy = stimulus
    ring = RingSchedule(line_clocks, blank_lines, candidate_rows)
    bx = np.arange(BLOCKS_PER_BAND)
    for by in range(hx.shape[0]):
        ring.start_band(by, hx[by], c[by])
        left_vx = np.concatenate((vx[by, :1], vx[by, :-1]))
        left_vy = np.concatenate((vy[by, :1], vy[by, :-1]))
        x, y = warp_positions(bx, by, vx[by], vy[by], left_vx, left_vy, c[by], candidate_rows)
        ring.finish_band(by, x, y)
    return ring


def minimum_line_clocks(stimulus, blank_lines, candidate_rows=CANDIDATE_ROWS, low=320, high=480):
    """Smallest line period, in sensor clocks, from which on every margin of each kind holds."""
    passing = {name: None for name in MARGINS}
    holding = set(MARGINS)
    for line_clocks in range(high, low - 1, -1):
        ring = schedule(stimulus, line_clocks, blank_lines, candidate_rows)
        for name in sorted(holding):
            if min(ring.margins[name]) >= 0:
                passing[name] = line_clocks
            else:
                holding.discard(name)
        if not holding:
            break
    return passing


# REPORT

def shown(line_clocks, high=480):
    return f"> {high}" if line_clocks is None else str(line_clocks)


def describe_overruns(ring, blocks):
    flagged = ring.overrun_blocks(blocks)
    if not flagged:
        return "none"
    items = []
    for n, rules in flagged.items():
        lost = " data lost" if ring.margins["data"][n] < 0 else ""
        items.append(f"{n} ({', '.join(rules)}{lost})")
    return " ".join(items)


def describe_missed(ring):
    flagged = ring.overrun_blocks()
    missed = [n for n, margin in enumerate(ring.margins["data"]) if margin < 0 and n not in flagged]
    return " ".join(str(n) for n in missed) if missed else "none"


def report_stimulus(name, ring, stimulus, line_clocks, blank_lines, run_bands, candidate_rows):
    print(f"{name}: line {line_clocks} sensor clocks ({2 * line_clocks} core cycles), "
          f"{blank_lines} blank lines, V = {candidate_rows}")
    print(f"  {'band':>4} {'first start':>11} " + " ".join(f"{label:>7}" for label in MARGINS))
    for by in range(run_bands):
        first = ring.starts[by * BLOCKS_PER_BAND]
        print(f"  {by:4d} {first:11d} "
              + " ".join(f"{ring.band_minimum(label, by):7d}" for label in MARGINS))
    slice_minimum = {label: min(ring.margins[label]) for label in MARGINS}
    worst_band = {label: int(np.argmin(ring.margins[label])) // BLOCKS_PER_BAND for label in MARGINS}
    print("  slice " + ", ".join(f"{label} {slice_minimum[label]} (band {worst_band[label]})"
                                 for label in MARGINS))
    run_blocks = run_bands * BLOCKS_PER_BAND
    print(f"  overrun blocks in the run: {describe_overruns(ring, run_blocks)}")
    print(f"  overrun blocks in the slice: {len(ring.overrun_blocks())}")
    print(f"  blocks that lose data without an overrun: {describe_missed(ring)}")
    passing = minimum_line_clocks(stimulus, blank_lines, candidate_rows)
    print("  minimum line period (sensor clocks) " + ", ".join(f"{label} {shown(passing[label])}"
                                                           for label in MARGINS))
    run = {label: min(ring.band_minimum(label, by) for by in range(run_bands)) for label in MARGINS}
    overruns = (len(ring.overrun_blocks(run_blocks)), len(ring.overrun_blocks()))
    return run, slice_minimum, passing, overruns


def main():
    from gen_cases import CASES, run_case

    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to measure, all by default")
    parser.add_argument("--candidate-rows", type=int, default=CANDIDATE_ROWS)
    parser.add_argument("--line-clocks", type=int,
                        help="line period of every stimulus, 360 or the case's own by default")
    arguments = parser.parse_args()
    rows = arguments.candidate_rows
    line = arguments.line_clocks

    # name, stimulus, ring at the stimulus' own line period, line clocks, blank lines, bands
    stimuli = []
    for name, stimulus in (("flat, vector (0, 0)", flat_geometry(0)),
                           ("flat, vector (0, -2)", flat_geometry(dy_min(rows))),
                           ("flat, vector (-64, -2)", flat_geometry(dy_min(rows), hx=-HX_LIMIT)),
                           ("ring clamp, hx 0", ring_clamp_geometry(0, candidate_rows=rows)),
                           ("ring clamp, hx -64", ring_clamp_geometry(-HX_LIMIT, candidate_rows=rows))):
        line_clocks = line or 360
        stimuli.append((name, stimulus, schedule(stimulus, line_clocks, 8, rows), line_clocks, 8, 4))
    for name in arguments.names or list(CASES):
        case = CASES[name]
        line_clocks = line or case["line_clocks"]
        ring = RingSchedule(line_clocks, case["blank_lines"], rows)
        result = run_case(case, blocks=TILES, candidate_rows=rows, schedule=ring)
        if result.status["overrun"]:
            # vectors as without overrun, for the line scan
            result = run_case(case, blocks=TILES, candidate_rows=rows)
        bands = -(-case["blocks"] // BLOCKS_PER_BAND)
        stimuli.append((name, geometry(result.records), ring, line_clocks, case["blank_lines"], bands))

    summary = []
    for name, stimulus, ring, line_clocks, blank_lines, bands in stimuli:
        summary.append((name,) + report_stimulus(name, ring, stimulus, line_clocks, blank_lines, bands, rows))
        print()

    print("summary: smallest margin in core cycles over the run's bands / over the slice, "
          "minimum line period in sensor clocks, and overrun blocks in the run / in the slice")
    print(f"  {'stimulus':22s} " + " ".join(f"{label:>13}" for label in MARGINS)
          + " " + " ".join(f"{'min ' + label:>11}" for label in MARGINS) + f" {'overruns':>10}")
    for name, run, whole, passing, overruns in summary:
        print(f"  {name:22s} " + " ".join(f"{run[label]:6d}/{whole[label]:6d}" for label in MARGINS)
              + " " + " ".join(f"{shown(passing[label]):>11}" for label in MARGINS)
              + f" {overruns[0]:>5d}/{overruns[1]:<4d}")


if __name__ == "__main__":
    main()
