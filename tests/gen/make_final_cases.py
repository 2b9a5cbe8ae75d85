#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_final_cases.py : barrier cases of the final revision
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases  # noqa: E402
from make_cases import Scene, bar_rows, model, random_parcels, step_pair  # noqa: E402


class FinalCase(make_cases.Case):
    """A case whose frames may also write BARRIER and STEP before the commit."""

    def frame(self, scene, barrier=None, step=None, **settings):
        number = self.frames
        beats = super().frame(scene, **settings)
        if barrier is not None:
            self.entries.append((number, model.ADDR_BARRIER, barrier))
        if step is not None:
            self.entries.append((number, model.ADDR_STEP, step))
        return beats

    def write_final(self, cases_dir):
        case_dir = os.path.join(cases_dir, self.name)
        os.makedirs(case_dir, exist_ok=True)
        model.write_hex(os.path.join(case_dir, "regs.hex"),
                        model.encode_regs(self.entries), model.REGS_DIGITS)
        model.write_hex(os.path.join(case_dir, "hs.hex"),
                        model.encode_hs(self.beats), model.HS_DIGITS)
        model.write_case(case_dir, revision="final")


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def two_parcels(left_level, right_level):
    """Two parcels that meet between columns 100 and 101, in rows 41 to 59.

    Without noise the step between them is exactly the difference of the
    levels, and pixel (100, 50) lies at distance 30 from the belt.
    """
    scene = Scene(256, 80, plane=(0, 0, 150), noise=0)
    scene.box(40, 41, 61, 19, left_level)
    scene.box(101, 41, 60, 19, right_level)
    return scene


def case_barrier_wall():
    case = FinalCase("barrier_wall", 2001)
    case.frame(two_parcels(900, 600), depth=15, barrier=1, step=200)

    # a step of exactly STEP, then one unit more
    case.frame(two_parcels(900, 700), depth=15, registers=False)
    case.frame(two_parcels(900, 699), depth=15, registers=False)
    return case


def case_barrier_edges():
    case = FinalCase("barrier_edges", 2002)

    # steps along the frame's edges and across word boundaries
    scene = Scene(64, 32, plane=(0, 0, 100), noise=0)
    scene.box(0, 0, 64, 32, 800)
    scene.box(0, 0, 32, 16, 1500)
    scene.box(61, 0, 3, 3, 2400)
    case.frame(scene, depth=2, barrier=1, step=300)

    scene = Scene(64, 32, plane=(0, 0, 100), noise=0)
    scene.box(0, 0, 64, 32, 800)
    scene.box(32, 16, 32, 16, 1500)
    scene.box(0, 29, 3, 3, 2400)
    case.frame(scene, depth=2, registers=False)

    # a region that starts in row 2 with a barrier pixel, and goes on in the
    # first word of row 3
    scene = Scene(64, 32, plane=(0, 0, 100), noise=0)
    scene.box(0, 2, 40, 20, 800)
    scene.box(0, 2, 20, 6, 1500)
    case.frame(scene, depth=2, registers=False)
    return case


def case_barrier_commit():
    case = FinalCase("barrier_commit", 2003)
    scene = Scene(128, 48, plane=(20, -10, 120))
    random_parcels(scene, case.rng, 6, touching_share=1.0)
    for _ in range(20):
        scene.box(case.rng.randint(0, 120), case.rng.randint(0, 40), case.rng.randint(3, 12),
                  case.rng.randint(3, 10), case.rng.randint(200, 1500))
    case.frame(scene, depth=4, barrier=1, step=100)

    # each frame commits only what changes
    case.frame(scene, registers=False, step=400)
    case.frame(scene, registers=False, barrier=0)
    case.frame(scene, registers=False, barrier=1, step=50)
    return case


def case_barrier_count():
    case = FinalCase("barrier_count", 2004)

    # single raised pixels on every second row and column, 4,608 in one region
    scene = Scene(1024, 20, plane=(0, 0, 100), noise=0)
    scene.box(0, 1, 1024, 18, 500)
    for y in range(2, 19, 2):
        for x in range(0, 1024, 2):
            scene.box(x, y, 1, 1, 900)
    case.frame(scene, depth=0, barrier=1, step=200)

    for depth, step in ((3, 60), (6, 150)):
        scene = Scene(256, 64, plane=(-30, 40, 200))
        for _ in range(60):
            scene.box(case.rng.randint(0, 240), case.rng.randint(0, 56),
                      case.rng.randint(4, 40), case.rng.randint(3, 16),
                      case.rng.randint(150, 1200), radius=case.rng.randint(0, 3))
        case.frame(scene, depth=depth, barrier=1, step=step)
    return case


