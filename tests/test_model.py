import math
import re
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import stimulus  # noqa: E402
import upa_model as model  # noqa: E402

WIDTHS = (13, 14, 15, 16)

# largest difference from numpy's float transform, in LSB of each part
TRANSFORM_TOLERANCE = 3


def output_to_bins(re_words, im_words):
    bins = np.empty(model.POINTS, dtype=complex)
    bins[model.bitrev11(np.arange(model.POINTS))] = re_words + 1j * im_words
    return bins


def float_reference(re_words, im_words):
    return np.fft.fft(re_words + 1j * im_words) / model.POINTS


def tone(frequency, amplitude, length, start=0):
    n = np.arange(length) - start
    z = amplitude * np.exp(2j * np.pi * frequency * n / model.POINTS)
    return (np.clip(np.round(z.real), -2048, 2047).astype(np.int64),
            np.clip(np.round(z.imag), -2048, 2047).astype(np.int64))


def map_everything(analyzer, alloc=0, owner=0, mask=0):
    for page in (0, 1):
        for minislot in range(model.MINISLOTS):
            analyzer.write_map(page, minislot, alloc, owner, mask)


# rounding and saturation

def test_rhe_examples():
    assert model.rhe(-3, 1) == -2
    assert model.rhe(-5, 1) == -2
    assert model.rhe(3, 1) == 2
    assert model.rhe(5, 1) == 2
    assert model.rhe(-1, 1) == 0
    assert model.rhe(1, 1) == 0
    assert model.rhe(-6, 2) == -2
    assert model.rhe(-10, 2) == -2
    assert model.rhe(-7, 2) == -2
    assert model.rhe(-9, 2) == -2
    assert model.rhe(-123, 0) == -123
    assert model.rhe(-(1 << 40) - (1 << 9), 10) == -(1 << 30)


def test_rhe_matches_exact_rounding():
    values = np.arange(-300, 301)
    for n in range(0, 6):
        expected = [round(Fraction(int(v), 1 << n)) for v in values]
        assert model.rhe(values, n).tolist() == expected
        assert [model.rhe(int(v), n) for v in values] == expected


def test_sat_and_usat():
    assert model.sat(8191, 14) == 8191
    assert model.sat(8192, 14) == 8191
    assert model.sat(-8192, 14) == -8192
    assert model.sat(-8193, 14) == -8192
    assert model.usat(-1, 16) == 0
    assert model.usat(65536, 16) == 65535
    assert model.sat(np.array([-9000, 0, 9000]), 14).tolist() == [-8192, 0, 8191]
    assert model.usat(np.array([-5, 7, 1 << 30]), 25).tolist() == [0, 7, (1 << 25) - 1]


def test_saturating_sum_is_ordered():
    assert model.saturating_sum([32000, 1000, -1000], 16, True) == 31767
    assert model.saturating_sum([-1000, 32000, 1000], 16, True) == 32000
    assert model.saturating_sum([-32000, -1000, 500], 16, True) == -32268
    assert model.saturating_sum([], 16, True) == 0
    assert model.saturating_sum([60000, 6000], 16, False) == 65535


# tables

