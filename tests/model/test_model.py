import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import rwe_model as model  # noqa: E402

ONE = 1 << 20

FACE = [(613, 827), (1176, 824), (896, 1148), (665, 1478), (1132, 1475),
        (480, 608), (1312, 608), (896, 1728)]


# HELPERS
def raises(exception, function, *arguments):
    try:
        function(*arguments)
    except exception:
        return True
    return False


def make_fit(a, b, tx, ty):
    fit = model.solve_moments(2, 0, 0, 0, 0, 1, 0, 0)
    fit.a, fit.b, fit.tx, fit.ty = a, b, tx, ty
    fit.scale = a * a + b * b > 1 << 40
    fit.degenerate = False
    return fit


def similarity_keypoints(rng, template, count, scale, angle, center_x, center_y, noise):
    cosine = scale * math.cos(angle)
    sine = scale * math.sin(angle)
    beats = []
    for u, v in template[:count]:
        du = u / 16 - 55.5
        dv = v / 16 - 55.5
        x = center_x + cosine * du - sine * dv + rng.uniform(-noise, noise)
        y = center_y + sine * du + cosine * dv + rng.uniform(-noise, noise)
        beats.append((round(16 * x), round(16 * y)))
    return beats


def float_least_squares(beats, template):
    # normal equations of x = a*u - b*v + tx, y = b*u + a*v + ty in pixel units
    matrix = [[0.0] * 5 for _ in range(4)]
    for (x, y), (u, v) in zip(beats, template):
        for row, target in (([u / 16, -v / 16, 1.0, 0.0], x / 16), ([v / 16, u / 16, 0.0, 1.0], y / 16)):
            for r in range(4):
                for c in range(4):
                    matrix[r][c] += row[r] * row[c]
                matrix[r][4] += row[r] * target

    for column in range(4):
        pivot = max(range(column, 4), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(4):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, 5):
                    matrix[r][c] -= factor * matrix[column][c]
    return [matrix[r][4] / matrix[r][r] for r in range(4)]


def walk_incremental(fit):
    # add-and-reload order of the walker: tile row, tile, quad row, quad
    def step(position, dx, dy):
        return (model.wrap(position[0] + dx, 33), model.wrap(position[1] + dy, 33))

    a, b = fit.a, fit.b
    positions = []
    tile_row_start = (model.wrap(fit.tx, 33), model.wrap(fit.ty, 33))
    for _ in range(7):
        tile_start = tile_row_start
        for _ in range(7):
            quad_row_start = tile_start
            for _ in range(8):
                quad = quad_row_start
                for _ in range(8):
                    positions.append(quad)
                    positions.append(step(quad, a, b))
                    positions.append(step(quad, -b, a))
                    positions.append(step(quad, a - b, a + b))
                    quad = step(quad, 2 * a, 2 * b)
                quad_row_start = step(quad_row_start, -2 * b, 2 * a)
            tile_start = step(tile_start, 16 * a, 16 * b)
        tile_row_start = step(tile_row_start, -16 * b, 16 * a)
    return positions


def configured_engine(templates=None, means=(2048, 1900, 2200, 2048), scales=(16, 20, -14, 12),
                      source=model.bench_block, engine_class=model.Engine):
    engine = engine_class(source)
    for address, data in model.configuration_writes(templates or FACE * 4, means, scales):
        engine.write(address, data)
    return engine


def send_roi(engine, beats, roi_class=0, last=True):
    result = ([], [])
    for k, (x, y) in enumerate(beats):
        result = engine.beat(x, y, last and k == len(beats) - 1, roi_class)
    return result


def direct_quads(fit, means, scales):
    quads = []
    for _, _, pixels in model.output_order():
        data = 0
        for k, (i, j) in enumerate(pixels):
            x, y = model.pixel_position(fit, i, j)
            x0, y0 = model.integer_part(x), model.integer_part(y)
            for channel in range(4):
                taps = [model.bench_pixel(x0 + dx, y0 + dy, channel) for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1))]
                value = model.interpolate(*taps, model.weight(x), model.weight(y))
                data |= (model.normalize(value, means[channel], scales[channel]) & 0xFF) << (32 * k + 8 * channel)
        quads.append(data)
    return quads


