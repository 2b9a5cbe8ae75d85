#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tps_labeler_ref.py : labeler reference and unit-test vectors
# ---------------------------------------------------------------------------
"""Write the stimulus and the expected words and summaries of both labelers.

The labelling follows sections 2.3 and 2.4 of the Dingle-TPS Specification
pixel by pixel, with dictionaries for the table, so that it shares no
structure with the RTL.
"""

import argparse
import os
import random

LABELS = 63
MAX_DIST = 63


# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

def label_frame(fg, dist, width_words, height, depth, core):
    """Return the labelled words and the row-end summaries of one frame."""
    columns = 8 * width_words
    if core:
        mask = [[int(dist[y][x] > depth) for x in range(columns)] for y in range(height)]
    else:
        mask = [row[:] for row in fg]

    table = {}
    overflow = False
    above = [0] * columns
    words = []
    summaries = []

    for y in range(height):
        current = [0] * columns
        written = set()
        retired = set()

        for w in range(width_words):
            base = 8 * w

            # runs of the word
            runs = []
            i = 0
            while i < 8:
                if mask[y][base + i]:
                    start = i
                    while i < 8 and mask[y][base + i]:
                        i += 1
                    runs.append((start, i - 1))
                else:
                    i += 1

            # touched roots
            touched = []
            for start, end in runs:
                roots = set()
                left = base + start - 1
                if start == 0 and left >= 0 and mask[y][left] and current[left]:
                    roots.add(table[current[left]])
                if y > 0:
                    for x in range(base + start - 1, base + end + 2):
                        if 0 <= x < columns and above[x]:
                            if not core or dist[y - 1][x] > depth:
                                roots.add(table[above[x]])
                touched.append(roots)

            # groups of runs linked by common roots
            group_of = list(range(len(runs)))

            def find(k):
                while group_of[k] != k:
                    k = group_of[k]
                return k

            for j in range(len(runs)):
                for k in range(j + 1, len(runs)):
                    if touched[j] & touched[k]:
                        group_of[find(k)] = find(j)

            members = {}
            for k in range(len(runs)):
                members.setdefault(find(k), []).append(k)

            run_label = [0] * len(runs)
            for group in members.values():
                roots = set()
                for k in group:
                    roots |= touched[k]
                if not roots:
                    continue
                survivor = min(roots)
                for root in roots - {survivor}:
                    retired.add(root)
                    for label in table:
                        if table[label] == root:
                            table[label] = survivor
                for k in group:
                    run_label[k] = survivor

            # new labels, left to right
            for k in range(len(runs)):
                if touched[k]:
                    continue
                free = [label for label in range(1, LABELS + 1) if label not in table]
                if free:
                    run_label[k] = free[0]
                    table[free[0]] = free[0]
                else:
                    run_label[k] = 0
                    overflow = True

            for k, (start, end) in enumerate(runs):
                for i in range(start, end + 1):
                    current[base + i] = run_label[k]

            # non-core foreground pixels
            if core:
                for i in range(8):
                    x = base + i
                    if mask[y][x] or not fg[y][x]:
                        continue
                    candidates = []
                    if y > 0:
                        for xa in (x, x - 1, x + 1):
                            if 0 <= xa < columns and above[xa]:
                                candidates.append((table[above[xa]], dist[y - 1][xa]))
                    if x > 0 and current[x - 1]:
                        candidates.append((table[current[x - 1]], dist[y][x - 1]))
                    best = 0
                    best_dist = -1
                    for label, distance in candidates:
                        if distance > best_dist:
                            best = label
                            best_dist = distance
                    current[x] = best

            labels = current[base:base + 8]
            written |= {label for label in labels if label}
            words.append({
                "row": y, "word": w,
                "row_first": int(w == 0), "row_last": int(w == width_words - 1),
                "frame_first": int(y == 0 and w == 0),
                "frame_last": int(y == height - 1 and w == width_words - 1),
                "mask": sum(mask[y][base + i] << i for i in range(8)),
                "label": sum(labels[i] << (6 * i) for i in range(8)),
            })

        # row end
        live = {table[label] for label in written}
        closed = {label for label in table if table[label] == label and label not in live}
        released = closed | {label for label in table
                             if table[label] != label and label not in written}
        summaries.append(summary(y, 0, retired, table, closed, released, overflow))
        for label in released:
            del table[label]
        above = current

    # row H closes every root
    closed = {label for label in table if table[label] == label}
    summaries.append(summary(height, 1, set(), table, closed, set(table), overflow))
    return words, summaries


