"""Write random ROIs and their expected fits for the landmark solver testbench.

Each line is one ROI, in hexadecimal: class, number of beats sent, the eight
template points of the class ({v, u}), eleven beat words ({y, x}), the mask of
beats with last, then a, b, tx, ty, scale, degenerate and framing error. The
expected values come from the reference model. Lines that start with # are
comments.

    python3 tests/unit/landmark_solver_vectors.py tests/cases/landmark_solver_vectors.txt
"""
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import rwe_model  # noqa: E402

MAX_SENT = 11
Q_MIN = -(1 << 15)
Q_MAX = (1 << 15) - 1


def clamp(value):
    return max(Q_MIN, min(Q_MAX, int(value)))


def coordinate(rng, style):
    if style == "full":
        return rng.randint(Q_MIN, Q_MAX)
    if style == "limits":
        return rng.choice([Q_MIN, Q_MIN + 1, Q_MAX - 1, Q_MAX, 0, -1, 1])
    if style == "small":
        return rng.randint(-48, 48)
    return rng.randint(0, 111) * 16 + rng.choice([0, 0, 0, rng.randint(0, 15)])


def template_points(rng):
    style = rng.choice(["full", "limits", "small", "grid", "grid", "grid"])
    shape = rng.random()
    if shape < 0.08:
        point = (coordinate(rng, style), coordinate(rng, style))
        return [point] * 8
    if shape < 0.16:
        # A spread of a few LSBs gives a and b far beyond 32 bits.
        center = (coordinate(rng, "full"), coordinate(rng, "full"))
        return [(clamp(center[0] + rng.randint(-2, 2)), clamp(center[1] + rng.randint(-2, 2))) for _ in range(8)]
    points = [(coordinate(rng, style), coordinate(rng, style)) for _ in range(8)]
    if shape < 0.24:
        points[1:] = [points[0]] * 7
        points[rng.randint(1, 7)] = (coordinate(rng, style), coordinate(rng, style))
    return points


def beat_points(rng, template, count):
    kind = rng.random()
    if kind < 0.15:
        # Exact quarter turns at scale one or two put a*a + b*b at or near 2^40.
        a, b = rng.choice([(1, 0), (0, 1), (-1, 0), (0, -1), (2, 0), (0, -2), (1, 1)])
        tx = rng.randint(-2000, 2000)
        ty = rng.randint(-2000, 2000)
        nudge = rng.choice([0, 0, 1])
        points = [(clamp(a * u - b * v + tx), clamp(b * u + a * v + ty)) for u, v in template[:count]]
        if nudge:
            index = rng.randrange(count)
            points[index] = (clamp(points[index][0] + rng.choice([-1, 1])), points[index][1])
        return points
    if kind < 0.55:
        scale = rng.choice([rng.uniform(0.05, 1.0), rng.uniform(1.0, 4.0), rng.uniform(0.0, 0.01)])
        angle = rng.uniform(-3.2, 3.2)
        a = scale * math.cos(angle)
        b = scale * math.sin(angle)
        tx = rng.uniform(-30000, 30000)
        ty = rng.uniform(-30000, 30000)
        noise = rng.choice([0, 1, 16, 200])
        return [(clamp(a * u - b * v + tx + rng.uniform(-noise, noise)),
                 clamp(b * u + a * v + ty + rng.uniform(-noise, noise))) for u, v in template[:count]]
    style = rng.choice(["full", "limits", "small", "grid"])
    return [(coordinate(rng, style), coordinate(rng, style)) for _ in range(count)]


def word(low, high):
    return (low & 0xFFFF) | (high & 0xFFFF) << 16


def roi(rng):
    points = rng.choice([1, 1, 2, 2, 3, 4, 5, 6, 7, 8, 8, 8])
    template = template_points(rng)
    beats = beat_points(rng, template, points)
    fit = rwe_model.solve_fit(beats, template)

    # An eighth beat without last closes the ROI; the extra beats are discarded.
    lasts = [False] * points
    error = points == 8 and rng.random() < 0.3
    if error:
        extra = rng.randint(1, MAX_SENT - 8)
        beats = beats + [(rng.randint(Q_MIN, Q_MAX), rng.randint(Q_MIN, Q_MAX)) for _ in range(extra)]
        lasts += [False] * extra
    lasts[-1] = True

    sent = len(beats)
    mask = sum(1 << index for index, last in enumerate(lasts) if last)
    words = [word(x, y) for x, y in beats] + [0] * (MAX_SENT - sent)
    fields = [rng.randint(0, 3), sent]
    fields += [word(u, v) for u, v in template]
    fields += words
    fields += [mask, fit.a & 0xFFFFFFFF, fit.b & 0xFFFFFFFF, fit.tx & 0x1FFFFFFFF, fit.ty & 0x1FFFFFFFF,
               int(fit.scale), int(fit.degenerate), int(error)]
    return " ".join("%x" % field for field in fields), fit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    tally = dict(degenerate=0, scale=0, saturated=0, single=0)
    lines = []
    for _ in range(arguments.count):
        line, fit = roi(rng)
        lines.append(line)
        tally["degenerate"] += fit.degenerate
        tally["scale"] += fit.scale
        tally["saturated"] += fit.a in (-(1 << 31), (1 << 31) - 1) or fit.tx in (-(1 << 32), (1 << 32) - 1)
        tally["single"] += fit.n == 1
    header = "# Generated by tests/unit/landmark_solver_vectors.py --count %d --seed %d from the reference model.\n" % (
        arguments.count, arguments.seed)
    Path(arguments.output).write_text(header + "\n".join(lines) + "\n")
    print("%d ROIs: %s" % (arguments.count, ", ".join("%s %d" % item for item in tally.items())))


if __name__ == "__main__":
    main()