# FIT
def test_fit_matches_float_least_squares():
    rng = random.Random(11)
    worst_step = 0
    worst_translation = 0
    for _ in range(300):
        count = rng.randint(3, 8)
        beats = similarity_keypoints(rng, FACE, count, rng.uniform(0.3, 1.5), rng.uniform(-3.1, 3.1),
                                     rng.uniform(-1900, 1900), rng.uniform(-1900, 1900), 1.0)
        fit = model.solve_fit(beats, FACE)
        a, b, tx, ty = float_least_squares(beats, FACE)
        assert not fit.degenerate
        worst_step = max(worst_step, abs(fit.a - a * ONE), abs(fit.b - b * ONE))

        # an error of one LSB in a or b moves tx by up to the template's mean
        mean_u = abs(fit.Su) / (16 * fit.n)
        mean_v = abs(fit.Sv) / (16 * fit.n)
        bound = 2 * (mean_u + mean_v) + 2
        error = max(abs(fit.tx - tx * ONE), abs(fit.ty - ty * ONE))
        worst_translation = max(worst_translation, error / bound)
    assert worst_step <= 2, worst_step
    assert worst_translation <= 1, worst_translation


def test_fit_intermediates():
    beats = [(8000, 4800), (8640, 4800), (8000, 5440)]
    template = [(0, 0), (640, 0), (0, 640)] + [(0, 0)] * 5
    fit = model.solve_fit(beats, template)
    assert (fit.n, fit.Su, fit.Sv, fit.Sx, fit.Sy) == (3, 640, 640, 24640, 15040)
    assert fit.D == 3 * (2 * 640 * 640) - 2 * 640 * 640
    assert fit.e == fit.D.bit_length() - 24
    assert fit.e == -3 and fit.Rc == (1 << 47) // (fit.D << 3)
    assert (fit.a, fit.b) == (ONE, 0)
    assert (fit.tx, fit.ty) == (500 * ONE, 300 * ONE)
    assert not fit.scale and not fit.degenerate


def test_reciprocal_range():
    values = set()
    for D in [1, 2, 3, (1 << 23) - 1, 1 << 23, (1 << 24) - 1, 1 << 24, (1 << 37) + 12345, (1 << 38) - 1]:
        e, Rc = model.reciprocal(D)
        assert 4 <= 27 + e <= 41
        assert (1 << 23) <= Rc <= (1 << 24)
        values.add(Rc)
    assert 1 << 23 in values and 1 << 24 in values


def test_degenerate_fits():
    template = [(800, 800)] * 8
    beats = [(1600, 3200), (1601, 3200), (1603, 3205)]
    fit = model.solve_fit(beats, template)
    assert fit.degenerate and not fit.scale and fit.D == 0
    assert (fit.a, fit.b) == (0, 0)
    expected_x = math.floor(Fraction(4804 * ONE, 48) + Fraction(1, 2))
    expected_y = math.floor(Fraction(9605 * ONE, 48) + Fraction(1, 2))
    assert (fit.tx, fit.ty) == (expected_x, expected_y)

    single = model.solve_fit([(-5, 7)], FACE)
    assert single.degenerate and single.n == 1
    assert (single.a, single.b, single.tx, single.ty) == (0, 0, -5 << 16, 7 << 16)
    assert single.flags == model.FLAG_DEGENERATE


def test_scale_flag_threshold():
    assert not make_fit(ONE, 0, 0, 0).scale
    assert make_fit(ONE, 1, 0, 0).scale
    fit = model.solve_fit([(0, 0), (32, 0)], [(0, 0), (16, 0)] + [(0, 0)] * 6)
    assert fit.a == 2 * ONE and fit.scale and fit.flags == model.FLAG_SCALE