def summary(row, frame_last, retired, table, closed, released, overflow):
    return {
        "row": row, "frame_last": frame_last, "overflow": int(overflow),
        "retired": bits(retired), "closed": bits(closed), "released": bits(released),
        "root": sum(root << (6 * label) for label, root in table.items()),
    }


def bits(labels):
    return sum(1 << label for label in labels)


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

def chamfer(fg, columns, height):
    """Two-pass chamfer 3-4 distance, saturated, with background outside."""
    big = 1 << 20
    d = [[big if fg[y][x] else 0 for x in range(columns)] for y in range(height)]

    def at(y, x):
        if 0 <= y < height and 0 <= x < columns:
            return d[y][x]
        return 0

    for y in range(height):
        for x in range(columns):
            if d[y][x]:
                d[y][x] = min(d[y][x], at(y, x - 1) + 3, at(y - 1, x) + 3,
                              at(y - 1, x - 1) + 4, at(y - 1, x + 1) + 4)
    for y in reversed(range(height)):
        for x in reversed(range(columns)):
            if d[y][x]:
                d[y][x] = min(d[y][x], at(y, x + 1) + 3, at(y + 1, x) + 3,
                              at(y + 1, x + 1) + 4, at(y + 1, x - 1) + 4)
    return [[min(MAX_DIST, v) for v in row] for row in d]


def blank(columns, height):
    return [[0] * columns for _ in range(height)]


def fill(grid, rows, columns, value=1):
    for y in rows:
        for x in columns:
            grid[y][x] = value


def frame(name, width_words, height, depth, fg, dist=None):
    columns = 8 * width_words
    if dist is None:
        dist = chamfer(fg, columns, height)
    return {"name": name, "width_words": width_words, "height": height,
            "depth": depth, "fg": fg, "dist": dist}


def dented():
    # the left bump starts lower, so its label is the larger one and row 6
    # outputs it left of the join and the survivor right of it
    fg = blank(32, 12)
    fill(fg, range(0, 11), range(20, 31))
    fill(fg, range(2, 11), range(2, 13))
    fill(fg, range(6, 11), range(2, 31))
    return frame("dented", 4, 12, 3, fg)


def w_shape():
    fg = blank(32, 6)
    for x in (8, 9, 11, 13, 15):
        fg[0][x] = 1
    for x in (8, 10, 12, 14):
        fg[1][x] = 1
    for x in (16, 18, 20, 22):
        fg[0][x] = 1
        fg[1][x] = 1
    fill(fg, [2], range(16, 24))
    for x in (17, 19, 21, 23):
        fg[3][x] = 1
    fill(fg, [4], range(8, 24))
    return frame("w_shape", 4, 6, 0, fg)


def overflow():
    fg = blank(128, 5)
    for y in range(4):
        for x in range(0, 128, 2):
            fg[y][x] = 1
    fill(fg, [4], range(0, 20))
    return frame("overflow", 16, 5, 0, fg)


def ties():
    fg = blank(24, 8)
    dist = blank(24, 8)
    fill(fg, range(0, 8), range(1, 23))
    fill(dist, range(0, 8), range(1, 23), 2)
    for x in (4, 5, 12, 13, 20):
        dist[1][x] = 5
    for x in (2, 3, 8, 9, 10, 16):
        dist[2][x] = 3
    return frame("ties", 3, 8, 2, fg, dist)


