import functools
import math

import numpy as np

POINTS = 2048
STAGES = 11
MINISLOTS = 256
MODEMS = 64
SIGNAL_BITS = 25
PILOT_BITS = 24
ERROR_BITS = 16
SLOPE_BITS = 16
OFFSET_BITS = 12

STEP_NONE = 0
STEP_UP = 1
STEP_DOWN = 2


# rounding and saturation

def rhe(x, n):
    if n < 0:
        raise ValueError("rhe: negative shift")
    if isinstance(x, (int, np.integer)):
        x = int(x)
        if n == 0:
            return x
        quotient = x >> n
        remainder = x - (quotient << n)
        half = 1 << (n - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        return quotient
    x = np.asarray(x, dtype=np.int64)
    if n == 0:
        return x.copy()
    quotient = x >> n
    remainder = x & ((1 << n) - 1)
    half = 1 << (n - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, (int, np.integer)):
        return min(max(int(x), low), high)
    return np.clip(np.asarray(x, dtype=np.int64), low, high)


def usat(x, bits):
    high = (1 << bits) - 1
    if isinstance(x, (int, np.integer)):
        return min(max(int(x), 0), high)
    return np.clip(np.asarray(x, dtype=np.int64), 0, high)


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def sign_extend12(x):
    x = np.asarray(x, dtype=np.int64)
    return ((x & 0xFFF) ^ 0x800) - 0x800


def bitrev11(i):
    if isinstance(i, (int, np.integer)):
        return int(_bitrev_table()[int(i)])
    return _bitrev_table()[np.asarray(i)]


@functools.lru_cache(maxsize=None)
def _bitrev_table():
    index = np.arange(POINTS, dtype=np.int64)
    reversed_index = np.zeros(POINTS, dtype=np.int64)
    for bit in range(STAGES):
        reversed_index |= ((index >> bit) & 1) << (STAGES - 1 - bit)
    reversed_index.flags.writeable = False
    return reversed_index


def signed_bin(k):
    return np.where(np.asarray(k) >= POINTS // 2, np.asarray(k) - POINTS, np.asarray(k))


# receive window

def window_coefficient(rolloff_select, k):
    rolloff = 32 * rolloff_select
    if rolloff_select < 1 or rolloff_select > 7 or not 0 <= k < rolloff:
        raise ValueError(f"window_coefficient: no coefficient {k} at roll-off {rolloff}")
    if k >= rolloff // 2:
        return 1024 - window_coefficient(rolloff_select, rolloff - 1 - k)
    return round(1024 * (1 - math.cos(math.pi * (k + 0.5) / rolloff)) / 2)


@functools.lru_cache(maxsize=None)
def window_coefficients(rolloff_select):
    values = np.array([window_coefficient(rolloff_select, k) for k in range(32 * rolloff_select)],
                      dtype=np.int64)
    values.flags.writeable = False
    return values


def _front_end_block(samples_i, samples_q, prefix, rolloff_select, width):
    # rows are symbols of prefix + 2048 samples
    rolloff = 32 * rolloff_select
    outputs = []
    for samples in (samples_i, samples_q):
        samples = sign_extend12(samples)
        y = samples[..., prefix:prefix + POINTS].copy()
        if rolloff:
            early = samples[..., prefix - rolloff:prefix]
            late = y[..., POINTS - rolloff:]
            y[..., POINTS - rolloff:] = rhe(1024 * late + window_coefficients(rolloff_select) * (early - late), 10)
        outputs.append(y << (width - 13))
    return outputs[0], outputs[1]


def front_end(symbol_i, symbol_q, prefix, rolloff_select, width=14):
    symbol_i = np.asarray(symbol_i)
    symbol_q = np.asarray(symbol_q)
    if symbol_i.shape[-1] != prefix + POINTS or symbol_q.shape != symbol_i.shape:
        raise ValueError(f"front_end: expected {prefix + POINTS} samples of I and Q")
    if 32 * rolloff_select > prefix:
        raise ValueError("front_end: roll-off above the prefix")
    return _front_end_block(symbol_i, symbol_q, prefix, rolloff_select, width)


# twiddles

@functools.lru_cache(maxsize=None)
def twiddle_table(width):
    scale = 1 << (width - 1)
    octant_cos = [round(scale * math.cos(2 * math.pi * e / POINTS)) for e in range(257)]
    octant_sin = [round(scale * math.sin(2 * math.pi * e / POINTS)) for e in range(257)]
    cosine = np.zeros(POINTS, dtype=np.int64)
    sine = np.zeros(POINTS, dtype=np.int64)
    for e in range(1024):
        if e <= 256:
            cosine[e], sine[e] = octant_cos[e], octant_sin[e]
        elif e <= 511:
            cosine[e], sine[e] = octant_sin[512 - e], octant_cos[512 - e]
        elif e <= 767:
            cosine[e], sine[e] = -octant_sin[e - 512], octant_cos[e - 512]
        else:
            cosine[e], sine[e] = -octant_cos[1024 - e], octant_sin[1024 - e]
    cosine[1024:] = -cosine[:1024]
    sine[1024:] = -sine[:1024]
    cosine.flags.writeable = False
    sine.flags.writeable = False
    return cosine, sine


def twiddle(e, width=14):
    cosine, sine = twiddle_table(width)
    if isinstance(e, (int, np.integer)):
        return int(cosine[int(e) % POINTS]), int(sine[int(e) % POINTS])
    e = np.asarray(e) % POINTS
    return cosine[e], sine[e]


def c8(width):
    return round(2 ** (width - 1) / math.sqrt(2))


# transform

def butterfly(re, im, stage, width=14):
    span = POINTS >> stage
    outputs = []
    for word in (re, im):
        blocks = word.reshape(word.shape[:-1] + (POINTS // (2 * span), 2, span))
        a = blocks[..., 0, :]
        b = blocks[..., 1, :]
        top = sat(rhe(a + b, 1), width)
        bottom = sat(rhe(a - b, 1), width)
        outputs.append(np.stack((top, bottom), axis=-2).reshape(word.shape))
    return outputs[0], outputs[1]


def rotate_minus_j(re, im, width=14):
    return sat(im, width), sat(-re, width)


def rotate_w8(re, im, width=14):
    c = c8(width)
    return (sat(rhe((re + im) * c, width - 1), width),
            sat(rhe((im - re) * c, width - 1), width))


def rotate_w8_cubed(re, im, width=14):
    c = c8(width)
    return (sat(rhe((im - re) * c, width - 1), width),
            sat(rhe(-(re + im) * c, width - 1), width))


def rotate_twiddle(re, im, e, width=14):
    cosine, sine = twiddle(e, width)
    return (sat(rhe(re * cosine + im * sine, width - 1), width),
            sat(rhe(im * cosine - re * sine, width - 1), width))


@functools.lru_cache(maxsize=None)
def rotation_plan(stage):
    # (kind, per-word code): code is a -j flag, a W8 power or a twiddle exponent
    i = np.arange(POINTS, dtype=np.int64)

    def bit(weight):
        return (i & weight) != 0

    if stage == 10:
        return "minus_j", (bit(1) & bit(2)).astype(np.int64)
    if stage == 11:
        return "none", None

    group = (stage - 1) // 3
    q = (256, 32, 4)[group]
    b4, b2, b1 = bit(4 * q).astype(np.int64), bit(2 * q).astype(np.int64), bit(q).astype(np.int64)
    place = (stage - 1) % 3
    if place == 0:
        return "minus_j", b2 * b4
    if place == 1:
        return "w8", b1 * (b4 + 2 * b2)
    return "twiddle", (i % q) * (b4 + 2 * b2 + 4 * b1) * 8 ** group


def rotate(re, im, stage, width=14):
    kind, code = rotation_plan(stage)
    if kind == "none":
        return re, im
    if kind == "twiddle":
        return rotate_twiddle(re, im, code, width)
    if kind == "minus_j":
        turned = rotate_minus_j(re, im, width)
        return np.where(code == 1, turned[0], re), np.where(code == 1, turned[1], im)

    quarter = rotate_minus_j(re, im, width)
    eighth = rotate_w8(re, im, width)
    three_eighths = rotate_w8_cubed(re, im, width)
    out_re = np.select([code == 1, code == 2, code == 3], [eighth[0], quarter[0], three_eighths[0]], re)
    out_im = np.select([code == 1, code == 2, code == 3], [eighth[1], quarter[1], three_eighths[1]], im)
    return out_re, out_im


def transform_stages(re, im, width=14):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    if re.shape[-1] != POINTS or im.shape != re.shape:
        raise ValueError("transform: expected 2048 words of I and Q")
    stages = []
    for stage in range(1, STAGES + 1):
        re, im = butterfly(re, im, stage, width)
        re, im = rotate(re, im, stage, width)
        stages.append((re, im))
    return stages


def transform(re, im, width=14):
    return transform_stages(re, im, width)[-1]


# subcarrier stage

def derotate(re, im, k_s, offset, width=14):
    phase = (np.asarray(k_s, dtype=np.int64) * np.asarray(offset, dtype=np.int64)) // 16 % POINTS
    cosine, sine = twiddle(phase, width)
    return sat(rhe(re * sine + im * cosine, width - 1), width)


def bin_terms(re, im, k_s, pilot, offset, width=14):
    scalar = all(isinstance(v, (int, np.integer, bool, np.bool_)) for v in (re, im, k_s, pilot, offset))
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    k_s = np.asarray(k_s, dtype=np.int64)
    pilot = np.asarray(pilot, dtype=bool)

    signal = rhe(re * re + im * im, 2 * width - 24)
    dim = derotate(re, im, k_s, offset, width)
    error = rhe(dim * dim, 2 * width - 20)
    slope = rhe(np.where(k_s >= 0, dim, -dim), width - 10)

    pilot_term = np.where(pilot, signal, 0)
    error = np.where(pilot, error, 0)
    slope = np.where(pilot, slope, 0)
    if scalar:
        return int(signal), int(pilot_term), int(error), int(slope)
    return signal, pilot_term, error, slope


def saturating_sum(terms, bits, is_signed):
    # clamped running sum in order, fast when no partial sum leaves the range
    if is_signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    terms = np.asarray(terms, dtype=np.int64)
    if terms.size == 0:
        return 0
    partial = np.cumsum(terms)
    if partial.min() >= low and partial.max() <= high:
        return int(partial[-1])
    total = 0
    for term in terms.tolist():
        total = min(max(total + term, low), high)
    return total


# frame processing

class Settings:
    def __init__(self, prefix=96, rolloff=0, symbols=6, threshold=0, step=0, deadband=0):
        self.prefix = prefix
        self.rolloff = rolloff
        self.symbols = symbols
        self.threshold = threshold
        self.step = step
        self.deadband = deadband

    @property
    def rolloff_samples(self):
        return 32 * self.rolloff

    def in_range(self):
        return (96 <= self.prefix <= 640 and 0 <= self.rolloff <= 7
                and self.rolloff_samples <= self.prefix and 6 <= self.symbols <= 36
                and 0 <= self.threshold < 1 << 24 and 0 <= self.step <= 255
                and 0 <= self.deadband <= 65535)

    def __repr__(self):
        return (f"Settings(prefix={self.prefix}, rolloff={self.rolloff}, symbols={self.symbols}, "
                f"threshold={self.threshold}, step={self.step}, deadband={self.deadband})")


class Analyzer:
    def __init__(self, width=14):
        if not 13 <= width <= 16:
            raise ValueError("Analyzer: width must be 13 to 16")
        self.width = width

        # bank words, per page and minislot
        self.map_written = np.zeros((2, MINISLOTS), dtype=bool)
        self.allocated = np.zeros((2, MINISLOTS), dtype=bool)
        self.owner = np.zeros((2, MINISLOTS), dtype=np.int64)
        self.mask = np.zeros((2, MINISLOTS), dtype=np.int64)
        self.sums_written = np.zeros((2, MINISLOTS), dtype=bool)
        self.signal_sum = np.zeros((2, MINISLOTS), dtype=np.int64)
        self.pilot_sum = np.zeros((2, MINISLOTS), dtype=np.int64)

        # modem table, None where never written
        self.table = [[[None] * 4 for _ in range(MODEMS)] for _ in range(2)]

        self.offsets = [0] * MODEMS
        self.page = 0
        self.frame_count = 0
        self.last_bins = None

    # host side

    def write_map(self, page, minislot, alloc, owner, mask):
        if not 0 <= owner < MODEMS or not 0 <= mask <= 0xFF:
            raise ValueError("write_map: owner or mask out of range")
        self.map_written[page, minislot] = True
        self.allocated[page, minislot] = bool(alloc)
        self.owner[page, minislot] = owner
        self.mask[page, minislot] = mask

    def write_upper(self, page, minislot, word):
        self.write_map(page, minislot, (word >> 31) & 1, (word >> 25) & 0x3F, (word >> 17) & 0xFF)

    def seed(self, modem, value):
        self.offsets[modem] = signed(value, OFFSET_BITS)

    def offset(self, modem):
        return self.offsets[modem]

    def reset_core(self):
        self.offsets = [0] * MODEMS
        self.page = 0
        self.frame_count = 0

    # memory contents

    def bank_word_known(self, page, minislot):
        known = 0
        if self.map_written[page, minislot]:
            known |= ((1 << 15) - 1) << 49
        if self.sums_written[page, minislot]:
            known |= (1 << 49) - 1
        return known

    def bank_word_value(self, page, minislot):
        # unknown bits read as 0
        word = 0
        if self.map_written[page, minislot]:
            word |= int(self.allocated[page, minislot]) << 63
            word |= int(self.owner[page, minislot]) << 57
            word |= int(self.mask[page, minislot]) << 49
        if self.sums_written[page, minislot]:
            word |= int(self.signal_sum[page, minislot]) << 24
            word |= int(self.pilot_sum[page, minislot])
        return word

    def bank_word(self, page, minislot):
        if self.bank_word_known(page, minislot) != (1 << 64) - 1:
            return None
        return self.bank_word_value(page, minislot)

    def table_word(self, page, modem, field):
        return self.table[page][modem][field]

    def table_word_valid(self, page, modem, field):
        status = self.table[page][modem][1]
        if field == 1:
            return status is not None
        if field == 0:
            return status is not None and bool(status >> 31 & 1)
        return False

    # one frame

    def run_frame(self, samples_i, samples_q, settings):
        if not settings.in_range():
            raise ValueError(f"run_frame: {settings} starts no frame")
        page = self.page
        if not self.map_written[page].all():
            missing = np.flatnonzero(~self.map_written[page])
            raise ValueError(f"run_frame: map of page {page} not written for minislots {missing[:8].tolist()}")
        width = self.width
        length = settings.prefix + POINTS
        samples_i = np.asarray(samples_i, dtype=np.int64)
        samples_q = np.asarray(samples_q, dtype=np.int64)
        if samples_i.size != settings.symbols * length or samples_q.size != samples_i.size:
            raise ValueError(f"run_frame: expected {settings.symbols * length} samples of I and Q")

        # front end and transform, symbols as rows
        symbols_i = samples_i.reshape(settings.symbols, length)
        symbols_q = samples_q.reshape(settings.symbols, length)
        re, im = _front_end_block(symbols_i, symbols_q, settings.prefix, settings.rolloff, width)
        re, im = transform(re, im, width)
        self.last_bins = (re, im)

        # bins in output order
        k = _bitrev_table()
        minislot = k >> 3
        subcarrier = k & 7
        allocated = self.allocated[page][minislot]
        owner = self.owner[page][minislot]
        pilot = allocated & (((self.mask[page][minislot] >> subcarrier) & 1) == 1)
        offset = np.array(self.offsets, dtype=np.int64)[owner]
        signal, pilot_term, error, slope = bin_terms(re, im, signed_bin(k), pilot, offset, width)

        # minislot sums, terms are never negative
        by_bin = np.empty_like(signal)
        by_bin[..., k] = signal
        signal_total = by_bin.reshape(settings.symbols, MINISLOTS, 8).sum(axis=(0, 2))
        by_bin[..., k] = pilot_term
        pilot_total = by_bin.reshape(settings.symbols, MINISLOTS, 8).sum(axis=(0, 2))
        self.signal_sum[page] = usat(signal_total, SIGNAL_BITS)
        self.pilot_sum[page] = usat(pilot_total, PILOT_BITS)
        self.sums_written[page] = True

        # modem sums, slope in arrival order
        pilot_flat = np.broadcast_to(pilot, signal.shape).ravel()
        owner_flat = np.broadcast_to(owner, signal.shape).ravel()[pilot_flat]
        error_flat = error.ravel()[pilot_flat]
        slope_flat = slope.ravel()[pilot_flat]
        order = np.argsort(owner_flat, kind="stable")
        counts = np.bincount(owner_flat, minlength=MODEMS)
        starts = np.concatenate(([0], np.cumsum(counts)))

        found = [False] * MODEMS
        for m in np.flatnonzero(self.allocated[page] & (self.pilot_sum[page] >= settings.threshold)):
            found[int(self.owner[page, m])] = True

        # tracker pass
        for modem in range(MODEMS):
            seen = counts[modem] > 0
            step_code = STEP_NONE
            if seen:
                chosen = order[starts[modem]:starts[modem + 1]]
                error_sum = usat(int(error_flat[chosen].sum()), ERROR_BITS)
                slope_sum = saturating_sum(slope_flat[chosen], SLOPE_BITS, True)
                self.table[page][modem][0] = (error_sum << 16) | (slope_sum & 0xFFFF)
                if found[modem]:
                    if slope_sum < -settings.deadband:
                        step_code = STEP_UP
                        self.offsets[modem] = min(self.offsets[modem] + settings.step, 2047)
                    elif slope_sum > settings.deadband:
                        step_code = STEP_DOWN
                        self.offsets[modem] = max(self.offsets[modem] - settings.step, -2048)
            self.table[page][modem][1] = ((int(seen) << 31) | (int(found[modem]) << 30)
                                          | (step_code << 28) | (self.offsets[modem] & 0xFFF))

        self.page ^= 1
        self.frame_count += 1
        return page