def test_window_coefficients_symmetric():
    for select in range(1, 8):
        rolloff = 32 * select
        values = model.window_coefficients(select)
        assert len(values) == rolloff
        assert (values + values[::-1] == 1024).all()
        assert (np.diff(values) >= 0).all()
        assert 0 <= values.min() and values.max() <= 1024
        for k in range(rolloff // 2):
            exact = 1024 * (1 - math.cos(math.pi * (k + 0.5) / rolloff)) / 2
            assert abs(exact - math.floor(exact) - 0.5) > 1e-6


def test_window_matches_generated_table():
    path = ROOT / "rtl" / "upa_window_table.sv"
    if not path.exists():
        pytest.skip("no generated window table")
    rows = re.findall(r"\{3'd(\d+), 7'd(\d+)\}: coefficient = 11'd(\d+);", path.read_text())
    assert len(rows) == sum(16 * select for select in range(1, 8))
    for select, k, value in rows:
        assert model.window_coefficient(int(select), int(k)) == int(value)


def test_twiddle_table():
    for width in WIDTHS:
        cosine, sine = model.twiddle_table(width)
        scale = 2 ** (width - 1)
        for e in range(model.POINTS):
            assert cosine[e] == round(scale * math.cos(2 * math.pi * e / model.POINTS))
            assert sine[e] == round(scale * math.sin(2 * math.pi * e / model.POINTS))
        assert model.twiddle(0, width) == (scale, 0)
    assert model.c8(14) == 5793


# transform

@pytest.mark.parametrize("width", WIDTHS)
def test_transform_random(width):
    rng = np.random.default_rng(width)
    for _ in range(8):
        words = rng.integers(-2048, 2048, (2, model.POINTS)) << (width - 13)
        got = output_to_bins(*model.transform(words[0], words[1], width))
        expected = float_reference(words[0], words[1])
        assert np.abs(got.real - expected.real).max() <= TRANSFORM_TOLERANCE
        assert np.abs(got.imag - expected.imag).max() <= TRANSFORM_TOLERANCE


@pytest.mark.parametrize("frequency", [0, 1, 7, 333, 1023, 1024, 1500, 2047])
def test_transform_tones(frequency):
    width = 14
    i, q = tone(frequency, 2047, model.POINTS)
    words_i, words_q = i << 1, q << 1
    got = output_to_bins(*model.transform(words_i, words_q, width))
    expected = float_reference(words_i, words_q)
    assert np.abs(got - expected).max() <= TRANSFORM_TOLERANCE
    assert np.argmax(np.abs(got)) == frequency


def test_transform_stages_and_batches():
    rng = np.random.default_rng(5)
    words = rng.integers(-4096, 4096, (2, 3, model.POINTS))
    stages = model.transform_stages(words[0], words[1], 14)
    assert len(stages) == 11
    re_words, im_words = model.transform(words[0][1], words[1][1], 14)
    assert (stages[-1][0][1] == re_words).all() and (stages[-1][1][1] == im_words).all()


def test_transform_saturates_at_most_negative():
    re_words = np.full(model.POINTS, (1 << 13) - 1, dtype=np.int64)
    re_words[1024:] = -(1 << 13)
    stage_re, stage_im = model.transform_stages(re_words, np.zeros(model.POINTS, dtype=np.int64), 14)[0]
    assert stage_re[0] == 0
    assert stage_re[1024] == (1 << 13) - 1
    assert model.rotate_minus_j(-(1 << 13), 5, 14) == (5, (1 << 13) - 1)
    assert model.rotate_w8(-(1 << 13), -(1 << 13), 14) == (-(1 << 13), 0)


# front end

def test_front_end_without_rolloff():
    rng = np.random.default_rng(7)
    prefix = 96
    i = rng.integers(-2048, 2048, prefix + model.POINTS)
    q = rng.integers(-2048, 2048, prefix + model.POINTS)
    re_words, im_words = model.front_end(i, q, prefix, 0, 14)
    assert (re_words == i[prefix:] * 2).all()
    assert (im_words == q[prefix:] * 2).all()
    raw_re, _ = model.front_end(i & 0xFFF, q & 0xFFF, prefix, 0, 15)
    assert (raw_re == i[prefix:] * 4).all()


def test_front_end_fold():
    rng = np.random.default_rng(8)
    prefix, select = 300, 7
    rolloff = 32 * select
    i = rng.integers(-2048, 2048, prefix + model.POINTS)
    q = rng.integers(-2048, 2048, prefix + model.POINTS)
    re_words, _ = model.front_end(i, q, prefix, select, 13)
    assert (re_words[:model.POINTS - rolloff] == i[prefix:prefix + model.POINTS - rolloff]).all()
    for k in (0, 1, rolloff // 2, rolloff - 1):
        early = int(i[prefix - rolloff + k])
        late = int(i[prefix + model.POINTS - rolloff + k])
        weight = model.window_coefficient(select, k)
        assert re_words[model.POINTS - rolloff + k] == model.rhe(1024 * late + weight * (early - late), 10)
    assert re_words.min() >= -2048 and re_words.max() <= 2047


def test_front_end_constant_is_unchanged():
    samples = np.full(640 + model.POINTS, -2048)
    re_words, _ = model.front_end(samples, samples, 640, 7, 14)
    assert (re_words == -4096).all()


# frames

def dc_frame(settings, value):
    count = settings.symbols * (settings.prefix + model.POINTS)
    return np.full(count, value), np.full(count, value)


def test_dc_frame_saturates():
    analyzer = model.Analyzer(14)
    map_everything(analyzer)
    analyzer.write_map(0, 0, 1, 7, 0x01)
    settings = model.Settings(prefix=96, rolloff=3, symbols=36, threshold=(1 << 24) - 1, step=9, deadband=0)
    page = analyzer.run_frame(*dc_frame(settings, 2047), settings)
    assert page == 0

    bins_re, bins_im = analyzer.last_bins
    assert (bins_re[:, 0] == 4094).all() and (bins_im[:, 0] == 4094).all()
    assert (bins_re[:, 1:] == 0).all() and (bins_im[:, 1:] == 0).all()
    assert model.bin_terms(4094, 4094, 0, True, 0, 14) == (2095104, 2095104, 65472, 256)

    word = analyzer.bank_word(0, 0)
    assert word >> 63 == 1
    assert (word >> 57) & 0x3F == 7
    assert (word >> 49) & 0xFF == 0x01
    assert (word >> 24) & ((1 << 25) - 1) == (1 << 25) - 1
    assert word & ((1 << 24) - 1) == (1 << 24) - 1
    assert analyzer.bank_word(0, 1) == 0

    assert analyzer.table_word(0, 7, 0) == (65535 << 16) | (36 * 256)
    assert analyzer.table_word(0, 7, 1) == (1 << 31) | (1 << 30) | (2 << 28) | (-9 & 0xFFF)
    assert analyzer.offset(7) == -9
    assert analyzer.table_word(0, 8, 1) == 0
    assert analyzer.table_word_valid(0, 7, 0) and not analyzer.table_word_valid(0, 8, 0)
    assert analyzer.table_word(0, 7, 2) is None and not analyzer.table_word_valid(0, 7, 2)


def tone_frame(settings, frequency, amplitude):
    length = settings.prefix + model.POINTS
    i, q = tone(frequency, amplitude, length, start=settings.prefix)
    return np.tile(i, settings.symbols), np.tile(q, settings.symbols)


@pytest.mark.parametrize("seed, code, after", [(-32, 1, -27), (32, 2, 27), (2, 0, 2)])
def test_tracker_step(seed, code, after):
    analyzer = model.Analyzer(14)
    map_everything(analyzer)
    analyzer.write_map(0, 2, 1, 5, 0x01)
    analyzer.seed(5, seed & 0xFFF)
    settings = model.Settings(prefix=128, rolloff=1, symbols=6, threshold=1000, step=5, deadband=10)
    analyzer.run_frame(*tone_frame(settings, 16, 1000), settings)

    status = analyzer.table_word(0, 5, 1)
    assert status >> 30 == 0b11
    assert (status >> 28) & 3 == code
    assert model.signed(status, 12) == after
    assert analyzer.offset(5) == after
    slope = model.signed(analyzer.table_word(0, 5, 0), 16)
    assert (slope < -10, slope > 10) == (code == 1, code == 2)


def test_tracker_needs_found_burst():
    analyzer = model.Analyzer(14)
    map_everything(analyzer)
    analyzer.write_map(0, 2, 1, 5, 0x01)
    analyzer.seed(5, -32)
    settings = model.Settings(prefix=128, symbols=6, threshold=(1 << 24) - 1, step=5, deadband=10)
    analyzer.run_frame(*tone_frame(settings, 16, 1000), settings)
    assert analyzer.table_word(0, 5, 1) == (1 << 31) | (-32 & 0xFFF)
    assert analyzer.offset(5) == -32


def test_pages_reset_and_stale_field():
    analyzer = model.Analyzer(13)
    assert analyzer.bank_word(0, 0) is None and analyzer.table_word(1, 3, 0) is None
    map_everything(analyzer)
    assert analyzer.bank_word(0, 0) is None
    assert analyzer.bank_word_known(0, 0) == ((1 << 15) - 1) << 49

    settings = model.Settings(symbols=6)
    analyzer.write_map(0, 9, 1, 3, 0xFF)
    frame = dc_frame(settings, 0)
    assert [analyzer.run_frame(*frame, settings) for _ in range(3)] == [0, 1, 0]
    assert analyzer.frame_count == 3
    assert analyzer.table_word_valid(0, 3, 0)

    analyzer.write_map(0, 9, 0, 3, 0xFF)
    analyzer.seed(3, 100)
    analyzer.reset_core()
    assert analyzer.offset(3) == 0 and analyzer.frame_count == 0
    assert analyzer.run_frame(*frame, settings) == 0
    assert analyzer.table_word(0, 3, 0) == 0
    assert not analyzer.table_word_valid(0, 3, 0)
    assert analyzer.table_word(0, 3, 1) == 0


def test_run_frame_refuses_bad_input():
    analyzer = model.Analyzer(14)
    settings = model.Settings(symbols=6)
    with pytest.raises(ValueError):
        analyzer.run_frame(*dc_frame(settings, 0), settings)
    map_everything(analyzer)
    with pytest.raises(ValueError):
        analyzer.run_frame(*dc_frame(settings, 0), model.Settings(prefix=96, rolloff=4))
    with pytest.raises(ValueError):
        analyzer.run_frame(*dc_frame(settings, 0), model.Settings(symbols=5))


def test_accumulators_match_bin_by_bin():
    # replays the frame one bin at a time with read-modify-write semantics
    width = 14
    rng = np.random.default_rng(11)
    analyzer = model.Analyzer(width)
    map_everything(analyzer)
    for minislot in range(model.MINISLOTS):
        analyzer.write_map(1, minislot, int(rng.random() < 0.7), int(rng.integers(0, 40)), int(rng.integers(0, 256)))
    for modem in range(40):
        analyzer.seed(modem, int(rng.integers(-2048, 2048)))
    offsets = [analyzer.offset(modem) for modem in range(model.MODEMS)]

    settings = model.Settings(prefix=200, rolloff=6, symbols=6, threshold=12000, step=7, deadband=3)
    samples = rng.integers(-2048, 2048, (2, settings.symbols * (settings.prefix + model.POINTS)))
    analyzer.run_frame(*dc_frame(settings, 0), settings)
    analyzer.run_frame(samples[0], samples[1], settings)
    bins_re, bins_im = analyzer.last_bins

    signal_sum = [None] * model.MINISLOTS
    pilot_sum = [None] * model.MINISLOTS
    error_sum, slope_sum, seen = {}, {}, set()
    for symbol in range(settings.symbols):
        for word in range(model.POINTS):
            k = model.bitrev11(word)
            minislot, subcarrier = k >> 3, k & 7
            alloc = bool(analyzer.allocated[1, minislot])
            owner = int(analyzer.owner[1, minislot])
            pilot = alloc and bool(analyzer.mask[1, minislot] >> subcarrier & 1)
            k_s = k - 2048 if k >= 1024 else k
            signal, pilot_term, error, slope = model.bin_terms(
                int(bins_re[symbol, word]), int(bins_im[symbol, word]), k_s, pilot, offsets[owner], width)
            if symbol == 0 and subcarrier == 0:
                signal_sum[minislot], pilot_sum[minislot] = signal, pilot_term
            else:
                signal_sum[minislot] = model.usat(signal_sum[minislot] + signal, 25)
                pilot_sum[minislot] = model.usat(pilot_sum[minislot] + pilot_term, 24)
            if pilot:
                if owner not in seen:
                    seen.add(owner)
                    error_sum[owner], slope_sum[owner] = model.usat(error, 16), model.sat(slope, 16)
                else:
                    error_sum[owner] = model.usat(error_sum[owner] + error, 16)
                    slope_sum[owner] = model.sat(slope_sum[owner] + slope, 16)

    for minislot in range(model.MINISLOTS):
        word = analyzer.bank_word(1, minislot)
        assert (word >> 24) & ((1 << 25) - 1) == signal_sum[minislot]
        assert word & ((1 << 24) - 1) == pilot_sum[minislot]

    found = {int(analyzer.owner[1, m]) for m in range(model.MINISLOTS)
             if analyzer.allocated[1, m] and pilot_sum[m] >= settings.threshold}
    assert found and found != seen
    for modem in range(model.MODEMS):
        status = analyzer.table_word(1, modem, 1)
        assert status >> 31 == (modem in seen)
        assert (status >> 30) & 1 == (modem in found)
        if modem in seen:
            assert analyzer.table_word(1, modem, 0) == (error_sum[modem] << 16) | (slope_sum[modem] & 0xFFFF)
        expected = offsets[modem]
        if modem in seen and modem in found:
            if slope_sum[modem] < -settings.deadband:
                expected = min(expected + settings.step, 2047)
            elif slope_sum[modem] > settings.deadband:
                expected = max(expected - settings.step, -2048)
        assert model.signed(status, 12) == expected == analyzer.offset(modem)


# stimulus

def test_xorshift_and_samples():
    generator = stimulus.Xorshift32(1)
    assert [generator.next() for _ in range(3)] == [270369, 67634689, 2647435461]
    with pytest.raises(ValueError):
        stimulus.Xorshift32(0)
    assert stimulus.sample_from_word(0x80000000) == (-2048, 0)
    assert stimulus.sample_from_word(0x7FF7FF00) == (2047, 2047)
    assert stimulus.sample_from_word(0x00180000) == (1, -2048)
    words = stimulus.Xorshift32(99)
    i, q = stimulus.samples(stimulus.Xorshift32(99), 50)
    assert [(int(a), int(b)) for a, b in zip(i, q)] == [stimulus.sample_from_word(words.next()) for _ in range(50)]