def recycle():
    fg = blank(32, 16)
    dist = blank(32, 16)
    fill(fg, range(0, 12), range(2, 14))
    fill(dist, range(0, 12), range(2, 14), 1)
    fill(dist, range(2, 5), range(5, 10), 9)
    fill(fg, range(9, 16), range(18, 30))
    fill(dist, range(9, 16), range(18, 30), 1)
    fill(dist, range(12, 14), range(20, 24), 9)
    return frame("recycle", 4, 16, 8, fg, dist)


def random_frame(rng, index):
    width_words = rng.choice([2, 3, 4, 5, 7, 8, 16])
    height = rng.choice([1, 2, 3, 5, 8, 12, 20])
    columns = 8 * width_words
    density = rng.choice([0.2, 0.4, 0.55, 0.7, 0.9])
    fg = [[int(rng.random() < density) for _ in range(columns)] for _ in range(height)]
    if rng.random() < 0.5:
        limit = rng.choice([3, 6, 63])
        dist = [[rng.randint(1, limit) if fg[y][x] else 0 for x in range(columns)]
                for y in range(height)]
        depth = rng.randint(0, limit)
    else:
        dist = None
        depth = rng.choice([0, 2, 3, 5, 8])
    return frame("random%d" % index, width_words, height, depth, fg, dist)


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_vectors(frames, directory):
    os.makedirs(directory, exist_ok=True)
    stimulus = []
    expected = {0: ([], []), 1: ([], [])}
    for item in frames:
        width_words = item["width_words"]
        height = item["height"]
        fg = item["fg"]
        dist = item["dist"]
        for y in range(height):
            for w in range(width_words):
                lanes = range(8 * w, 8 * w + 8)
                value = int(w == 0 and y == 0)
                value = (value << 1) | int(y == height - 1 and w == width_words - 1)
                value = (value << 1) | int(w == 0)
                value = (value << 1) | int(w == width_words - 1)
                value = (value << 11) | y
                value = (value << 7) | w
                value = (value << 8) | sum(fg[y][x] << i for i, x in enumerate(lanes))
                value = (value << 48) | sum(dist[y][x] << (6 * i) for i, x in enumerate(lanes))
                up = sum(dist[y - 1][x] << (6 * i) for i, x in enumerate(lanes)) if y else 0
                value = (value << 48) | up
                value = (value << 6) | item["depth"]
                value = (value << 8) | width_words
                value = (value << 10) | height
                stimulus.append(value)
        for core in (0, 1):
            words, summaries = label_frame(fg, dist, width_words, height, item["depth"], core)
            expected[core][0].extend(words)
            expected[core][1].extend(summaries)

    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        for value in stimulus:
            handle.write("%038x\n" % value)
    for core, tag in ((0, "fg"), (1, "core")):
        words, summaries = expected[core]
        with open(os.path.join(directory, "words_%s.hex" % tag), "w") as handle:
            for word in words:
                value = word["row"]
                value = (value << 7) | word["word"]
                for flag in ("row_first", "row_last", "frame_first", "frame_last"):
                    value = (value << 1) | word[flag]
                value = (value << 8) | word["mask"]
                value = (value << 48) | word["label"]
                handle.write("%020x\n" % value)
        with open(os.path.join(directory, "summaries_%s.hex" % tag), "w") as handle:
            for entry in summaries:
                value = (entry["row"] << 5) | (entry["frame_last"] << 4) | (entry["overflow"] << 3)
                for field in ("retired", "closed", "released"):
                    value = (value << 64) | entry[field]
                value = (value << 384) | entry["root"]
                handle.write("%0148x\n" % value)
    with open(os.path.join(directory, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(stimulus), len(expected[0][1])))
    return len(stimulus), len(expected[0][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40, help="random frames")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frames = [dented(), w_shape(), overflow(), ties(), recycle(), dented()]
    frames += [random_frame(rng, i) for i in range(args.random)]
    words, summaries = write_vectors(frames, args.directory)
    print("%d frames, %d words, %d summaries" % (len(frames), words, summaries))


if __name__ == "__main__":
    main()