def height_scene(rows, plane=(0, 0, 0)):
    """A scene whose heights on the bus are exactly rows, whatever the plane."""
    heights = np.array(rows, dtype=np.int64)
    scene = Scene(heights.shape[1], heights.shape[0], plane=plane, noise=0)
    a, b, c = plane
    y, x = np.mgrid[0:scene.height, 0:scene.width]
    scene.parcels = heights - (c + (a * x + b * y) // 1024)
    return scene


def noise_frame(rng, width, height):
    """Uniform random heights, with random settings."""
    rows = [[rng.randint(0, 4095) for _ in range(width)] for _ in range(height)]
    settings = dict(threshold=rng.randint(50, 1500), depth=rng.randint(0, 4), step=rng.randint(50, 800))
    return height_scene(rows), settings


def box_frame(rng, width, height):
    """Random boxes that touch and overlap, on a belt with strong noise."""
    scene = Scene(width, height, plane=(0, 0, 150), noise=rng.randint(0, 300))
    for _ in range(rng.randint(10, 40)):
        scene.box(rng.randint(0, width - 4), rng.randint(0, height - 4), rng.randint(2, 12),
                  rng.randint(2, 10), rng.randint(150, 3000))
    settings = dict(threshold=rng.randint(40, 120), depth=rng.randint(0, 3), step=rng.randint(50, 600))
    return height_scene(scene.heights(rng), scene.plane), settings


def case_barrier_held():
    case = FinalCase("barrier_held", 2005)

    # The barrier pixels (9, 1) and (10, 1) hold the provisional label of
    # (9, 0) right of the core pixel (8, 1). The first core run of row 2,
    # (8, 2), touches both, so the provisional label retires into the core's.
    scene = height_scene([
        [81, 3380, 649, 496, 100, 3513, 95, 8, 4035, 2556, 1615, 3152, 344, 77, 3686, 2146],
        [1837, 11, 47, 395, 3199, 1386, 3522, 72, 60, 2958, 2561, 40, 45, 57, 83, 58],
        [57, 52, 85, 1708, 1547, 452, 54, 1132, 1116, 4035, 25, 85, 1259, 1582, 3713, 51],
        [577, 1348, 53, 84, 88, 4, 76, 0, 3772, 97, 38, 36, 8, 1356, 28, 15]])
    case.frame(scene, threshold=100, depth=2, barrier=1, step=187)

    # The barrier pixels (13, 1) and (14, 1) hold a provisional label right
    # of the core pixel (12, 1). The third core run of row 2, (14, 2), touches
    # only them and must take a new label, not the core's.
    scene = height_scene([
        [161, 2568, 1906, 1550, 1578, 1964, 1877, 790, 1500, 2220, 713, 2351, 234, 1606, 3619, 2332],
        [2190, 3154, 3993, 2253, 3249, 3402, 599, 1893, 2836, 2138, 853, 2595, 967, 4010, 3016, 839],
        [106, 1691, 3864, 2018, 2113, 3098, 3773, 1348, 115, 1937, 3245, 3852, 2111, 3798, 1079, 2064],
        [3947, 1389, 2610, 1052, 3391, 3005, 2847, 65, 1818, 1329, 2999, 386, 2750, 2298, 1201, 3842]],
        plane=(0x0BFD, 0xBBAB - 0x10000, 0))
    case.frame(scene, threshold=1431, depth=2, barrier=1, step=398)
    return case


def case_barrier_random():
    case = FinalCase("barrier_random", 2006)

    # Draws in which barrier pixels hold a provisional label right of a
    # core pixel of another root, in noise and in touching boxes.
    for seed in (4, 14, 21):
        scene, settings = noise_frame(random.Random(seed), 32, 16)
        case.frame(scene, barrier=1, **settings)
    for seed in (50, 51, 77, 83):
        scene, settings = box_frame(random.Random(seed), 64, 32)
        case.frame(scene, barrier=1, **settings)
    return case


def case_barrier_turnover():
    case = FinalCase("barrier_turnover", 2007)

    # The first pair of the turnover case with the barrier enabled. Frame 1
    # takes label 63 again in its first row, for a region with two barrier
    # pixels and another extent.
    case.frame(bar_rows(176, 6), threshold=100, depth=63, barrier=1, step=200)
    case.frame(step_pair(), registers=False)
    case.entries.append((1, model.ADDR_FRAME_SIZE, (2 << 16) | 16))
    return case


CASES = [case_barrier_wall, case_barrier_edges, case_barrier_commit, case_barrier_count,
         case_barrier_held, case_barrier_random, case_barrier_turnover]


def main():
    parser = argparse.ArgumentParser(description="Writes the final revision's barrier cases, "
                                                 "with outputs from the model's final revision.")
    parser.add_argument("cases_dir", help="folder that receives one folder per case")
    parser.add_argument("names", nargs="*", metavar="CASE")
    arguments = parser.parse_args()

    for make in CASES:
        if arguments.names and make.__name__[len("case_"):] not in arguments.names:
            continue
        case = make()
        case.write_final(arguments.cases_dir)
        print("%-14s %2d frames %7d height beats" % (case.name, case.frames, len(case.beats)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
