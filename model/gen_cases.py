#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rwe_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# TEMPLATES, PIXELS OF THE 112x112 CROP
def points(pairs):
    return [(round(16 * u), round(16 * v)) for u, v in pairs]


FACE = points([(38.3, 51.7), (73.5, 51.5), (56.0, 71.7), (41.5, 92.4), (70.7, 92.2),
               (30.0, 38.0), (82.0, 38.0), (56.0, 108.0)])
PLATE = points([(8.0, 36.0), (104.0, 36.0), (104.0, 76.0), (8.0, 76.0),
                (56.0, 36.0), (104.0, 56.0), (56.0, 76.0), (8.0, 56.0)])
FACE_FRONT = points([(36.0, 46.0), (76.0, 46.0), (56.0, 86.0), (56.0, 62.0),
                     (24.0, 60.0), (88.0, 60.0), (44.0, 100.0), (68.0, 100.0)])
RING = points([(55.5 + 44 * math.cos(math.pi * k / 4), 55.5 + 44 * math.sin(math.pi * k / 4)) for k in range(8)])
POINT = points([(56.0, 56.0)] * 8)

TEMPLATES_A = FACE + PLATE + FACE_FRONT + RING
TEMPLATES_B = [(round(0.9 * u) + 96, round(0.9 * v) + 64) for u, v in TEMPLATES_A]
TEMPLATES_FLAGGED = FACE + PLATE + FACE_FRONT + POINT

MEANS_A = (2048, 1980, 2110, 2048)
SCALES_A = (16, 18, -15, 22)

# Each set below gives two channels a scale under one and two a large scale,
# so that over the cases every Booth digit of the scale meets differences that
# do not saturate. The means sit near the pixels' median, where the large
# scales still leave unsaturated outputs.
MEANS_BACKPRESSURE = (2040, 2056, 2032, 2064)
SCALES_BACKPRESSURE = (-599, 137, -3239, 137)
MEANS_FLAGGED = (2052, 2044, 2060, 2036)
SCALES_FLAGGED = (-137, 11444, -38, 11444)
MEANS_WRAP = (2046, 2050, 2042, 2054)
SCALES_WRAP = (11444, 43, -26581, 43)
MEANS_PROTOCOL = (2058, 2038, 2048, 2030)
SCALES_PROTOCOL = (-102, -9388, 131, -9388)
MEANS_RESET = (2034, 2062, 2054, 2044)
SCALES_RESET = (-26581, -102, 19239, -75)
MEANS_B = (2050, 2034, 2040, 2058)
SCALES_B = (-189, -26581, 43, -26581)


# ROI GENERATION
def keypoints(rng, templates, roi_class, count, scale, degrees, center, noise):
    angle = math.radians(degrees)
    cosine = round(scale * math.cos(angle) * 65536) / 65536
    sine = round(scale * math.sin(angle) * 65536) / 65536
    beats = []
    for u, v in templates[8 * roi_class:8 * roi_class + count]:
        du = u / 16 - 55.5
        dv = v / 16 - 55.5
        x = center[0] + cosine * du - sine * dv + rng.uniform(-noise, noise)
        y = center[1] + sine * du + cosine * dv + rng.uniform(-noise, noise)
        beats.append((round(16 * x), round(16 * y)))
    return beats


class Case:
    def __init__(self, name, seed, templates, means, scales, setup=True):
        self.name = name
        self.rng = random.Random(seed)
        self.templates = templates
        self.setup = model.configuration_writes(templates, means, scales) if setup else []
        self.rois = []                    # list of beats (x, y, last, class)
        self.expected_flags = []
        self.midwrites = []
        self.mid_roi = 0

    def roi(self, roi_class, count, scale, degrees, center, flags=0, noise=0.35):
        beats = keypoints(self.rng, self.templates, roi_class, count, scale, degrees, center, noise)
        self.add(beats, roi_class, flags)

    def add(self, beats, roi_class, flags, extra=()):
        framed = [(x, y, False, roi_class) for x, y in beats] + list(extra)
        x, y, _, beat_class = framed[-1]
        framed[-1] = (x, y, True, beat_class)
        for x, y, _, _ in framed:
            if not (-32768 <= x < 32768 and -32768 <= y < 32768):
                raise ValueError("%s: keypoint (%d, %d) outside Q12.4" % (self.name, x, y))
        self.rois.append(framed)
        self.expected_flags.append(flags)

    def events(self):
        events = [("write", address, data) for address, data in self.setup]
        for index, beats in enumerate(self.rois):
            for k, (x, y, last, roi_class) in enumerate(beats):
                events.append(("beat", x, y, last, roi_class))
                if k == 0 and index == self.mid_roi:
                    events += [("write", address, data) for address, data in self.midwrites]
        return events


