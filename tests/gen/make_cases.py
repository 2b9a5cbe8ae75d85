#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py : height frames and expected outputs of the testbench
# ---------------------------------------------------------------------------

import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import tps_model as model  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")


# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------

class Scene:
    """Parcels on a belt plane, drawn as heights above the belt."""

    def __init__(self, width, height, plane=(0, 0, 0), noise=2):
        self.width = width
        self.height = height
        self.plane = plane
        self.noise = noise
        self.parcels = np.zeros((height, width), dtype=np.int64)

    def box(self, x0, y0, width, height, level, radius=0):
        y, x = np.mgrid[0:self.height, 0:self.width]
        dx = np.maximum.reduce([x0 + radius - x, np.zeros_like(x),
                                x - (x0 + width - 1 - radius)])
        dy = np.maximum.reduce([y0 + radius - y, np.zeros_like(y),
                                y - (y0 + height - 1 - radius)])
        inside = ((x >= x0) & (x < x0 + width) & (y >= y0) & (y < y0 + height)
                  & (dx * dx + dy * dy <= radius * radius))
        self.parcels = np.where(inside, np.maximum(self.parcels, level), self.parcels)

    def heights(self, rng):
        a, b, c = self.plane
        y, x = np.mgrid[0:self.height, 0:self.width]
        belt = c + (a * x + b * y) // 1024
        span = 2 * self.noise + 1
        raw = np.frombuffer(rng.randbytes(self.width * self.height), dtype=np.uint8)
        noise = raw.reshape(self.height, self.width).astype(np.int64) % span - self.noise
        return np.clip(belt + self.parcels + noise, 0, model.HEIGHT_MAX)


def frame_beats(heights, rng):
    rows, columns = heights.shape
    words = columns // model.LANES

    # bits 15:12 of every lane carry junk, which the block must ignore
    junk = np.frombuffer(rng.randbytes(rows * columns), dtype=np.uint8) & 0xF
    lanes = (heights | (junk.reshape(rows, columns).astype(np.int64) << 12)).tolist()

    beats = []
    for y in range(rows):
        for word in range(words):
            tdata = 0
            for lane in range(model.LANES):
                tdata |= lanes[y][word * model.LANES + lane] << (16 * lane)
            beats.append([int(y == 0 and word == 0), int(word == words - 1), tdata])
    return beats


def frame_registers(width, height, plane=(0, 0, 0), threshold=0x40, depth=8):
    a, b, c = plane
    return [(model.ADDR_FRAME_SIZE, (height << 16) | width),
            (model.ADDR_PLANE_A, a & 0xFFFF),
            (model.ADDR_PLANE_B, b & 0xFFFF),
            (model.ADDR_PLANE_C, c & 0xFFFF),
            (model.ADDR_THRESHOLD, threshold),
            (model.ADDR_DEPTH, depth)]


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.entries = []
        self.beats = []
        self.frames = 0

    def frame(self, scene, threshold=0x40, depth=8, registers=True):
        if registers:
            for addr, data in frame_registers(scene.width, scene.height, scene.plane,
                                              threshold, depth):
                self.entries.append((self.frames, addr, data))
        beats = frame_beats(scene.heights(self.rng), self.rng)
        self.beats += beats
        self.frames += 1
        return beats

    def write(self):
        case_dir = os.path.join(CASES_DIR, self.name)
        os.makedirs(case_dir, exist_ok=True)
        model.write_hex(os.path.join(case_dir, "regs.hex"),
                        model.encode_regs(self.entries), model.REGS_DIGITS)
        model.write_hex(os.path.join(case_dir, "hs.hex"),
                        model.encode_hs(self.beats), model.HS_DIGITS)
        model.write_case(case_dir)


# ---------------------------------------------------------------------------
# Parcel layouts
# ---------------------------------------------------------------------------

