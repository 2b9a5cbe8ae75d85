#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tps_model.py : bit-exact reference model of dingle_tps
# ---------------------------------------------------------------------------

import argparse
import heapq
import os
import sys

import numpy as np

LANES       = 8
LABELS      = 64
DIST_MAX    = 63
BAND_ROWS   = 9
HEIGHT_MAX  = 4095

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

ADDR_COMMIT     = 0x004
ADDR_FRAME_SIZE = 0x008
ADDR_PLANE_A    = 0x00C
ADDR_PLANE_B    = 0x010
ADDR_PLANE_C    = 0x014
ADDR_THRESHOLD  = 0x018
ADDR_DEPTH      = 0x01C
ADDR_BARRIER    = 0x020
ADDR_STEP       = 0x024

REVISIONS = ("base", "final")

# working register, reset value, field mask
WORKING = {
    ADDR_FRAME_SIZE: (0x03000400, 0x07FF07FF),
    ADDR_PLANE_A:    (0x00000000, 0x0000FFFF),
    ADDR_PLANE_B:    (0x00000000, 0x0000FFFF),
    ADDR_PLANE_C:    (0x00000000, 0x0000FFFF),
    ADDR_THRESHOLD:  (0x00000040, 0x00000FFF),
    ADDR_DEPTH:      (0x00000008, 0x0000003F),
}

# The final revision adds the barrier registers at the base's spare addresses.
FINAL_WORKING = dict(WORKING)
FINAL_WORKING[ADDR_BARRIER] = (0x00000000, 0x00000001)
FINAL_WORKING[ADDR_STEP]    = (0x00000000, 0x00000FFF)


def working_set(revision):
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r" % revision)
    return FINAL_WORKING if revision == "final" else WORKING


class FrameConfig:

    def __init__(self, registers):
        size = registers[ADDR_FRAME_SIZE]
        self.width = min(max((size >> 3) & 0xFF, 2), 128) * LANES
        self.height = min(max((size >> 16) & 0x7FF, 1), 1023)
        self.plane_a = signed16(registers[ADDR_PLANE_A])
        self.plane_b = signed16(registers[ADDR_PLANE_B])
        self.plane_c = signed16(registers[ADDR_PLANE_C])
        self.threshold = registers[ADDR_THRESHOLD] & 0xFFF
        self.depth = registers[ADDR_DEPTH] & 0x3F
        self.barrier = bool(registers.get(ADDR_BARRIER, 0) & 1)
        self.step = registers.get(ADDR_STEP, 0) & 0xFFF

    @property
    def words(self):
        return self.width // LANES


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class RegisterFile:

    def __init__(self, revision="base"):
        self.fields = working_set(revision)
        self.working = {addr: reset for addr, (reset, _) in self.fields.items()}
        self.committed = dict(self.working)

    def write(self, addr, data):
        if addr == ADDR_COMMIT:
            if data & 1:
                self.commit()
        elif addr in self.fields:
            self.working[addr] = data & self.fields[addr][1]

    def commit(self):
        self.committed = dict(self.working)


def committed_configs(entries, frames, revision="base"):
    """Committed set in force at the start of each frame."""
    registers = RegisterFile(revision)
    configs = []
    for frame in range(frames):
        writes = [(addr, data) for number, addr, data in entries if number == frame]
        for addr, data in writes:
            registers.write(addr, data)
        if writes:
            registers.commit()
        configs.append(FrameConfig(registers.committed))
    return configs


# ---------------------------------------------------------------------------
# Height stream and framing
# ---------------------------------------------------------------------------

class Frame:

    def __init__(self, config, framing_error):
        self.config = config
        self.framing_error = framing_error
        self.heights = np.zeros((config.height, config.width), dtype=np.int64)


def beat_heights(tdata):
    return [(tdata >> (16 * lane)) & 0xFFF for lane in range(LANES)]