def test_saturation():
    template = [(32000, 0), (32001, 0)] + [(0, 0)] * 6
    fit = model.solve_fit([(-32768, 0), (32767, 0)], template)
    assert fit.a == (1 << 31) - 1 and fit.b == 0
    assert fit.tx == -(1 << 32)
    fit = model.solve_fit([(32767, 0), (-32768, 0)], template)
    assert fit.a == -(1 << 31)
    assert fit.tx == (1 << 32) - 1

    assert model.normalize(4095, 0, 0x7FFF) == 127
    assert model.normalize(0, 4095, 0x7FFF) == -128
    assert model.normalize(4095, 0, -32768) == -128
    assert model.normalize(2048 + 127, 2048, 256) == 127
    assert model.normalize(2048 + 128, 2048, 256) == 127
    assert model.normalize(2048 - 128, 2048, 256) == -128
    assert model.normalize(2048 - 129, 2048, 256) == -128


def test_rounding_ties_half_up():
    # D = 2^22 gives Rc = 2^24, so a = Na / 4 and b = Nb / 4 before rounding
    for numerator, expected in ((2, 1), (-2, 0), (6, 2), (-6, -1), (4, 1), (-4, -1)):
        fit = model.solve_moments(2, 0, 0, 0, 0, 1 << 21, numerator // 2, numerator // 2)
        assert (fit.D, fit.Rc, fit.e) == (1 << 22, 1 << 24, -1)
        assert (fit.Na, fit.Nb) == (numerator, numerator)
        assert fit.a == expected and fit.b == expected, (numerator, fit.a, fit.b)

    # Tx = -16 over 32 is a tie in the translation
    fit = model.solve_moments(2, 1, 0, 0, 0, 1 << 21, 32, 0)
    assert fit.a == 16 and fit.b == 0 and fit.Tx == -16
    assert fit.tx == 0

    assert model.interpolate(0, 1, 0, 0, 128, 0) == 1
    assert model.interpolate(1, 2, 0, 0, 128, 0) == 2
    assert model.interpolate(0, 0, 1, 0, 0, 128) == 1
    assert model.interpolate(0, 0, 0, 1, 128, 128) == 0
    assert model.interpolate(0, 0, 0, 2, 128, 128) == 1
    assert model.normalize(99, 100, 128) == 0
    assert model.normalize(97, 100, 128) == -1
    assert model.normalize(101, 100, 128) == 1


# WALKER
def test_walker_matches_direct_formula():
    rng = random.Random(5)
    fits = [make_fit(rng.randint(-ONE, ONE), rng.randint(-ONE, ONE),
                     rng.randint(-(1 << 32), (1 << 32) - 1), rng.randint(-(1 << 32), (1 << 32) - 1))
            for _ in range(6)]
    fits.append(make_fit((1 << 31) - 1, -(1 << 31), (1 << 32) - 1, -(1 << 32)))
    for fit in fits:
        walked = walk_incremental(fit)
        direct = [model.pixel_position(fit, i, j) for _, _, pixels in model.output_order() for i, j in pixels]
        assert walked == direct


def test_crop_crossing_2048():
    fit = make_fit(int(0.9 * ONE), 0, 2000 * ONE + 12345, 1990 * ONE)
    x, y = model.pixel_position(fit, 111, 111)
    assert model.integer_part(x) == 2099 and model.integer_part(y) == 2089
    assert model.wrap(fit.tx + 111 * fit.a, 32) < 0

    bx0, by0, width, height = model.footprint(fit, 6, 6)
    assert bx0 == (2000 + int(96 * 0.9 * 1)) // 4 and 1 <= width <= 7
    word = model.request_word(bx0, by0, width, height)
    assert model.decode_request(word) == (bx0, by0, width, height)

    low = make_fit(ONE, 0, -2060 * ONE, 0)
    bx0, _, width, _ = model.footprint(low, 0, 0)
    assert bx0 == -515 and width == 5
    assert model.request_word(bx0, 0, width, 5) & 0xFFFF == 0xFDFD

    rng = random.Random(9)
    beats = similarity_keypoints(rng, FACE, 8, 0.9, 0.2, 2015, 2000, 0.5)
    assert max(max(x, y) for x, y in beats) < 2048 * 16
    fit = model.solve_fit(beats, FACE)
    right = model.pixel_position(fit, 111, 111)
    assert model.integer_part(right[0]) > 2048 and model.integer_part(right[1]) > 2048


# FOOTPRINT
def test_footprint_contains_taps():
    rng = random.Random(3)
    checked = 0
    while checked < 40:
        scale = rng.uniform(0.2, 1.0)
        angle = rng.uniform(-math.pi, math.pi)
        fit = make_fit(round(scale * math.cos(angle) * ONE), round(scale * math.sin(angle) * ONE),
                       rng.randint(-2000 * ONE, 2000 * ONE), rng.randint(-2000 * ONE, 2000 * ONE))
        if fit.scale:
            continue
        checked += 1
        for tile_row in range(7):
            for tile_column in range(7):
                bx0, by0, width, height = model.footprint(fit, tile_column, tile_row)
                assert width <= 7 and height <= 7
                for i in range(16 * tile_column, 16 * tile_column + 16):
                    for j in range(16 * tile_row, 16 * tile_row + 16):
                        x, y = model.pixel_position(fit, i, j)
                        x0, y0 = model.integer_part(x), model.integer_part(y)
                        assert 4 * bx0 <= x0 and x0 + 1 < 4 * (bx0 + width)
                        assert 4 * by0 <= y0 and y0 + 1 < 4 * (by0 + height)


def test_footprint_clamp():
    fit = make_fit(int(2.5 * ONE), 0, 0, 0)
    assert model.footprint(fit, 0, 0) == (1, 1, 8, 8)
    assert model.footprint(fit, 1, 0) == (11, 1, 8, 8)

    fit = make_fit(round(2.6 * math.cos(math.pi / 6) * ONE), round(2.6 * math.sin(math.pi / 6) * ONE),
                   1000 * ONE, 200 * ONE)
    for tile_row in range(7):
        for tile_column in range(7):
            corners = [model.pixel_position(fit, 16 * tile_column + di, 16 * tile_row + dj)
                       for di in (0, 15) for dj in (0, 15)]
            xs = [model.integer_part(x) for x, _ in corners]
            ys = [model.integer_part(y) for _, y in corners]
            expected = ((min(xs) + max(xs) + 1) // 2 // 4 - 3, (min(ys) + max(ys) + 1) // 2 // 4 - 3, 8, 8)
            assert model.footprint(fit, tile_column, tile_row) == expected

    assert raises(ValueError, model.request_word, 0, 0, 9, 1)
    assert raises(ValueError, model.request_word, 0, 0, 1, 0)


# BENCH SOURCE
def test_bench_pixel_and_block():
    assert model.bench_pixel(0, 0, 0) == 0
    assert model.bench_pixel(1, 0, 0) == (40503 + 32) >> 3 & 0xFFF
    assert model.bench_pixel(0, 0, 1) == 15470 >> 3
    h = (0xFFFFFFFF * 40503 + 3 * 32587 + 2 * 15470 + ((0xFFFFFFFF ^ 3) << 5)) & 0xFFFFFFFF
    assert model.bench_field(-1, 3, 2) == ((h >> 24) & 0xF) << 12 | (h >> 3) & 0xFFF

    block = model.bench_block(-1, 2)
    words = model.bank_words(block)
    for py in range(4):
        for px in range(4):
            for channel in range(4):
                field = (block >> (64 * (4 * py + px) + 16 * channel)) & 0xFFFF
                assert field == model.bench_field(px - 4, 8 + py, channel)
                assert model.word_channel(words[px + 4 * py], channel) == field & 0xFFF
    assert block >> 1024 == 0


# ENGINE
def test_engine_matches_direct_computation():
    rng = random.Random(21)
    engine = configured_engine()
    for scale, angle, roi_class in ((0.95, 0.7, 0), (0.55, -0.4, 2)):
        beats = similarity_keypoints(rng, FACE, 6, scale, angle, rng.uniform(100, 1800), rng.uniform(100, 1000), 0.4)
        requests, quads = send_roi(engine, beats, roi_class)
        fit = engine.fits[-1]
        assert fit.flags == 0
        assert len(requests) == 49 and len(quads) == 3136
        assert [quad.data for quad in quads] == direct_quads(fit, (2048, 1900, 2200, 2048), (16, 20, -14, 12))
    assert engine.stale_reads == 0 and engine.tile_count == 98


def test_output_order():
    # channel 0 carries x and channel 1 carries y, so an identity fit shows each pixel's (i, j)
    def coordinates(bx, by):
        block = 0
        for py in range(4):
            for px in range(4):
                field = (4 * bx + px) & 0x7F | ((4 * by + py) & 0x7F) << 16
                block |= field << (64 * (4 * py + px))
        return block

    engine = configured_engine(means=(0, 0, 0, 0), scales=(256, 256, 256, 256), source=coordinates)
    template = [(0, 0), (16, 0), (0, 16)] + [(0, 0)] * 5
    engine.write(0x00, 0)
    engine.write(0x01, 16)
    engine.write(0x02, 16 << 16)
    engine.write(model.CONTROL, 1)
    requests, quads = send_roi(engine, [(0, 0), (16, 0), (0, 16)])
    assert engine.fits[-1].a == ONE and engine.fits[-1].tx == 0
    assert engine.active.template(0)[:3] == template[:3]

    index = 0
    for tile_row in range(7):
        for tile_column in range(7):
            for quad_row in range(8):
                for quad_column in range(8):
                    quad = quads[index]
                    for k, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
                        pixel = (quad.data >> (32 * k)) & 0xFFFFFFFF
                        assert pixel & 0xFF == 16 * tile_column + 2 * quad_column + dx
                        assert (pixel >> 8) & 0xFF == 16 * tile_row + 2 * quad_row + dy
                    assert quad.last == (index == 3135)
                    assert quad.flags == 0
                    index += 1
    assert model.decode_request(requests[8]) == (4, 4, 5, 5)


def test_protocol_framing():
    rng = random.Random(4)
    engine = configured_engine()
    long_roi = similarity_keypoints(rng, FACE, 8, 0.8, 0.3, 600, 500, 0.3)
    extra = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(3)]
    outputs = []
    for k, (x, y) in enumerate(long_roi + extra):
        outputs.append(engine.beat(x, y, k == 10, 1 if k else 0))
    assert [len(quads) for _, quads in outputs] == [0] * 7 + [3136] + [0] * 3
    assert engine.status & model.STATUS_PROTOCOL
    assert engine.fits[0].P == model.solve_fit(long_roi, FACE).P

    normal = similarity_keypoints(rng, FACE, 4, 0.7, -0.2, 900, 400, 0.3)
    _, quads = send_roi(engine, normal, 0)
    assert len(quads) == 3136 and engine.fits[1] == model.solve_fit(normal, FACE)

    # an eighth beat with last is a normal close, and a ninth beat with last is discarded
    engine = configured_engine()
    send_roi(engine, long_roi)
    assert engine.status == model.STATUS_DONE
    _, quads = send_roi(engine, long_roi + [(0, 0)])
    assert quads == [] and len(engine.fits) == 2 and engine.status & model.STATUS_PROTOCOL
    _, quads = send_roi(engine, normal)
    assert len(quads) == 3136 and engine.fits[2] == model.solve_fit(normal, FACE)


def test_commit_binding():
    rng = random.Random(8)
    shifted = [(u + 160, v) for u, v in FACE]
    engine = configured_engine()
    beats = similarity_keypoints(rng, FACE, 5, 0.8, 0.1, 700, 400, 0.3)

    engine.beat(*beats[0], False, 0)
    for address, data in model.configuration_writes(shifted * 4, (0, 0, 0, 0), (256, 256, 256, 256)):
        engine.write(address, data)
    assert engine.read(model.CONTROL) == 1
    assert engine.read(0x00) == model.template_write(*shifted[0])
    for x, y in beats[1:-1]:
        engine.beat(x, y, False, 0)
    _, first = engine.beat(*beats[-1], True, 0)
    assert engine.fits[0] == model.solve_fit(beats, FACE)

    _, second = send_roi(engine, beats)
    assert engine.fits[1] == model.solve_fit(beats, shifted)
    assert engine.read(model.CONTROL) == 0
    assert first[0].data != second[0].data

    # a core reset drops a commit request and keeps both sets
    engine.write(model.MEAN_BASE, 5)
    engine.write(model.CONTROL, 1)
    engine.reset()
    assert engine.read(model.CONTROL) == 0 and engine.active.means[0] == 0 and engine.pending.means[0] == 5
    assert engine.tile_count == 0

    fresh = model.Engine()
    assert raises(model.ModelError, fresh.beat, 0, 0, True, 0)


def test_registers():
    engine = configured_engine()
    assert engine.read(model.ID) == 0x52574501
    assert engine.read(model.MEAN_BASE + 1) == 1900
    assert engine.read(model.SCALE_BASE + 2) == (-14) & 0xFFFF
    assert engine.read(0x28) == 0
    engine.write(model.IRQ_ENABLE, 0xFF)
    assert engine.read(model.IRQ_ENABLE) == 0xF and not engine.irq

    send_roi(engine, [(100, 100)])
    assert engine.read(model.STATUS) == model.STATUS_DONE | model.STATUS_DEGENERATE and engine.irq
    assert engine.read(model.CROP_COUNT) == 1 and engine.read(model.FIT_COUNT) == 1
    engine.write(model.STATUS, model.STATUS_DONE)
    assert engine.read(model.STATUS) == model.STATUS_DEGENERATE


def test_flagged_fits_in_engine():
    rng = random.Random(6)
    engine = configured_engine()
    beats = similarity_keypoints(rng, FACE, 8, 2.6, math.pi / 6, 1000, 600, 0.3)
    requests, quads = send_roi(engine, beats)
    assert engine.fits[-1].flags == model.FLAG_SCALE
    assert all(model.decode_request(word)[2:] == (8, 8) for word in requests)
    assert all(quad.flags == model.FLAG_SCALE for quad in quads)

    _, quads = send_roi(engine, [(3200, 1600)], 2)
    assert all(quad.flags == model.FLAG_DEGENERATE for quad in quads)
    assert len(set(quad.data for quad in quads)) == 1


def test_unwritten_word_is_an_error():
    class ShortFill(model.Engine):
        short = False

        def fill(self, slot, bx0, by0, width, height):
            if self.short and width > 2:
                width -= 1
            return super().fill(slot, bx0, by0, width, height)

    rng = random.Random(12)
    beats = similarity_keypoints(rng, FACE, 8, 0.9, 0.5, 900, 500, 0.3)

    # a word of an earlier fill
    engine = configured_engine(engine_class=ShortFill)
    send_roi(engine, beats)
    engine.short = True
    try:
        send_roi(engine, beats)
        assert False, "stale word not detected"
    except model.ModelError as error:
        assert "earlier fill" in str(error)

    # a word never written since power-up
    engine = configured_engine(engine_class=ShortFill)
    engine.short = True
    try:
        send_roi(engine, beats)
        assert False, "unwritten word not detected"
    except model.ModelError as error:
        assert "never written" in str(error)


def test_event_stream():
    engine = model.Engine()
    events = [("write", address, data) for address, data in
              model.configuration_writes(FACE * 4, (2048,) * 4, (16,) * 4)]
    events += [("beat", 1600, 1600, False, 0), ("beat", 2000, 1600, True, 0), ("reset",)]
    kinds = [kind for kind, _ in engine.run(events)]
    assert kinds == (["request"] + ["quad"] * 64) * 49
    assert engine.tile_count == 0


if __name__ == "__main__":
    failed = 0
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        try:
            globals()[name]()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d of %d tests passed" % (len(names) - failed, len(names)))
    sys.exit(1 if failed else 0)
