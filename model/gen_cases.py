import argparse
import sys
from pathlib import Path

import numpy as np

from mca_model import (BANDS, BLEND_LIMIT, BLOCK, BLOCKS_PER_BAND, C_LIMIT, COLUMNS, ROWS, BinSettings,
                       clamp, process_slice, tile_beats)

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"

FIELDS = ("seed", "kind", "level", "mx", "my", "sx", "sy", "altx", "bin", "alpha", "start_vx",
          "start_vy", "threshold", "init", "line_clocks", "blank_lines", "blocks", "reserved")

WORKLOAD = dict(seed=1, kind=0, level=0, mx=3, my=1, sx=0, sy=0, altx=0, bin=2, alpha=64,
                start_vx=0, start_vy=0, threshold=64, init=0, line_clocks=360, blank_lines=8,
                blocks=160, reserved=0)
ROLL_DOWN = {**WORKLOAD, "seed": 2, "mx": 0, "my": 0, "sy": 1, "blocks": 80}

CASES = {
    "workload": WORKLOAD,
    "roll_down": ROLL_DOWN,
    "roll_up": {**ROLL_DOWN, "seed": 3, "sy": -1},
    "neighbours": {**WORKLOAD, "seed": 4, "mx": 0, "my": 0, "altx": 16, "blocks": 120},
    "far": {**WORKLOAD, "seed": 5, "mx": 60, "my": 0, "start_vx": 64, "start_vy": 0, "blocks": 80},
    "empty": {**WORKLOAD, "kind": 1, "level": 0x800, "start_vx": 5, "start_vy": -3, "threshold": 0,
              "alpha": 128, "blocks": 80},
    "init": {**WORKLOAD, "seed": 6, "init": 1, "start_vx": 2, "start_vy": -1, "blocks": 80},
    "threshold": {**WORKLOAD, "seed": 7, "threshold": 65535, "blocks": 40},
    "roll_centred": {**ROLL_DOWN, "seed": 8, "start_vy": -1},
    "start_down": {**WORKLOAD, "seed": 16, "mx": 0, "my": 2, "start_vy": 1, "threshold": 21600, "blocks": 40},
    "cut_six": {**WORKLOAD, "seed": 17, "mx": 2, "my": -6, "start_vy": -6, "blocks": 80},
    "cut_five": {**WORKLOAD, "seed": 18, "mx": -3, "my": -5, "start_vy": -5, "blocks": 80},
    "above": {**WORKLOAD, "seed": 37, "mx": 7, "my": -10, "start_vx": 6, "start_vy": -8, "blocks": 40},
    "stall_top": {**WORKLOAD, "seed": 19, "mx": 0, "my": -1, "start_vy": -8, "blocks": 40},
    "up_eight": {**WORKLOAD, "seed": 21, "mx": -2, "my": -8, "start_vy": -8, "blocks": 80},
    "down_eight": {**WORKLOAD, "seed": 22, "mx": 1, "my": 8, "start_vy": 8, "blocks": 40},
    "held_command": {**WORKLOAD, "seed": 23, "mx": 2, "my": 0, "start_vx": 2, "alpha": 252, "blocks": 120},
}


# STIMULUS

def texture(seed, row, column):
    row = np.asarray(row, dtype=np.int64)
    column = np.asarray(column, dtype=np.int64)
    mask = 0xFFFFFFFF
    u = ((row & 0xFFFF) * 40503 + (column & 0xFFFF) * 30011 + (seed & mask) * 12345) & mask
    u ^= u >> 13
    u = (u * 0x5BD1E995) & mask
    u ^= u >> 15
    return (u >> 8) & 0xFFF


def true_motion(case, bx):
    dx = case["mx"] + ((case["sx"] * (bx - 20)) >> 4) + case["altx"] * (bx & 1)
    dy = case["my"] + ((case["sy"] * (bx - 20)) >> 4)
    return dx, dy


def slice_pixels(case):
    if case["kind"] == 1:
        return np.full((ROWS, COLUMNS), case["level"], dtype=np.int64)
    return texture(case["seed"], np.arange(ROWS)[:, None], np.arange(COLUMNS)[None, :])


