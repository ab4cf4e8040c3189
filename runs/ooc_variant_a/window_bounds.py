#!/usr/bin/env python3
import multiprocessing
import sys

import numpy as np

PADS = 4096


def wrap(value, bits):
    value = value & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def compare(task):
    first, last, plant = task
    half, center = np.meshgrid(np.arange(512, dtype=np.int32), np.arange(-8192, 8192, dtype=np.int32),
                               indexing="ij")
    mismatches = 0
    example = None
    for pad in range(first, last):
        # 13-bit reach, 15-bit offset, offset[14:11] == 0 and offset[10:0] <= 2 half
        reach = (pad + half) & 0x1fff
        offset = wrap(reach - center, 15) & 0x7fff
        old = ((offset >> 11) == 0) & ((offset & 0x7ff) <= (half << 1))

        # 14-bit bounds, signs of the 15-bit differences
        low = wrap(pad - half, 14)
        high = wrap(pad + half - (1 if plant else 0), 14)
        above_low = wrap(center - low, 15)
        below_high = wrap(high - center, 15)
        new = (above_low >= 0) & (below_high >= 0)

        differ = old != new
        count = int(np.count_nonzero(differ))
        if count and example is None:
            where = tuple(np.argwhere(differ)[0])
            example = (pad, int(half[where]), int(center[where]))
        mismatches += count
    return (last - first) * half.size, mismatches, example


def main():
    # a planted fault drops the last pad of every window and must be reported
    plant = "--plant" in sys.argv[1:]
    step = 128
    tasks = [(first, first + step, plant) for first in range(0, PADS, step)]
    with multiprocessing.Pool(8) as pool:
        results = pool.map(compare, tasks)
    checked = sum(result[0] for result in results)
    mismatches = sum(result[1] for result in results)
    examples = [result[2] for result in results if result[2] is not None]
    if examples:
        print("first mismatch: pad %d half %d centre %d" % examples[0])
    print(f"window bounds: {checked} cases, {mismatches} mismatches")
    return 0 if mismatches == 0 and checked == PADS * 512 * 16384 else 1


if __name__ == "__main__":
    sys.exit(main())