def parcel_group(rng, touching):
    """One parcel, or two that meet at a corner along a short contact.

    Returns the boxes as (x0, y0, width, height, level, radius) from the
    group's top left corner. Touching parcels get nearly square corners,
    since a rounded corner would open the contact.
    """
    boxes = []
    for _ in range(2 if touching else 1):
        width, height = rng.randint(50, 220), rng.randint(40, 180)
        radius = rng.randint(0, 3) if touching else rng.randint(0, min(width, height) // 3)
        boxes.append([0, 0, width, height, rng.randint(150, 1500), radius])

    if touching:
        first, second = boxes
        contact, overlap = rng.randint(4, 12), rng.randint(0, 2)
        if rng.random() < 0.5:
            second[0] = first[2] - overlap
            second[1] = rng.choice((first[3] - contact, contact - second[3]))
        else:
            second[0] = rng.choice((first[2] - contact, contact - second[2]))
            second[1] = first[3] - overlap
        left = min(box[0] for box in boxes)
        top = min(box[1] for box in boxes)
        for box in boxes:
            box[0] -= left
            box[1] -= top
    return boxes


def random_parcels(scene, rng, count, touching_share=0.4):
    """Place parcel groups apart from each other, and return the boxes.

    Pairs are placed first, because they need the most room.
    """
    pairs = round(count * touching_share / 2)
    groups = [True] * pairs + [False] * (count - 2 * pairs)
    taken = np.zeros((scene.height, scene.width), dtype=bool)
    placed = []
    for touching in groups:
        for _ in range(200):
            boxes = parcel_group(rng, touching)
            width = max(box[0] + box[2] for box in boxes)
            height = max(box[1] + box[3] for box in boxes)
            if width > scene.width - 4 or height > scene.height - 4:
                continue
            x0 = rng.randint(2, scene.width - width - 2)
            y0 = rng.randint(2, scene.height - height - 2)
            if taken[max(y0 - 4, 0):y0 + height + 4, max(x0 - 4, 0):x0 + width + 4].any():
                continue
            for bx, by, bw, bh, level, radius in boxes:
                scene.box(x0 + bx, y0 + by, bw, bh, level, radius)
                taken[y0 + by:y0 + by + bh, x0 + bx:x0 + bx + bw] = True
                placed.append((x0 + bx, y0 + by, bw, bh))
            break
    return placed


def blob_band(scene, y0, pitch=6, size=4, offset=0, level=400):
    for x0 in range(2 + offset, scene.width - size - 1, pitch):
        scene.box(x0, y0, size, size, level)


def comb(scene, y0, teeth_rows, spine_rows, offset=0, level=600):
    for x0 in range(2 + offset, scene.width - 6, 6):
        scene.box(x0, y0, 4, teeth_rows, level)
    scene.box(2, y0 + teeth_rows, scene.width - 6, spine_rows, level)


def staggered_combs(scene, combs=3, teeth=62, pitch=5, period=6, level=1500, floor=50):
    """Combs side by side, each repeating every period rows.

    A comb has two rows of teeth two pixels wide, two rows of spine that join
    them and empty rows below. Comb j runs 2 * j rows behind comb 0.
    """
    y = np.arange(scene.height)[:, None]
    x = np.arange(scene.width)[None, :]
    on = np.zeros((scene.height, scene.width), dtype=bool)
    for index in range(combs):
        x0 = index * (scene.width // combs) + 2
        phase = (y - 2 * index) % period
        inside = (x >= x0) & (x < x0 + pitch * (teeth - 1) + 2)
        tooth = (x - x0) % pitch < 2
        on |= inside & (((phase < 2) & tooth) | ((phase >= 2) & (phase < 4)))
    scene.parcels = np.where(on, level, floor).astype(np.int64)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 1001)
    for _ in range(2):
        scene = Scene(1024, 768, plane=(-60, 90, 180), noise=3)
        random_parcels(scene, case.rng, case.rng.randint(20, 40))
        case.frame(scene, depth=12, registers=case.frames == 0)
    return case


def case_single():
    case = Case("single", 1002)
    # The belt lies below zero, so the tall parcel's heights, clipped at the
    # top of the range, still stand more than 4095 above it.
    scene = Scene(64, 32, plane=(30, -20, -30))
    scene.box(3, 3, 30, 20, 500, radius=4)
    scene.box(31, 15, 29, 15, 4300, radius=4)
    case.frame(scene, depth=12)
    return case


def case_b2b():
    case = Case("b2b", 1003)
    settings = [((200, -300, 300), 0x40, 8),
                ((-700, 150, 1000), 0xC8, 4),
                ((-40, -1000, 2000), 0x1E, 15)]
    for plane, threshold, depth in settings:
        scene = Scene(128, 48, plane=plane)
        scene.box(4, 3, 40, 30, case.rng.randint(300, 900), radius=10)
        scene.box(41, 10, 36, 34, case.rng.randint(300, 900), radius=10)
        scene.box(84, 5, 38, 16, 150)
        scene.box(86, 24, 34, 20, case.rng.randint(300, 900), radius=4)
        case.frame(scene, threshold=threshold, depth=depth)
    return case


def case_neck():
    case = Case("neck", 1004)
    scene = Scene(128, 64, plane=(0, 0, 200))
    scene.box(30, 2, 60, 25, 800)
    scene.box(58, 27, 4, 6, 800)
    scene.box(20, 33, 80, 28, 800)
    case.frame(scene, depth=12)
    return case


def case_recycle():
    case = Case("recycle", 1005)
    scene = Scene(128, 48, plane=(0, 0, 200))
    scene.box(10, 2, 41, 35, 700)
    scene.box(70, 30, 41, 17, 900)
    scene.box(10, 39, 41, 9, 600)
    case.frame(scene, depth=14)
    return case


def case_regions():
    case = Case("regions", 1006)
    scene = Scene(256, 24, plane=(0, 0, 100))
    for band, y0 in enumerate((1, 7, 13, 19)):
        blob_band(scene, y0, offset=3 * (band % 2))
    case.frame(scene, depth=0)

    # The worst row of the region table: 63 labels seen in one row, and all
    # 63 released in one later row.
    scene = Scene(1024, 12, plane=(0, 0, 100))
    blob_band(scene, 3, pitch=16, size=6, offset=10)
    case.frame(scene, depth=0)
    return case


def case_overflow():
    case = Case("overflow", 1007)
    scene = Scene(512, 16, plane=(0, 0, 100))
    blob_band(scene, 2)
    blob_band(scene, 9, offset=3)
    case.frame(scene, depth=0)
    return case


def case_rowend():
    case = Case("rowend", 1008)
    scene = Scene(256, 24, plane=(0, 0, 100))
    comb(scene, 1, 6, 3)
    comb(scene, 12, 7, 3, offset=3)
    case.frame(scene, depth=3)
    return case


def case_framing():
    case = Case("framing", 1009)
    scene = Scene(64, 16, plane=(0, 0, 100))
    scene.box(4, 2, 26, 12, 600, radius=3)
    scene.box(28, 4, 30, 10, 900, radius=3)
    junk = [[0, 0, 0x0123], [0, 1, 0x4567], [0, 0, 0x89AB]]
    case.beats += junk
    beats = case.frame(scene, depth=8)

    # beats counted from the frame start, 8 to a row
    beats[2 * 8 + 3][1] = 1
    beats[5 * 8 + 7][1] = 0
    beats[9 * 8 + 2][0] = 1

    scene = Scene(64, 16, plane=(0, 0, 100))
    scene.box(6, 1, 50, 14, 700, radius=5)
    case.frame(scene, registers=False)
    return case


def case_dented():
    case = Case("dented", 1010)
    scene = Scene(128, 64, plane=(0, 0, 150))
    scene.box(10, 4, 26, 17, 800)
    scene.box(56, 4, 26, 17, 800)
    scene.box(10, 21, 72, 25, 800)
    scene.box(92, 30, 30, 30, 600)
    case.frame(scene, depth=8)
    return case


def case_tangle():
    case = Case("tangle", 1012)
    for depth, count in ((0, 70), (2, 70), (1, 190), (4, 190)):
        width = 128 if count < 100 else 256
        scene = Scene(width, 40, plane=(0, 0, 120))
        for _ in range(count):
            box_width, box_height = case.rng.randint(3, 14), case.rng.randint(3, 10)
            scene.box(case.rng.randint(0, width - 1 - box_width),
                      case.rng.randint(0, 39 - box_height), box_width, box_height,
                      case.rng.randint(200, 900), radius=case.rng.randint(0, 2))
        case.frame(scene, depth=depth)

    # sixty posts open at once, then joined in pairs, so high labels retire
    for first in (1, 2):
        scene = Scene(512, 24, plane=(0, 0, 120))
        for post in range(61):
            scene.box(2 + 8 * post, 2, 5, 8, 600)
            if post >= first and (post - first) % 2 == 1:
                scene.box(2 + 8 * (post - 1), 10, 13, 4, 600)
        case.frame(scene, depth=0)

    # pairs of overlapping squares whose waist leaves a one-pixel gap in the cores
    scene = Scene(256, 48, plane=(0, 0, 120))
    for pair in range(11):
        x0, y0 = 3 + 23 * pair, 4 + 20 * (pair % 2)
        scene.box(x0, y0, 12, 12, 700)
        scene.box(x0 + 10 + pair % 3, y0 + 3 + pair % 4, 12, 12, 700)
    case.frame(scene, depth=3)
    case.frame(scene, depth=4)
    return case


def case_lanes():
    case = Case("lanes", 1013)

    # Posts two pixels wide and two apart put three foreground runs in every
    # word, the third in lane 7. A bar joins them below, so that each word of
    # the bar's first row touches three posts with different roots.
    for depth in (0, 2):
        scene = Scene(128, 24, plane=(0, 0, 120))
        for x0 in range(3, 120, 4):
            scene.box(x0, 2, 2, 11, 600)
        scene.box(3, 13, 118, 4, 600)
        case.frame(scene, depth=depth)

    # Slits from the top edge narrow to one pixel in lane 2 before they end,
    # so the row below has cores in lanes 1 and 3 of two different roots and
    # a non-core pixel between them.
    scene = Scene(128, 24, plane=(0, 0, 120))
    scene.box(4, 2, 120, 19, 600)
    for word in range(1, 15, 2):
        x0 = 8 * word + 2
        scene.parcels[2:13, x0] = 0
        scene.parcels[2:11, x0 + 1] = 0
        scene.parcels[12, x0 - 1] = 0
    case.frame(scene, depth=3)

    # Dense random boxes at DEPTH 5, from a draw in which non-core pixels
    # take their left neighbour's label through a merge of their own word.
    boxes = random.Random(3096)
    scene = Scene(128, 48, plane=(0, 0, 120))
    for _ in range(boxes.randint(20, 70)):
        width, height = boxes.randint(3, 16), boxes.randint(3, 12)
        scene.box(boxes.randint(0, 127 - width), boxes.randint(0, 47 - height),
                  width, height, boxes.randint(200, 900), radius=boxes.randint(0, 3))
    case.frame(scene, depth=5)
    return case


def case_reuse():
    case = Case("reuse", 1014)

    # Small parcels one row apart in the first word of their rows, each
    # shifted from the last, so that every parcel takes the label that the
    # one above released in the empty row between them. The posts hold
    # labels 1 to 46 for the whole frame, so the parcels take label 47.
    scene = Scene(256, 48, plane=(0, 0, 100))
    for post in range(46):
        scene.box(16 + 4 * post, 1, 2, 46, 600)
    for parcel in range(14):
        scene.box(1 if parcel % 2 == 0 else 6, 4 + 3 * parcel, 4, 2, 600)
    case.frame(scene, depth=0)
    return case


def case_freecount():
    case = Case("freecount", 1015)

    # The posts and the bar's edge hold all but 12 core labels once word 50
    # of row 9 has taken new labels for its second and third runs, which
    # the bar's notches, two pixels wide, cut apart. The first pixel of the
    # narrow post in word 51 then finds no label free above the reserve of
    # 12, so it stays unlabelled in that row.
    scene = Scene(512, 24, plane=(0, 0, 100))
    for post in range(47):
        scene.box(2 + 8 * post, 2, 4, 19, 600)
    scene.box(394, 8, 16, 3, 600)
    scene.parcels[8, 402:404] = 0
    scene.parcels[10, 405:407] = 0
    scene.box(412, 8, 2, 7, 600)
    case.frame(scene, depth=3)
    return case


def case_spares():
    case = Case("spares", 1016)

    # One draw of boxes and bars two pixels wide at DEPTH 8, so that many
    # non-core pixels take provisional labels. In word 11 of row 27 the
    # pixels choose between the left neighbour's provisional label and
    # another provisional label above.
    boxes = random.Random(10285)
    scene = Scene(128, 48, plane=(0, 0, 120))
    for _ in range(boxes.randint(15, 70)):
        if boxes.random() < 0.4:
            width, height = boxes.choice(((2, boxes.randint(3, 12)), (boxes.randint(3, 12), 2)))
        else:
            width, height = boxes.randint(3, 16), boxes.randint(3, 12)
        scene.box(boxes.randint(0, 127 - width), boxes.randint(0, 47 - height), width, height,
                  boxes.randint(200, 900), radius=boxes.randint(0, 3))
    case.frame(scene, depth=8)
    return case


def case_framing_held():
    case = Case("framing_held", 1018)

    # Six frames of 32 x 2, the last with hs_tlast on beat 2 of row 0. The
    # testbench holds ds_tready low at first, so that every frame leaves the
    # input before its frame-end record is sent.
    for number in range(6):
        scene = Scene(32, 2, noise=0)
        scene.box(3, 0, 23, 2, 800)
        beats = case.frame(scene, threshold=200, depth=0, registers=number == 0)
        if number == 5:
            beats[2][1] = 1
    return case


def case_framing_next():
    case = Case("framing_next", 1019)

    # A wrong hs_tlast on beat 265 (row 11, beat 12). A frame of 16 x 2
    # follows at once and leaves the input while the first frame's records
    # still wait behind the label stream, which the testbench stalls.
    scene = Scene(184, 18, noise=0)
    scene.box(10, 2, 141, 14, 900)
    beats = case.frame(scene, threshold=200, depth=8)
    beats[11 * 23 + 12][1] = 1
    case.frame(Scene(16, 2, noise=0), registers=False)
    case.entries.append((1, model.ADDR_FRAME_SIZE, (2 << 16) | 16))
    return case


def case_framing_queue():
    case = Case("framing_queue", 1020)

    # Twelve frames of 32 x 2 with framing errors of every kind in a pattern
    # that holds clean and faulty neighbours and runs of both: a wrong
    # hs_tlast, a missing hs_tlast, hs_tuser inside the frame and dropped
    # beats ahead of the frame, which count for the frame that follows.
    faults = ["", "tlast", "tlast", "", "missing", "", "", "tuser", "dropped", "dropped",
              "", "tlast"]
    for number, fault in enumerate(faults):
        if fault == "dropped":
            case.beats += [[0, 0, 0x0123], [0, 1, 0x4567]]
        scene = Scene(32, 2, noise=0)
        scene.box(2 + number, 0, 20, 2, 800)
        beats = case.frame(scene, threshold=200, depth=0, registers=number == 0)
        if fault == "tlast":
            beats[1 + number % 2][1] = 1
        elif fault == "missing":
            beats[3][1] = 0
        elif fault == "tuser":
            beats[5][0] = 1
    return case


def bar_rows(width, height, level=900, offset=2, pitch=1):
    """A bar of three pixels in every pitch-th word, in every row."""
    scene = Scene(width, height, noise=0)
    for x0 in range(offset, width - 3, pitch * model.LANES):
        scene.box(x0, 0, 3, height, level)
    return scene


def step_pair():
    """16 x 2 with a bar at 900 beside one at 1500, in word 1."""
    scene = Scene(16, 2, noise=0)
    scene.box(9, 0, 3, 2, 900)
    scene.box(12, 0, 3, 2, 1500)
    return scene


def case_turnover():
    case = Case("turnover", 1021)

    # At DEPTH 63 every bar holds its word's spare label, so the last row of
    # the first frame of each pair releases one label a bar. The second
    # frame follows at once, and its first row takes those labels again
    # while the merge of that last row may still have to read them. Only a
    # narrow second frame reaches the hazard, so every pair ends with one.
    pairs = ((bar_rows(176, 6), step_pair()),
             (bar_rows(400, 6), bar_rows(64, 2, level=1500, offset=4)),
             (bar_rows(1024, 2, pitch=3), bar_rows(16, 2, level=1500, offset=4)))
    for first, second in pairs:
        case.frame(first, threshold=100, depth=63)
        case.entries.append((case.frames, model.ADDR_FRAME_SIZE, (second.height << 16) | second.width))
        case.frame(second, registers=False)
    return case


def case_worst():
    case = Case("worst", 1017)

    # In every second row one comb's spine retires 61 of its 62 teeth labels,
    # the row end releases them with the root of the comb before, and the
    # next comb's teeth take them again at once, each behind the descriptor
    # of its old region. The 62 teeth and that root fill the 63 core labels.
    for _ in range(2):
        scene = Scene(1024, 768, noise=0)
        staggered_combs(scene)
        case.frame(scene, threshold=200, depth=0, registers=case.frames == 0)
    return case


def case_minimum():
    case = Case("minimum", 1011)
    for width, height in ((16, 1), (16, 3), (1024, 1)):
        scene = Scene(width, height, plane=(0, 0, 100))
        scene.box(0, 0, width, height, 500)
        case.frame(scene, depth=0)
    return case


CASES = [case_workload, case_single, case_b2b, case_neck, case_recycle,
         case_regions, case_overflow, case_rowend, case_framing, case_dented,
         case_minimum, case_tangle, case_lanes, case_reuse, case_freecount,
         case_spares, case_worst, case_framing_held, case_framing_next,
         case_framing_queue, case_turnover]


def main():
    names = sys.argv[1:]
    for make in CASES:
        if names and make.__name__[len("case_"):] not in names:
            continue
        case = make()
        case.write()
        print("%-10s %2d frames %7d height beats" % (case.name, case.frames,
                                                     len(case.beats)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