def split_frames(beats, entries, revision="base"):
    """Frame the height beats by count, as the block does.

    Beats are (tuser, tlast, tdata). The register set of frame f is the one
    committed after the entries of frames 0 to f.
    """
    last_entry = max((number for number, _, _ in entries), default=0)
    configs = committed_configs(entries, last_entry + 1, revision)

    frames = []
    pending_error = False
    frame = None
    for tuser, tlast, tdata in beats:

        # wait for a frame start
        if frame is None:
            if not tuser:
                pending_error = True
                continue
            frame = Frame(configs[min(len(frames), len(configs) - 1)], pending_error)
            pending_error = False
            row = word = 0
        elif tuser:
            frame.framing_error = True

        # rows counted from the width
        if tlast != (word == frame.config.words - 1):
            frame.framing_error = True
        frame.heights[row, word * LANES:(word + 1) * LANES] = beat_heights(tdata)
        word += 1
        if word == frame.config.words:
            word = 0
            row += 1
        if row == frame.config.height:
            frames.append(frame)
            frame = None

    if frame is not None:
        raise ValueError("height stream ends inside frame %d" % len(frames))
    return frames


# ---------------------------------------------------------------------------
# Front end
# ---------------------------------------------------------------------------

def belt_relative(heights, config):
    rows, columns = heights.shape
    x = np.arange(columns, dtype=np.int64)[None, :]
    y = np.arange(rows, dtype=np.int64)[:, None]
    plane = config.plane_c + (config.plane_a * x + config.plane_b * y) // 1024
    return np.clip(heights - plane, 0, HEIGHT_MAX)


