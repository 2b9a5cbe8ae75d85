#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tps_distance_ref.py : distance reference and test vectors
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

CAP = 63
BAND = 9


# ---------------------------------------------------------------------------
# Recurrences
# ---------------------------------------------------------------------------

def row_hd(row):
    width = len(row)
    out = []
    for x in range(width):
        if not row[x]:
            out.append(0)
            continue
        best = CAP
        for k in range(1, 22):
            left = x - k
            right = x + k
            if left < 0 or right >= width or not row[left] or not row[right]:
                best = min(CAP, 3 * k)
                break
        out.append(best)
    return out


def chamfer_step(values):
    width = len(values)
    out = []
    for x in range(width):
        left = values[x - 1] if x > 0 else 0
        right = values[x + 1] if x + 1 < width else 0
        out.append(min(CAP, left + 4, values[x] + 3, right + 4))
    return out


def distances(mask, height):
    """d(y) for rows 0..height-1 from the recurrences of the plan."""
    width = len(mask[0])
    empty = [0] * width
    hd = [row_hd(mask[y]) if y < height else empty for y in range(height + BAND)]
    result = []
    previous = empty
    for y in range(height):
        chain = hd[y + BAND]
        for k in range(BAND - 1, 0, -1):
            chain = [min(a, b) for a, b in zip(hd[y + k], chamfer_step(chain))]
        below = chamfer_step(chain)
        above = chamfer_step(previous)
        row = [min(a, b, c) for a, b, c in zip(hd[y], above, below)]
        result.append(row)
        previous = row
    return result


# ---------------------------------------------------------------------------
# Two-pass transform with a nine-row backward pass
# ---------------------------------------------------------------------------

def two_pass(mask, height):
    width = len(mask[0])
    big = 10 ** 6

    def cell(grid, x, y):
        if x < 0 or x >= width or y < 0:
            return 0
        return grid[y][x]

    # forward pass over the whole frame plus the band below it
    rows = height + BAND
    forward = [[0] * width for _ in range(rows)]
    for y in range(rows):
        for x in range(width):
            if y >= height or not mask[y][x]:
                forward[y][x] = 0
                continue
            forward[y][x] = min(big,
                                cell(forward, x - 1, y) + 3,
                                cell(forward, x - 1, y - 1) + 4,
                                cell(forward, x, y - 1) + 3,
                                cell(forward, x + 1, y - 1) + 4)

    # backward pass for each row, seeing rows y .. y + 9 only
    result = []
    for y in range(height):
        window = [list(forward[r]) for r in range(y, y + BAND + 1)]
        for r in range(BAND, -1, -1):
            for x in range(width - 1, -1, -1):
                best = window[r][x]
                best = min(best, window[r][x + 1] + 3 if x + 1 < width else 3)
                if r < BAND:
                    below = window[r + 1]
                    best = min(best,
                               below[x - 1] + 4 if x > 0 else 4,
                               below[x] + 3,
                               below[x + 1] + 4 if x + 1 < width else 4)
                window[r][x] = best
        result.append([min(CAP, v) for v in window[0]])
    return result


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

def random_mask(rng, width, height, density):
    return [[1 if rng.random() < density else 0 for _ in range(width)] for _ in range(height)]


def blob_mask(rng, width, height, count, biggest):
    mask = [[0] * width for _ in range(height)]
    for _ in range(count):
        w = rng.randint(3, biggest)
        h = rng.randint(3, biggest)
        x0 = rng.randint(-2, width - 2)
        y0 = rng.randint(-2, height - 2)
        for y in range(max(0, y0), min(height, y0 + h)):
            for x in range(max(0, x0), min(width, x0 + w)):
                mask[y][x] = 1
    return mask