# CASES
def build_cases():
    cases = []

    case = Case("workload", 101, TEMPLATES_A, MEANS_A, SCALES_A)
    case.roi(0, 8, 0.55, 12, (310, 240))
    case.roi(1, 4, 0.70, -40, (1620, 310))
    case.roi(2, 3, 0.85, 25, (520, 860))
    case.roi(3, 6, 0.95, -8, (1480, 930))
    cases.append(case)

    case = Case("backpressure", 102, TEMPLATES_A, MEANS_BACKPRESSURE, SCALES_BACKPRESSURE)
    case.roi(0, 7, 0.9, 33, (960, 540))
    case.roi(1, 5, 0.6, -15, (220, 700))
    cases.append(case)

    case = Case("flagged", 103, TEMPLATES_FLAGGED, MEANS_FLAGGED, SCALES_FLAGGED)
    case.roi(1, 6, 1.3, 10, (700, 500), model.FLAG_SCALE)
    case.roi(0, 8, 2.6, 30, (1000, 600), model.FLAG_SCALE)
    case.roi(2, 1, 0.8, 0, (1300, 200), model.FLAG_DEGENERATE)
    case.roi(3, 5, 0.8, 0, (400, 900), model.FLAG_DEGENERATE)
    cases.append(case)

    case = Case("wrap2048", 104, TEMPLATES_A, MEANS_WRAP, SCALES_WRAP)
    case.roi(0, 8, 0.9, 5, (2012, 600))
    case.roi(2, 6, 0.8, -20, (2004, 2000))
    case.roi(1, 8, 0.95, 0, (-2000, -1990))
    cases.append(case)

    # eight beats without last, then three more up to the one with last
    case = Case("protocol", 105, TEMPLATES_A, MEANS_PROTOCOL, SCALES_PROTOCOL)
    beats = keypoints(case.rng, TEMPLATES_A, 0, 8, 0.75, 18, (800, 450), 0.35)
    extra = [(case.rng.randint(-30000, 30000), case.rng.randint(-30000, 30000), False, k % 4) for k in range(1, 4)]
    case.add(beats, 0, 0, extra)
    case.roi(1, 5, 0.8, -12, (1100, 520))
    cases.append(case)

    core_a = Case("core_reset_a", 106, TEMPLATES_A, MEANS_RESET, SCALES_RESET)
    core_a.roi(0, 8, 0.8, 15, (640, 400))
    core_a.roi(1, 6, 0.9, -25, (1400, 650))
    cases.append(core_a)

    case = Case("core_reset_b", 107, TEMPLATES_A, MEANS_RESET, SCALES_RESET, setup=False)
    case.roi(2, 7, 0.75, 35, (900, 300))
    case.roi(3, 8, 0.65, -5, (300, 980))
    case.previous = core_a
    cases.append(case)

    case = Case("config_change", 108, TEMPLATES_A, MEANS_A, SCALES_A)
    case.roi(0, 8, 0.85, 20, (600, 600))
    case.roi(0, 8, 0.85, 20, (600, 600))
    case.roi(1, 6, 0.7, -30, (1500, 400))
    case.midwrites = model.configuration_writes(TEMPLATES_B, MEANS_B, SCALES_B)
    case.mid_roi = 0
    cases.append(case)

    case = Case("short", 109, TEMPLATES_A, MEANS_A, SCALES_A)
    case.roi(0, 5, 0.9, -18, (1000, 520))
    cases.append(case)

    return cases


# SIMULATION
def simulate(case):
    engine = model.Engine()
    previous = getattr(case, "previous", None)
    if previous is not None:
        for _ in engine.run(previous.events()):
            pass
        engine.reset()
    fits_before = len(engine.fits)
    requests_before = len(engine.requests)
    quads_before = len(engine.quads)

    for _ in engine.run(case.events()):
        pass

    fits = engine.fits[fits_before:]
    flags = [fit.flags for fit in fits]
    if flags != case.expected_flags:
        raise ValueError("%s: flags %s, expected %s" % (case.name, flags, case.expected_flags))
    return engine, fits, engine.requests[requests_before:], engine.quads[quads_before:]


def clamped_tiles(fit):
    count = 0
    for tile_row in range(model.TILES_PER_SIDE):
        for tile_column in range(model.TILES_PER_SIDE):
            corners = [model.pixel_position(fit, 16 * tile_column + di, 16 * tile_row + dj)
                       for di in (0, 15) for dj in (0, 15)]
            for axis in (0, 1):
                integers = [model.integer_part(corner[axis]) for corner in corners]
                if ((max(integers) + 1) >> 2) - (min(integers) >> 2) + 1 > model.MAX_SPAN:
                    count += 1
                    break
    return count


# FILES
def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def register_lines(writes):
    return [address << 32 | data for address, data in writes] or [0]


def beat_word(x, y, last, roi_class):
    return int(last) << 34 | roi_class << 32 | (y & 0xFFFF) << 16 | (x & 0xFFFF)


def write_case(case, directory):
    engine, fits, requests, quads = simulate(case)
    folder = os.path.join(directory, case.name)
    os.makedirs(folder, exist_ok=True)

    beats = [beat_word(*beat) for roi in case.rois for beat in roi]
    counts = [len(case.setup), len(beats), len(quads), len(requests),
              len(case.midwrites), len(case.rois), case.mid_roi, 0]
    write_lines(os.path.join(folder, "counts.hex"), counts, 8)
    write_lines(os.path.join(folder, "setup.hex"), register_lines(case.setup), 10)
    write_lines(os.path.join(folder, "beats.hex"), beats, 9)
    write_lines(os.path.join(folder, "quads.hex"), [quad.word() for quad in quads], 33)
    write_lines(os.path.join(folder, "requests.hex"), requests, 16)
    write_lines(os.path.join(folder, "midwrites.hex"), register_lines(case.midwrites), 10)
    return fits, engine.stale_reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    for case in build_cases():
        fits, stale = write_case(case, arguments.output)
        scales = " ".join("%.3f" % (math.hypot(fit.a, fit.b) / (1 << 20)) for fit in fits)
        clamped = " ".join(str(clamped_tiles(fit)) for fit in fits)
        print("%-14s ROIs %d  beats %3d  flags %s  scales %s  clamped tiles %s  stale reads %d"
              % (case.name, len(case.rois), sum(len(roi) for roi in case.rois),
                 [fit.flags for fit in fits], scales, clamped, stale))


if __name__ == "__main__":
    main()