def accumulator_tiles(case):
    """Start tiles of the whole slice [n, i, j]."""
    bx = np.arange(BLOCKS_PER_BAND)
    by = np.arange(BANDS)
    dx, dy = true_motion(case, bx)
    index = np.arange(BLOCK)
    rows = 16 * by[:, None, None, None] + index[None, None, :, None] + dy[None, :, None, None]
    columns = 16 * bx[None, :, None, None] + index[None, None, None, :] + dx[None, :, None, None]
    if case["kind"] == 1:
        upper = np.full(rows.shape[:1] + columns.shape[1:], case["level"], dtype=np.int64)
    else:
        upper = texture(case["seed"], rows, columns)

    # The low byte differs from the warped slice, so every pixel changes on write-back
    # while acc[15:8] still matches the slice exactly at the true motion.
    noise = texture(case["seed"] + 1, rows, columns) & 0xFF
    tiles = (upper << 4) ^ noise
    return tiles.reshape(-1, BLOCK, BLOCK)


def settings(case):
    return BinSettings(alpha=case["alpha"], start_vx=case["start_vx"], start_vy=case["start_vy"],
                       threshold=case["threshold"], init=bool(case["init"]))


def run_case(case, blocks=None, **options):
    blocks = case["blocks"] if blocks is None else blocks
    return process_slice(slice_pixels(case), accumulator_tiles(case), settings(case), blocks, **options)


# FILES

def write_case(name, case):
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    result = run_case(case)

    params = "".join(f"{case[key] & 0xFFFFFFFF:08x}\n" for key in FIELDS)
    (folder / "params.hex").write_text(params)

    lines = [f"{beat:016x}\n" for tile in result.tiles for beat in tile_beats(tile)]
    (folder / "expected.hex").write_text("".join(lines))

    vectors = "".join(f"{r.n} {r.bx} {r.by} {r.hx} {r.c} {r.vx} {r.vy} {r.sad}\n" for r in result.records)
    (folder / "vectors.txt").write_text(vectors)
    return result


def clamp_counts(records):
    """Blocks where the ring clamp, the rise limit or the blend clamp changed the result."""
    ring = rise = blend = 0
    for record in records:
        if record.bx > 0:
            left = records[record.n - 1]
            if max(abs(record.vx - left.vx), abs(record.vy - left.vy)) > BLEND_LIMIT:
                blend += 1
        if record.by > 0:
            above = records[record.n - BLOCKS_PER_BAND]
            seeded = clamp(above.vy, -C_LIMIT, C_LIMIT)
            if record.c > max(seeded, above.c - 1):
                ring += 1
            elif record.c == above.c - 1 > seeded:
                rise += 1
    return ring, rise, blend


def write_readme():
    samples = [(1, 0, 0), (1, -1, -1), (2, 511, 639), (7, -20, 700)]
    checks = "\n".join(f"    T({seed}, {row}, {column}) = 0x{int(texture(seed, row, column)):03x}"
                       for seed, row, column in samples)
    text = f"""Test cases
==========

Every folder here is generated by ``{COMMAND}`` from the case table in that script.
Do not edit them by hand.
The slice and the start accumulator of a case are computed from its parameters by the test
stimulus functions, in the testbench and in the reference model alike, so only the expected
write-back data is stored.

Each folder holds three files:

* ``params.hex`` has one 32-bit word per line, signed values in two's complement, in the order
  {", ".join(key.upper() for key in FIELDS)}.
* ``expected.hex`` is the write-back stream of the first BLOCKS tiles, 64 beats a tile, one 64-bit
  beat per line as 16 hex digits (column 4k in bits 15:0 up to column 4k + 3 in bits 63:48),
  for a slice processed without overrun or truncation.
* ``vectors.txt`` has one line per block with n, bx, by, hx, c, vx, vy and the SAD of the
  chosen candidate, in decimal.

A few texture values to check another implementation of T(seed, r, x) against::

{checks}
"""
    (CASES_DIR / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    names = parser.parse_args().names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit(f"unknown case: {' '.join(unknown)}")

    CASES_DIR.mkdir(parents=True, exist_ok=True)
    write_readme()
    for name in names:
        result = write_case(name, CASES[name])
        moved = sum(1 for r in result.records if (r.vx, r.vy) != (r.hx, r.c))
        ring, rise, blend = clamp_counts(result.records) if not CASES[name]["init"] else (0, 0, 0)
        print(f"{name:12s} {len(result.records):5d} blocks, {moved:4d} off centre, ring clamp {ring:3d}, "
              f"rise limit {rise:3d}, blend clamp {blend:3d}")


if __name__ == "__main__":
    main()