def frames(rng):
    out = []
    out.append(random_mask(rng, 16, 12, 0.8))
    out.append(blob_mask(rng, 64, 30, 6, 24))
    slab = [[0] * 128 for _ in range(40)]
    for y in range(3, 37):
        for x in range(10, 100):
            slab[y][x] = 1
    out.append(slab)
    out.append([[1] * 24 for _ in range(5)])
    out.append([[0] * 16 for _ in range(3)])
    out.append([[1] * 16])
    out.append(random_mask(rng, 24, 20, 0.9))
    out.append(blob_mask(rng, 1024, 12, 30, 60))
    out.append(random_mask(rng, 40, 9, 0.95))
    out.append(blob_mask(rng, 16, 60, 8, 14))
    out.append([[1] * 64 for _ in range(64)])
    return out


def pack(value_bits):
    value = 0
    for bits, width in value_bits:
        value = (value << width) | (bits & ((1 << width) - 1))
    return value


def lanes(values, x0, width):
    word = 0
    for i in range(8):
        word |= (values[x0 + i] & ((1 << width) - 1)) << (width * i)
    return word


def write_vectors(directory, rng):
    stimulus = []
    expected = []
    configs = []
    for index, mask in enumerate(frames(rng)):
        height = len(mask)
        width = len(mask[0])
        words = width // 8
        config = pack([(words, 8), (height, 10), (rng.getrandbits(16), 16),
                       (rng.getrandbits(16), 16), (rng.getrandbits(16), 16),
                       (rng.getrandbits(12), 12), (rng.getrandbits(6), 6)])
        configs.append(config)
        last_row = height + BAND - 1
        for t in range(last_row + 1):
            for w in range(words):
                bits = lanes(mask[t], 8 * w, 1) if t < height else 0
                stimulus.append(pack([(index, 8), (t == 0 and w == 0, 1),
                                      (t == last_row and w == words - 1, 1),
                                      (w == 0, 1), (w == words - 1, 1),
                                      (t, 11), (w, 7), (bits, 8)]))
        result = distances(mask, height)
        for y in range(height):
            up = result[y - 1] if y > 0 else [0] * width
            for w in range(words):
                expected.append(pack([(index, 8), (y == 0 and w == 0, 1),
                                      (y == height - 1 and w == words - 1, 1),
                                      (w == 0, 1), (w == words - 1, 1),
                                      (y, 11), (w, 7), (lanes(mask[y], 8 * w, 1), 8),
                                      (lanes(result[y], 8 * w, 6), 48),
                                      (lanes(up, 8 * w, 6), 48)]))
    os.makedirs(directory, exist_ok=True)
    for name, values, digits in (("stimulus.hex", stimulus, 10),
                                 ("expected.hex", expected, 34),
                                 ("config.hex", configs, 21)):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("// generated by tps_distance_ref.py\n")
            for value in values:
                handle.write(f"{value:0{digits}x}\n")
    with open(os.path.join(directory, "counts.svh"), "w") as handle:
        handle.write("// generated by tps_distance_ref.py\n")
        handle.write(f"localparam int STIMULUS_WORDS = {len(stimulus)};\n")
        handle.write(f"localparam int EXPECTED_WORDS = {len(expected)};\n")
        handle.write(f"localparam int FRAMES = {len(configs)};\n")
    return len(stimulus), len(expected), len(configs)


def check_two_pass(rng, trials):
    saturated = 0
    for trial in range(trials):
        width = rng.choice([8, 16, 24, 48, 96])
        height = rng.randint(1, 40)
        if trial % 3 == 0:
            mask = blob_mask(rng, width, height, 4, 40)
        else:
            mask = random_mask(rng, width, height, rng.choice([0.5, 0.8, 0.95, 1.0, 1.0]))
        first = distances(mask, height)
        second = two_pass(mask, height)
        if first != second:
            for y in range(height):
                if first[y] != second[y]:
                    print(f"trial {trial}: row {y} differs")
                    print(" recurrences", first[y])
                    print(" two-pass   ", second[y])
                    break
            return False
        saturated += sum(v == CAP for row in first for v in row)
    print(f"two-pass check: {trials} masks equal, {saturated} saturated pixels")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=300)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if not check_two_pass(rng, args.trials):
        return 1
    counts = write_vectors(args.directory, rng)
    print("vectors: %d mask words, %d pixel words, %d frames" % counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
