import copy
from dataclasses import dataclass, field

# SIZES
FRACTION_BITS = 20
STEP_BITS = 32
POSITION_BITS = 33
WEIGHT_BITS = 8
CHANNELS = 4
PIXEL_BITS = 12
BANKS = 16
SLOT_WORDS = 64
MAX_BEATS = 8
CROP_SIZE = 112
TILE_SIZE = 16
TILES_PER_SIDE = 7
QUADS_PER_SIDE = 8
QUADS_PER_TILE = QUADS_PER_SIDE * QUADS_PER_SIDE
TILES_PER_ROI = TILES_PER_SIDE * TILES_PER_SIDE
QUADS_PER_ROI = TILES_PER_ROI * QUADS_PER_TILE
MAX_SPAN = 8

# REGISTER MAP
TEMPLATE_BASE = 0x00
MEAN_BASE = 0x20
SCALE_BASE = 0x24
CONTROL = 0x30
STATUS = 0x31
IRQ_ENABLE = 0x32
CROP_COUNT = 0x33
FIT_COUNT = 0x34
ID = 0x3F
ID_VALUE = 0x52574501

STATUS_DONE = 1
STATUS_SCALE = 2
STATUS_DEGENERATE = 4
STATUS_PROTOCOL = 8

FLAG_SCALE = 1
FLAG_DEGENERATE = 2


class ModelError(Exception):
    pass


# INTEGER HELPERS
def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# FIT
@dataclass
class Fit:
    n: int
    Su: int
    Sv: int
    Sx: int
    Sy: int
    Q: int
    P: int
    R: int
    D: int
    Na: int
    Nb: int
    e: object             # None for a degenerate fit
    Rc: object            # None for a degenerate fit
    Tx: int
    Ty: int
    a: int
    b: int
    tx: int
    ty: int
    scale: bool
    degenerate: bool

    @property
    def flags(self):
        return (FLAG_SCALE if self.scale else 0) | (FLAG_DEGENERATE if self.degenerate else 0)


def moments(beats, template):
    if not 1 <= len(beats) <= MAX_BEATS:
        raise ValueError("an ROI has 1 to 8 beats")
    sums = dict(n=len(beats), Su=0, Sv=0, Sx=0, Sy=0, Q=0, P=0, R=0)
    for (x, y), (u, v) in zip(beats, template):
        sums["Su"] += u
        sums["Sv"] += v
        sums["Sx"] += x
        sums["Sy"] += y
        sums["Q"] += u * u + v * v
        sums["P"] += u * x + v * y
        sums["R"] += u * y - v * x
    return sums


def reciprocal(D):
    e = D.bit_length() - 24
    mantissa = D >> e if e >= 0 else D << -e
    return e, (1 << 47) // mantissa