def median3x3(relative):
    rows, columns = relative.shape
    padded = np.zeros((rows + 2, columns + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = relative
    window = np.stack([padded[j:j + rows, i:i + columns]
                       for j in range(3) for i in range(3)])
    return np.sort(window, axis=0)[4]


def foreground(median, config):
    return median > config.threshold


# ---------------------------------------------------------------------------
# Height-step barrier
# ---------------------------------------------------------------------------

# Stands for a neighbour that cannot make a step: one at or below the
# threshold, or outside the image.
NO_STEP = HEIGHT_MAX + 1


def barrier(relative, config):
    """Pixels that stand more than STEP above a raised neighbour."""
    rows, columns = relative.shape
    if not config.barrier:
        return np.zeros((rows, columns), dtype=bool)
    padded = np.full((rows + 2, columns + 2), NO_STEP, dtype=np.int64)
    padded[1:-1, 1:-1] = np.where(relative > config.threshold, relative, NO_STEP)
    lowest = np.minimum.reduce([padded[j:j + rows, i:i + columns]
                                for j in range(3) for i in range(3)])
    return relative - lowest > config.step


# ---------------------------------------------------------------------------
# Distance
# ---------------------------------------------------------------------------

def row_hd(mask_row):
    columns = len(mask_row)
    background = np.concatenate(([-1], np.flatnonzero(~mask_row), [columns]))
    x = np.arange(columns)
    after = np.searchsorted(background, x)
    nearest = np.minimum(x - background[after - 1], background[after] - x)
    return np.minimum(DIST_MAX, 3 * nearest)


def transfer(values):
    padded = np.concatenate(([0], values, [0]))
    return np.minimum.reduce([np.full_like(values, DIST_MAX),
                              padded[:-2] + 4, values + 3, padded[2:] + 4])


def distance(mask):
    rows, columns = mask.shape
    hd = np.zeros((rows + BAND_ROWS, columns), dtype=np.int64)
    for y in range(rows):
        hd[y] = row_hd(mask[y])

    result = np.zeros((rows, columns), dtype=np.int64)
    above = np.zeros(columns, dtype=np.int64)
    for y in range(rows):
        below = hd[y + BAND_ROWS]
        for k in range(BAND_ROWS - 1, 0, -1):
            below = np.minimum(hd[y + k], transfer(below))
        result[y] = np.minimum.reduce([hd[y], transfer(above), transfer(below)])
        above = result[y]
    return result


# ---------------------------------------------------------------------------
# Labelling
# ---------------------------------------------------------------------------

class Labeler:
    """Streaming labeler with a flat equivalence table.

    table[label] is the label's root, or 0 when the label is free.
    """

    def __init__(self, rule=None):
        self.table = [0] * LABELS
        self.provisional = [False] * LABELS
        self.retired = []
        self.overflow = False
        self.rule = rule
        self.worst_in_use = 0

    def start_row(self, labels_above, mask_above):
        self.labels_above = labels_above
        self.mask_above = mask_above

        # Neighbours of the row above that count and touch share a root, so
        # a stretch of them can be looked up through its first pixel. The
        # exception is a provisional pixel right of a core pixel, which only
        # a barrier pixel can hold, and which starts a stretch of its own.
        if labels_above is not None and self.rule is not None and self.rule.edge_rule:
            counted = [label != 0 and (mask_above[x] or self.counts_provisional(x, label))
                       for x, label in enumerate(labels_above)]
            for x in range(len(labels_above) - 1):
                if counted[x] and counted[x + 1] and not (mask_above[x] and not mask_above[x + 1]):
                    assert self.table[labels_above[x]] == self.table[labels_above[x + 1]], \
                        "stretch with two roots at x = %d" % x

    def allocate(self):
        for label in range(1, LABELS):
            if self.table[label] == 0:
                self.table[label] = label
                return label
        self.overflow = True
        return 0

    def reserve_spare(self):
        """Spare label of the next word, taken before its core runs."""
        free = [label for label in range(1, LABELS) if self.table[label] == 0]
        self.spare = free[-1] if len(free) > self.rule.reserve else 0

    def allocate_provisional(self):
        if self.rule.pre_word:
            label = self.spare
            if label:
                self.table[label] = label
                self.provisional[label] = True
            return label
        free = [label for label in range(1, LABELS) if self.table[label] == 0]
        if len(free) <= self.rule.reserve:
            return 0
        label = free[-1] if self.rule.largest else free[0]
        self.table[label] = label
        self.provisional[label] = True
        return label

    def retire(self, label, root):
        for entry in range(1, LABELS):
            if self.table[entry] == label:
                self.table[entry] = root
        self.provisional[label] = False
        self.retired.append(label)

    def counts_provisional(self, x, label):
        """A provisional pixel counts in the inner lanes, with no other label on its right."""
        if not self.provisional[label]:
            return False
        if not self.rule.edge_rule:
            return True
        right = self.labels_above[x + 1] if x + 1 < len(self.labels_above) else 0
        return right in (0, label) and 0 < x % LANES < LANES - 1

    def touched_roots(self, x0, start, end, mask_row, labels_row):
        roots = set()
        columns = len(mask_row)

        # left neighbour, only across a word boundary
        left = x0 + start - 1
        if start == 0 and left >= 0 and mask_row[left] and labels_row[left]:
            roots.add(self.table[labels_row[left]])

        # row above; a provisional region counts as well as a core
        if self.labels_above is not None:
            for x in range(max(left, 0), min(x0 + end + 1, columns - 1) + 1):
                label = self.labels_above[x]
                if label and (self.mask_above[x] or self.counts_provisional(x, label)):
                    roots.add(self.table[label])
        return roots

    def label_word(self, x0, mask_row, labels_row):
        """Label the runs of one word and write them into labels_row."""
        runs = word_runs(mask_row[x0:x0 + LANES])
        roots = [self.touched_roots(x0, start, end, mask_row, labels_row)
                 for start, end in runs]

        # provisional roots count for the word's first run only
        if self.rule is not None and self.rule.first_run:
            for index in range(1, len(roots)):
                roots[index] = {root for root in roots[index] if not self.provisional[root]}

        # a provisional root joins only the first run that touches it
        if self.rule is not None and self.rule.first_only:
            taken = set()
            for index, run_roots in enumerate(roots):
                provisional = {root for root in run_roots if self.provisional[root]}
                roots[index] = run_roots - (provisional & taken)
                taken |= provisional

        # group runs sharing a root
        group = list(range(len(runs)))
        owner = {}
        for index, run_roots in enumerate(roots):
            for root in run_roots:
                if root in owner:
                    merge_groups(group, index, owner[root])
                else:
                    owner[root] = index
        members = {}
        for index in range(len(runs)):
            members.setdefault(find_group(group, index), []).append(index)

        # merge or allocate, left to right
        for indices in sorted(members.values()):
            group_roots = set().union(*(roots[index] for index in indices))
            if group_roots:
                label = min(group_roots)
                for root in sorted(group_roots - {label}):
                    self.retire(root, label)
                self.provisional[label] = False
            else:
                label = self.allocate()
            for index in indices:
                start, end = runs[index]
                labels_row[x0 + start:x0 + end + 1] = [label] * (end - start + 1)

    def end_row(self, labels_row):
        """Close and release at the row end.

        Returns the merges as (retired, surviving), the closed roots and the
        released labels, each in increasing label order.
        """
        stored = {label for label in labels_row if label}
        live_roots = {self.table[label] for label in stored}
        self.worst_in_use = max(self.worst_in_use,
                                sum(1 for label in range(1, LABELS) if self.table[label]))
        merges = sorted((label, self.table[label]) for label in self.retired)
        closed = []
        released = []
        for label in range(1, LABELS):
            root = self.table[label]
            if root == label and label not in live_roots:
                closed.append(label)
                released.append(label)
            elif root and root != label and label not in stored:
                released.append(label)
        for label in released:
            self.table[label] = 0
            self.provisional[label] = False
        self.retired = []
        return merges, closed, released


def word_runs(lanes):
    runs = []
    lane = 0
    while lane < len(lanes):
        if lanes[lane]:
            start = lane
            while lane < len(lanes) and lanes[lane]:
                lane += 1
            runs.append((start, lane - 1))
        else:
            lane += 1
    return runs


def find_group(group, index):
    while group[index] != index:
        index = group[index]
    return index


def merge_groups(group, first, second):
    first, second = find_group(group, first), find_group(group, second)
    group[max(first, second)] = min(first, second)


class SplitRule:
    """Rule for the non-core foreground pixels that no core label reaches.

    provisional: such a pixel takes a provisional label, which spreads like a
    split label and joins the core run that first touches it from below.
    bound: a label spreads only to pixels within the reach of their own core,
    4 * ceil((DEPTH + 1 - d) / 3) plus the slack, by carried chamfer distance.
    """

    def __init__(self, provisional=False, first_only=True, reserve=0,
                 bound=False, slack=0, per_word=False, largest=False,
                 pre_word=False, edge_rule=False, first_run=False):
        self.provisional = provisional
        self.first_run = first_run
        self.edge_rule = edge_rule
        self.pre_word = pre_word
        self.per_word = per_word
        self.largest = largest
        self.first_only = first_only
        self.reserve = reserve
        self.bound = bound
        self.slack = slack


BASE_RULE = SplitRule()

# the rule of the specification's section 2.4
SPLIT_RULE = SplitRule(provisional=True, first_only=False, reserve=12,
                       per_word=True, largest=True, pre_word=True, edge_rule=True,
                       first_run=True)


def assign_word(labeler, x0, fg_row, core_row, dist_row, dist_above, labels_row,
                depth=0, carried_row=None, carried_above=None):
    """Give each non-core foreground pixel of the word a core label."""
    rule = labeler.rule or BASE_RULE
    table = labeler.table
    above = labeler.labels_above
    columns = len(fg_row)
    fresh = True
    for lane in range(LANES):
        x = x0 + lane
        if carried_row is not None and core_row[x]:
            carried_row[x] = 0
        if not fg_row[x] or core_row[x]:
            continue

        # candidates: up, up-left, up-right, left
        candidates = []
        if above is not None:
            for column, step in ((x, 3), (x - 1, 4), (x + 1, 4)):
                if 0 <= column < columns and above[column]:
                    reach = carried_above[column] + step if carried_above is not None else 0
                    candidates.append((table[above[column]], dist_above[column], reach))
        if x > 0 and labels_row[x - 1]:
            label = labels_row[x - 1]
            if lane == 0:
                label = table[label]
            reach = carried_row[x - 1] + 3 if carried_row is not None else 0
            candidates.append((label, dist_row[x - 1], reach))

        # provisional labels have no core yet, so only core labels are bounded
        if rule.bound:
            limit = 4 * -(-(depth + 1 - dist_row[x]) // 3) + rule.slack
            candidates = [c for c in candidates
                          if c[2] <= limit or labeler.provisional[c[0]]]

        best_label, best_dist, best_reach = 0, -1, 0
        for label, dist, reach in candidates:
            if dist > best_dist:
                best_label, best_dist, best_reach = label, dist, reach

        # a provisional winner gives way to the first provisional candidate
        # in the fixed order
        if rule.edge_rule and labeler.provisional[best_label]:
            first = next(c for c in candidates if labeler.provisional[c[0]])
            best_label, best_reach = first[0], first[2]
        if best_label == 0 and rule.provisional and (fresh or not rule.per_word):
            best_label = labeler.allocate_provisional()
            best_reach = 0
            fresh = False
        labels_row[x] = best_label
        if carried_row is not None:
            carried_row[x] = min(best_reach, 255)


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

TYPE_SPLIT_DESC  = 1
TYPE_SPLIT_BOX   = 2
TYPE_SPLIT_MERGE = 3
TYPE_FG_MERGE    = 4
TYPE_FG_END      = 5
TYPE_FRAME_END   = 15

BARRIER_COUNT_MAX = 255


def merge_record(kind, retired, surviving, row):
    return (kind << 60) | (retired << 54) | (surviving << 48) | (row << 38)


def region_end_record(label, row):
    return (TYPE_FG_END << 60) | (label << 54) | (row << 38)


def descriptor_records(label, stats):
    area, x_min, x_max, y_min, y_max, parent, barriers = stats
    first = ((TYPE_SPLIT_DESC << 60) | (label << 54) | (parent << 48) | (area << 28)
             | (min(barriers, BARRIER_COUNT_MAX) << 16))
    second = ((TYPE_SPLIT_BOX << 60) | (x_min << 50) | (x_max << 40)
              | (y_min << 30) | (y_max << 20))
    return [first, second]


def frame_end_record(number, framing_error, fg_overflow, split_overflow):
    return ((TYPE_FRAME_END << 60) | ((number & 0xFFFF) << 44)
            | (framing_error << 43) | (fg_overflow << 42) | (split_overflow << 41))


class Splitter:
    """Area, bounding box, parent and barrier count of every split label."""

    def __init__(self):
        self.stats = {}

    def add_row(self, y, split_row, fg_labels_row, barrier_row):
        for x, label in enumerate(split_row):
            if not label:
                continue
            stats = self.stats.get(label)
            if stats is None:
                self.stats[label] = [1, x, x, y, y, fg_labels_row[x], int(barrier_row[x])]
            else:
                stats[0] += 1
                stats[1] = min(stats[1], x)
                stats[2] = max(stats[2], x)
                stats[4] = y
                stats[6] += int(barrier_row[x])

    def release(self, labels):
        records = []
        for label in labels:
            records += descriptor_records(label, self.stats.pop(label))
        return records


def row_end_records(row, fg_result, split_result, splitter):
    fg_merges, fg_closed, _ = fg_result
    split_merges, _, split_released = split_result
    records = [merge_record(TYPE_FG_MERGE, retired, surviving, row)
               for retired, surviving in fg_merges]
    records += [region_end_record(label, row) for label in fg_closed]
    records += [merge_record(TYPE_SPLIT_MERGE, retired, surviving, row)
                for retired, surviving in split_merges]
    records += splitter.release(split_released)
    return records


# ---------------------------------------------------------------------------
# Frame
# ---------------------------------------------------------------------------

def label_frame(fg_mask, dist, depth, rule=None, barrier_mask=None):
    """Run both labelers and the splitter over one frame.

    Returns the label bytes (rows x columns) and the records of every row end
    up to and including row H.
    """
    rows, columns = fg_mask.shape
    rule = rule or SPLIT_RULE
    if barrier_mask is None:
        barrier_mask = np.zeros((rows, columns), dtype=bool)
    core_mask = (dist > depth) & ~barrier_mask
    fg_labeler = Labeler()
    core_labeler = Labeler(rule)
    bounded = rule.bound
    carried_above = None
    splitter = Splitter()
    label_bytes = np.zeros((rows, columns), dtype=np.int64)
    records = []

    fg_above = split_above = None
    fg_mask_above = core_mask_above = dist_above = None
    for y in range(rows + 1):
        fg_labels = [0] * columns
        split_labels = [0] * columns

        if y < rows:
            fg_row = fg_mask[y].tolist()
            core_row = core_mask[y].tolist()
            dist_row = dist[y].tolist()
            fg_labeler.start_row(fg_above, fg_mask_above)
            core_labeler.start_row(split_above, core_mask_above)
            carried_row = [0] * columns if bounded else None
            for x0 in range(0, columns, LANES):
                fg_labeler.label_word(x0, fg_row, fg_labels)
                if rule.pre_word:
                    core_labeler.reserve_spare()
                core_labeler.label_word(x0, core_row, split_labels)
                assign_word(core_labeler, x0, fg_row, core_row, dist_row,
                            dist_above, split_labels, depth, carried_row,
                            carried_above)
            carried_above = carried_row
            splitter.add_row(y, split_labels, fg_labels, barrier_mask[y])
            label_bytes[y] = (np.array(split_labels)
                              | (fg_mask[y].astype(np.int64) << 6)
                              | (core_mask[y].astype(np.int64) << 7))
            fg_above, split_above = fg_labels, split_labels
            fg_mask_above, core_mask_above, dist_above = fg_row, core_row, dist_row

        fg_result = fg_labeler.end_row(fg_labels)
        split_result = core_labeler.end_row(split_labels)
        records += row_end_records(y, fg_result, split_result, splitter)

    label_frame.worst_in_use = core_labeler.worst_in_use
    return label_bytes, records, fg_labeler.overflow, core_labeler.overflow


def process_frame(frame, number, rule=None):
    config = frame.config
    relative = belt_relative(frame.heights, config)
    fg_mask = foreground(median3x3(relative), config)
    dist = distance(fg_mask)
    label_bytes, records, fg_overflow, split_overflow = label_frame(
        fg_mask, dist, config.depth, rule, barrier(relative, config))
    records.append(frame_end_record(number, frame.framing_error, fg_overflow,
                                    split_overflow))
    return label_bytes, records


def label_beats(label_bytes):
    beats = []
    rows, columns = label_bytes.shape
    words = columns // LANES
    shifts = np.arange(LANES, dtype=np.uint64) * np.uint64(8)
    packed = (label_bytes.astype(np.uint64).reshape(rows, words, LANES)
              << shifts).sum(axis=2)
    for y in range(rows):
        for word in range(words):
            tuser = int(y == 0 and word == 0)
            tlast = int(word == words - 1)
            beats.append((tuser, tlast, int(packed[y, word])))
    return beats


def run_model(entries, height_beats, rule=None, revision="base"):
    """Label beats as (tuser, tlast, tdata), descriptor beats as (tlast, tdata)."""
    ls_beats = []
    ds_beats = []
    for number, frame in enumerate(split_frames(height_beats, entries, revision)):
        label_bytes, records = process_frame(frame, number, rule)
        ls_beats += label_beats(label_bytes)
        ds_beats += [(int(index == len(records) - 1), record)
                     for index, record in enumerate(records)]
    return ls_beats, ds_beats


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

REGS_DIGITS = 13
HS_DIGITS   = 33
LS_DIGITS   = 17
DS_DIGITS   = 17


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        raise ValueError("%s: header says %d entries, file has %d"
                         % (path, count, len(lines) - 1))
    return [int(line, 16) for line in lines[1:]]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(values)))
        handle.writelines("%0*x\n" % (digits, value) for value in values)


def read_regs(path):
    return [(value >> 44, (value >> 32) & 0xFFF, value & 0xFFFFFFFF)
            for value in read_hex(path)]


def encode_regs(entries):
    return [(frame << 44) | (addr << 32) | data for frame, addr, data in entries]


def read_hs(path):
    return [((value >> 129) & 1, (value >> 128) & 1, value & ((1 << 128) - 1))
            for value in read_hex(path)]


def encode_hs(beats):
    return [(tuser << 129) | (tlast << 128) | tdata for tuser, tlast, tdata in beats]


def encode_ls(beats):
    return [(tuser << 65) | (tlast << 64) | tdata for tuser, tlast, tdata in beats]


def encode_ds(beats):
    return [(tlast << 64) | tdata for tlast, tdata in beats]


def decode_ls(values):
    return [((value >> 65) & 1, (value >> 64) & 1, value & ((1 << 64) - 1))
            for value in values]


def decode_ds(values):
    return [((value >> 64) & 1, value & ((1 << 64) - 1)) for value in values]


def run_case(case_dir, rule=None, revision="base"):
    entries = read_regs(os.path.join(case_dir, "regs.hex"))
    height_beats = read_hs(os.path.join(case_dir, "hs.hex"))
    ls_beats, ds_beats = run_model(entries, height_beats, rule, revision)
    return encode_ls(ls_beats), encode_ds(ds_beats)


def write_case(case_dir, revision="base"):
    ls_values, ds_values = run_case(case_dir, revision=revision)
    write_hex(os.path.join(case_dir, "ls.hex"), ls_values, LS_DIGITS)
    write_hex(os.path.join(case_dir, "ds.hex"), ds_values, DS_DIGITS)


def check_case(case_dir, revision="base"):
    ok = True
    try:
        outputs = run_case(case_dir, revision=revision)
        expected_outputs = [read_hex(os.path.join(case_dir, name))
                            for name in ("ls.hex", "ds.hex")]
    except (OSError, ValueError) as error:
        print("cannot check %s: %s" % (case_dir, error))
        return False
    for name, values, expected in zip(("ls.hex", "ds.hex"), outputs, expected_outputs):
        if expected == values:
            print("%s: %d entries match" % (name, len(values)))
            continue
        ok = False
        first = next((index for index, (a, b) in enumerate(zip(expected, values))
                      if a != b), min(len(expected), len(values)))
        print("%s: differs at entry %d (file %d entries, model %d)"
              % (name, first, len(expected), len(values)))
    return ok


# ---------------------------------------------------------------------------
# Assignment share
# ---------------------------------------------------------------------------

def output_frames(ls_values, ds_values):
    """Split decoded label and descriptor beats into frames."""
    frames = []
    for tuser, tlast, tdata in decode_ls(ls_values):
        if tuser:
            frames.append({"rows": [], "row": [], "records": []})
        frame = frames[-1]
        frame["row"] += [(tdata >> (8 * lane)) & 0xFF for lane in range(LANES)]
        if tlast:
            frame["rows"].append(frame["row"])
            frame["row"] = []
    index = 0
    for tlast, tdata in decode_ds(ds_values):
        frames[index]["records"].append(tdata)
        index += tlast
    return [(np.array(frame["rows"], dtype=np.int64), frame["records"])
            for frame in frames]


def core_components(core_mask):
    """8-connected core components, numbered by first pixel in raster order."""
    rows, columns = core_mask.shape
    component = np.full((rows, columns), -1, dtype=np.int64)
    count = 0
    for y, x in zip(*np.nonzero(core_mask)):
        if component[y, x] >= 0:
            continue
        component[y, x] = count
        stack = [(y, x)]
        while stack:
            cy, cx = stack.pop()
            for ny in (cy - 1, cy, cy + 1):
                for nx in (cx - 1, cx, cx + 1):
                    if (0 <= ny < rows and 0 <= nx < columns
                            and core_mask[ny, nx] and component[ny, nx] < 0):
                        component[ny, nx] = count
                        stack.append((ny, nx))
        count += 1
    return component, count


def ideal_assignment(fg_mask, core_mask, component, count):
    """Nearest core component of every pixel, within its band of rows.

    Distances are chamfer 3-4 path lengths through foreground pixels of rows
    y - 9 to y + 9, found by Dijkstra from every core pixel of that window.
    Keys are distance * count + component, so ties go to the component whose
    first pixel comes first. Returns -1 where no core is reachable.
    """
    rows, columns = fg_mask.shape
    ideal = np.full((rows, columns), -1, dtype=np.int64)
    steps = [(-1, -1, 4), (-1, 0, 3), (-1, 1, 4), (0, -1, 3),
             (0, 1, 3), (1, -1, 4), (1, 0, 3), (1, 1, 4)]
    for y in range(rows):
        targets = fg_mask[y] & ~core_mask[y]
        if not targets.any():
            continue
        top, bottom = max(0, y - BAND_ROWS), min(rows - 1, y + BAND_ROWS)
        best = {}
        heap = []
        for cy, cx in zip(*np.nonzero(core_mask[top:bottom + 1])):
            key = int(component[top + cy, cx])
            best[(top + cy, cx)] = key
            heap.append((key, top + cy, cx))
        heapq.heapify(heap)
        while heap:
            key, cy, cx = heapq.heappop(heap)
            if best[(cy, cx)] != key:
                continue
            for dy, dx, weight in steps:
                ny, nx = cy + dy, cx + dx
                if (top <= ny <= bottom and 0 <= nx < columns and fg_mask[ny, nx]):
                    new_key = key + weight * count
                    if new_key < best.get((ny, nx), new_key + 1):
                        best[(ny, nx)] = new_key
                        heapq.heappush(heap, (new_key, ny, nx))
        for x in np.flatnonzero(targets):
            key = best.get((y, int(x)))
            if key is not None:
                ideal[y, x] = key % count
    return ideal


def block_assignment(split_labels, records, component):
    """Core component of each pixel's split label, through the merge records.

    A label is released at the end of row y_max + 1, so each descriptor of a
    label covers the rows y_min to y_max + 1 of one allocation.
    """
    allocations = {}
    for record in records:
        kind = record >> 60
        if kind == TYPE_SPLIT_DESC:
            label = (record >> 54) & 0x3F
        elif kind == TYPE_SPLIT_BOX:
            y_min, y_max = (record >> 30) & 0x3FF, (record >> 20) & 0x3FF
            allocations.setdefault(label, []).append((y_min, y_max + 1))

    def allocation(label, row):
        for index, (first, last) in enumerate(allocations[label]):
            if first <= row <= last:
                return (label, index)
        raise ValueError("label %d has no allocation at row %d" % (label, row))

    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            node = parent[node]
        return node

    for record in records:
        if record >> 60 == TYPE_SPLIT_MERGE:
            retired, surviving = (record >> 54) & 0x3F, (record >> 48) & 0x3F
            row = (record >> 38) & 0x3FF
            first = find(allocation(retired, row))
            second = find(allocation(surviving, row))
            parent[first] = second

    # every merged region takes the component of its first core pixel
    region_component = {}
    rows, columns = split_labels.shape
    nodes = np.full((rows, columns), -1, dtype=np.int64)
    node_index = {}
    for y in range(rows):
        for x in np.flatnonzero(split_labels[y]):
            region = find(allocation(int(split_labels[y, x]), y))
            nodes[y, x] = node_index.setdefault(region, len(node_index))
            if component[y, x] >= 0:
                region_component.setdefault(nodes[y, x], component[y, x])
    assigned = np.full((rows, columns), -1, dtype=np.int64)
    for node, comp in region_component.items():
        assigned[nodes == node] = comp
    return assigned


def frame_share(label_bytes, records, totals):
    fg_mask = (label_bytes & 0x40) != 0
    core_mask = (label_bytes & 0x80) != 0
    component, count = core_components(core_mask)
    noncore = fg_mask & ~core_mask
    ideal = ideal_assignment(fg_mask, core_mask, component, max(count, 1))
    assigned = block_assignment(label_bytes & 0x3F, records, component)
    totals["foreground_pixels"] += int(fg_mask.sum())
    totals["noncore_pixels"] += int(noncore.sum())
    totals["differing_pixels"] += int((noncore & (ideal != assigned)).sum())
    totals["unassigned_pixels"] += int((noncore & (ideal >= 0) & (assigned < 0)).sum())
    totals["zero_pixels"] += int((noncore & ((label_bytes & 0x3F) == 0)).sum())
    return totals


def new_totals():
    return {"foreground_pixels": 0, "noncore_pixels": 0, "differing_pixels": 0,
            "unassigned_pixels": 0, "zero_pixels": 0}


def assignment_share(ls_values, ds_values):
    totals = new_totals()
    for label_bytes, records in output_frames(ls_values, ds_values):
        frame_share(label_bytes, records, totals)
    return totals


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Dingle-TPS reference model")
    parser.add_argument("case_dir")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="block revision, base unless given")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--check", action="store_true",
                      help="compare with ls.hex and ds.hex instead of writing")
    mode.add_argument("--assignment-share", action="store_true",
                      help="print the share of differently assigned pixels")
    args = parser.parse_args()

    if args.check:
        return 0 if check_case(args.case_dir, args.revision) else 1

    if args.assignment_share:
        totals = assignment_share(*run_case(args.case_dir, revision=args.revision))
        share = 100.0 * totals["differing_pixels"] / max(totals["foreground_pixels"], 1)
        print("FIGURE assignment_share_pct %.3f" % share)
        for name, value in totals.items():
            print("%-18s %d" % (name, value))
        return 0

    write_case(args.case_dir, args.revision)
    return 0


if __name__ == "__main__":
    sys.exit(main())