def solve_moments(n, Su, Sv, Sx, Sy, Q, P, R):
    D = n * Q - Su * Su - Sv * Sv
    Na = n * P - (Su * Sx + Sv * Sy)
    Nb = n * R - (Su * Sy - Sv * Sx)
    if D < 0:
        raise ModelError("negative template spread %d" % D)

    degenerate = n < 2 or D == 0
    if degenerate:
        e = None
        Rc = None
        a = 0
        b = 0
    else:
        e, Rc = reciprocal(D)
        a = saturate(round_shift(Na * Rc, 27 + e), STEP_BITS)
        b = saturate(round_shift(Nb * Rc, 27 + e), STEP_BITS)

    # translation, exact division with half-up rounding
    Tx = (Sx << FRACTION_BITS) - a * Su + b * Sv
    Ty = (Sy << FRACTION_BITS) - b * Su - a * Sv
    tx = saturate((Tx + 8 * n) // (16 * n), POSITION_BITS)
    ty = saturate((Ty + 8 * n) // (16 * n), POSITION_BITS)

    scale = a * a + b * b > 1 << 40
    return Fit(n, Su, Sv, Sx, Sy, Q, P, R, D, Na, Nb, e, Rc, Tx, Ty,
               a, b, tx, ty, scale, degenerate)


def solve_fit(beats, template):
    return solve_moments(**moments(beats, template))


# WALKER
def pixel_position(fit, i, j):
    x = wrap(fit.tx + i * fit.a - j * fit.b, POSITION_BITS)
    y = wrap(fit.ty + i * fit.b + j * fit.a, POSITION_BITS)
    return x, y


def integer_part(position):
    return position >> FRACTION_BITS


def weight(position):
    return (position & ((1 << FRACTION_BITS) - 1)) >> (FRACTION_BITS - WEIGHT_BITS)


def quad_pixels(tile_column, tile_row, quad_column, quad_row):
    i = TILE_SIZE * tile_column + 2 * quad_column
    j = TILE_SIZE * tile_row + 2 * quad_row
    return [(i, j), (i + 1, j), (i, j + 1), (i + 1, j + 1)]


def output_order():
    for tile_row in range(TILES_PER_SIDE):
        for tile_column in range(TILES_PER_SIDE):
            for quad_row in range(QUADS_PER_SIDE):
                for quad_column in range(QUADS_PER_SIDE):
                    yield tile_column, tile_row, quad_pixels(tile_column, tile_row, quad_column, quad_row)


# FOOTPRINT AND REQUEST
def axis_span(integers):
    lo = min(integers)
    hi = max(integers) + 1
    b0 = lo >> 2
    span = (hi >> 2) - b0 + 1
    if span > MAX_SPAN:
        center = (lo + hi) >> 1
        b0 = (center >> 2) - 3
        span = MAX_SPAN
    return b0, span


def footprint(fit, tile_column, tile_row):
    i0 = TILE_SIZE * tile_column
    j0 = TILE_SIZE * tile_row
    corners = [pixel_position(fit, i, j)
               for i, j in ((i0, j0), (i0 + 15, j0), (i0, j0 + 15), (i0 + 15, j0 + 15))]
    bx0, width = axis_span([integer_part(x) for x, _ in corners])
    by0, height = axis_span([integer_part(y) for _, y in corners])
    return wrap(bx0, 16), wrap(by0, 16), width, height


def request_word(bx0, by0, width, height):
    if not (1 <= width <= MAX_SPAN and 1 <= height <= MAX_SPAN):
        raise ValueError("footprint of %dx%d blocks" % (width, height))
    return (bx0 & 0xFFFF) | (by0 & 0xFFFF) << 16 | width << 32 | height << 36


def decode_request(word):
    return wrap(word, 16), wrap(word >> 16, 16), (word >> 32) & 0xF, (word >> 36) & 0xF


# PIXEL ARITHMETIC
def interpolate(t00, t10, t01, t11, fx, fy):
    w00 = (256 - fx) * (256 - fy)
    w10 = fx * (256 - fy)
    w01 = (256 - fx) * fy
    w11 = fx * fy
    return (w00 * t00 + w10 * t10 + w01 * t01 + w11 * t11 + (1 << 15)) >> 16


def normalize(value, mean, scale):
    return saturate(((value - mean) * scale + 128) >> 8, 8)


# BENCH PIXEL SOURCE
def bench_hash(x, y, channel):
    x &= 0xFFFFFFFF
    y &= 0xFFFFFFFF
    return (x * 40503 + y * 32587 + channel * 15470 + ((x ^ y) << 5)) & 0xFFFFFFFF


def bench_pixel(x, y, channel):
    return (bench_hash(x, y, channel) >> 3) & 0xFFF


def bench_field(x, y, channel):
    h = bench_hash(x, y, channel)
    return ((h >> 24) & 0xF) << 12 | (h >> 3) & 0xFFF


def bench_block(bx, by):
    block = 0
    for py in range(4):
        for px in range(4):
            for channel in range(CHANNELS):
                value = bench_field(4 * bx + px, 4 * by + py, channel)
                block |= value << (64 * (4 * py + px) + 16 * channel)
    return block


def bank_words(block):
    words = []
    for bank in range(BANKS):
        pixel = (block >> (64 * bank)) & ((1 << 64) - 1)
        word = 0
        for channel in range(CHANNELS):
            word |= ((pixel >> (16 * channel)) & 0xFFF) << (PIXEL_BITS * channel)
        words.append(word)
    return words


def word_channel(word, channel):
    return (word >> (PIXEL_BITS * channel)) & 0xFFF


# CONFIGURATION
@dataclass
class Configuration:
    templates: list = field(default_factory=lambda: [None] * 32)   # (u, v) per class*8 + index
    means: list = field(default_factory=lambda: [None] * CHANNELS)
    scales: list = field(default_factory=lambda: [None] * CHANNELS)

    def complete(self):
        return None not in self.templates and None not in self.means and None not in self.scales

    def template(self, roi_class):
        return self.templates[8 * roi_class:8 * roi_class + 8]


def template_write(u, v):
    return (v & 0xFFFF) << 16 | (u & 0xFFFF)


def configuration_writes(templates, means, scales, commit=True):
    writes = [(TEMPLATE_BASE + n, template_write(u, v)) for n, (u, v) in enumerate(templates)]
    writes += [(MEAN_BASE + c, means[c] & 0xFFF) for c in range(CHANNELS)]
    writes += [(SCALE_BASE + c, scales[c] & 0xFFFF) for c in range(CHANNELS)]
    if commit:
        writes.append((CONTROL, 1))
    return writes


# OUTPUT QUAD
@dataclass(frozen=True)
class Quad:
    data: int
    last: bool
    flags: int

    def word(self):
        return self.flags << 129 | int(self.last) << 128 | self.data


# ENGINE
class Engine:
    def __init__(self, pixel_source=bench_block):
        self.pixel_source = pixel_source
        self.pending = Configuration()
        self.active = Configuration()

        # window buffer contents and the fill that wrote each word survive a core reset
        self.memory = [[[0] * SLOT_WORDS for _ in range(BANKS)] for _ in range(2)]
        self.writer = [[[None] * SLOT_WORDS for _ in range(BANKS)] for _ in range(2)]
        self.fills = 0
        self.stale_reads = 0

        self.requests = []
        self.quads = []
        self.fits = []
        self.reset()

    def reset(self):
        self.tile_count = 0
        self.commit_requested = False
        self.status = 0
        self.irq_enable = 0
        self.crop_count = 0
        self.fit_count = 0
        self.beats = []
        self.roi_class = 0
        self.roi_configuration = None
        self.discarding = False

    # REGISTER PORT
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if TEMPLATE_BASE <= address < TEMPLATE_BASE + 32:
            self.pending.templates[address - TEMPLATE_BASE] = (wrap(data, 16), wrap(data >> 16, 16))
        elif MEAN_BASE <= address < MEAN_BASE + CHANNELS:
            self.pending.means[address - MEAN_BASE] = data & 0xFFF
        elif SCALE_BASE <= address < SCALE_BASE + CHANNELS:
            self.pending.scales[address - SCALE_BASE] = wrap(data, 16)
        elif address == CONTROL:
            if data & 1:
                self.commit_requested = True
        elif address == STATUS:
            self.status &= ~data & 0xF
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0xF

    def read(self, address):
        if TEMPLATE_BASE <= address < TEMPLATE_BASE + 32:
            point = self.pending.templates[address - TEMPLATE_BASE]
            return None if point is None else template_write(*point)
        if MEAN_BASE <= address < MEAN_BASE + CHANNELS:
            return self.pending.means[address - MEAN_BASE]
        if SCALE_BASE <= address < SCALE_BASE + CHANNELS:
            value = self.pending.scales[address - SCALE_BASE]
            return None if value is None else value & 0xFFFF
        return {
            CONTROL: int(self.commit_requested),
            STATUS: self.status,
            IRQ_ENABLE: self.irq_enable,
            CROP_COUNT: self.crop_count & 0xFFFF,
            FIT_COUNT: self.fit_count & 0xFFFF,
            ID: ID_VALUE,
        }.get(address, 0)

    @property
    def irq(self):
        return bool(self.status & self.irq_enable)

    # LANDMARKS
    def beat(self, x, y, last=False, roi_class=0):
        """Take one landmark beat and return the requests and quads of an ROI it closes."""
        if self.discarding:
            if last:
                self.discarding = False
            return [], []

        if not self.beats:
            if self.commit_requested:
                self.active = copy.deepcopy(self.pending)
                self.commit_requested = False
            if not self.active.complete():
                raise ModelError("ROI started before templates and constants were committed")
            self.roi_configuration = self.active
            self.roi_class = roi_class & 3

        self.beats.append((wrap(x, 16), wrap(y, 16)))
        if not last and len(self.beats) < MAX_BEATS:
            return [], []

        if not last:
            self.status |= STATUS_PROTOCOL
            self.discarding = True
        beats = self.beats
        self.beats = []
        return self.crop(beats, self.roi_class, self.roi_configuration)

    def beat_word(self, word):
        return self.beat(wrap(word, 16), wrap(word >> 16, 16), bool(word >> 34 & 1), (word >> 32) & 3)

    # CROP
    def crop(self, beats, roi_class, configuration):
        fit = solve_fit(beats, configuration.template(roi_class))
        self.fits.append(fit)
        self.fit_count += 1
        if fit.scale:
            self.status |= STATUS_SCALE
        if fit.degenerate:
            self.status |= STATUS_DEGENERATE

        requests = []
        quads = []
        for tile_row in range(TILES_PER_SIDE):
            for tile_column in range(TILES_PER_SIDE):
                slot = self.tile_count % 2
                self.tile_count += 1
                bx0, by0, width, height = footprint(fit, tile_column, tile_row)
                requests.append(request_word(bx0, by0, width, height))
                fill = self.fill(slot, bx0, by0, width, height)
                for quad_row in range(QUADS_PER_SIDE):
                    for quad_column in range(QUADS_PER_SIDE):
                        pixels = quad_pixels(tile_column, tile_row, quad_column, quad_row)
                        data = self.read_quad(fit, configuration, slot, fill, bx0, by0, pixels)
                        quads.append(Quad(data, False, fit.flags))

        quads[-1] = Quad(quads[-1].data, True, fit.flags)
        self.status |= STATUS_DONE
        self.crop_count += 1
        self.requests += requests
        self.quads += quads
        return requests, quads

    def fill(self, slot, bx0, by0, width, height):
        self.fills += 1
        for row in range(height):
            for column in range(width):
                words = bank_words(self.pixel_source(bx0 + column, by0 + row))
                address = 8 * row + column
                for bank in range(BANKS):
                    self.memory[slot][bank][address] = words[bank]
                    self.writer[slot][bank][address] = self.fills
        return self.fills

    def read_quad(self, fit, configuration, slot, fill, bx0, by0, pixels):
        positions = [pixel_position(fit, i, j) for i, j in pixels]
        window_x = ((positions[0][0] + positions[3][0]) >> 21) - 1
        window_y = ((positions[0][1] + positions[3][1]) >> 21) - 1

        # one read per bank at the window pixel of that bank
        addresses = []
        for bank in range(BANKS):
            bank_x = window_x + ((bank % 4 - window_x) % 4)
            bank_y = window_y + ((bank // 4 - window_y) % 4)
            addresses.append(8 * (((bank_y >> 2) - by0) % 8) + ((bank_x >> 2) - bx0) % 8)

        data = 0
        for k, (x, y) in enumerate(positions):
            x0 = integer_part(x)
            y0 = integer_part(y)
            taps = []
            for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
                bank = (x0 + dx) % 4 + 4 * ((y0 + dy) % 4)
                taps.append(self.tap(fit, slot, fill, bank, addresses[bank]))
            for channel in range(CHANNELS):
                value = interpolate(*[word_channel(tap, channel) for tap in taps], weight(x), weight(y))
                output = normalize(value, configuration.means[channel], configuration.scales[channel])
                data |= (output & 0xFF) << (32 * k + 8 * channel)
        return data

    def tap(self, fit, slot, fill, bank, address):
        writer = self.writer[slot][bank][address]
        if writer is None:
            raise ModelError("tap reads slot %d bank %d word %d, never written" % (slot, bank, address))
        if writer != fill:
            # Only a flagged fit may read a word of an earlier fill, as the arithmetic note defines.
            if not fit.flags:
                raise ModelError("tap of an unflagged fit reads slot %d bank %d word %d of an earlier fill"
                                 % (slot, bank, address))
            self.stale_reads += 1
        return self.memory[slot][bank][address]

    # EVENT STREAM
    def run(self, events):
        """Apply ('write', address, data), ('beat', x, y, last, class) and ('reset',) events
        and yield ('request', word) and ('quad', Quad) in model order."""
        for event in events:
            kind = event[0]
            if kind == "write":
                self.write(event[1], event[2])
            elif kind == "reset":
                self.reset()
            elif kind == "beat":
                requests, quads = self.beat(*event[1:])
                for tile in range(len(requests)):
                    yield "request", requests[tile]
                    for quad in quads[QUADS_PER_TILE * tile:QUADS_PER_TILE * (tile + 1)]:
                        yield "quad", quad
            else:
                raise ValueError("unknown event %r" % (kind,))
