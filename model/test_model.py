"""Tests of the reference model against a floating-point version of its equations."""

import os
import sys
import unittest
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tethys_model as tm  # noqa: E402


# Stimulus

def prototype(taps, gain=4.0):
    """Hamming-windowed sinc lowpass of 8L taps, cut off at fs/16, DC gain 4."""
    length = 8 * taps
    n = np.arange(length) - (length - 1) / 2
    h = np.sinc(n / 8) * np.hamming(length)
    return h * gain / h.sum()


def quantize(h, taps, tap_sign=True):
    return [[int(round((-1) ** (l if tap_sign else 0) * h[8 * l + p] * 2 ** 15))
             for l in range(taps)] for p in range(8)]


def tone(k, amplitude=1000, length=tm.CHIRP_SAMPLES):
    x = amplitude * np.exp(2j * np.pi * (k + 0.5) * np.arange(length) / 8)
    return [(int(round(v.real)), int(round(v.imag))) for v in x]


def noise(rng, amplitude=1000, length=tm.CHIRP_SAMPLES):
    values = rng.integers(-amplitude, amplitude + 1, size=(length, 2))
    return [(int(i), int(q)) for i, q in values]


def as_complex(values):
    return np.array([complex(*v) for v in values])


# Floating-point model

def float_filter_bank(samples, coefficients, taps):
    x = as_complex(samples)
    g = np.array(coefficients, dtype=float) / 2 ** 15
    vectors = len(x) // 8
    m = np.arange(vectors)[:, None, None]
    p = np.arange(8)[None, :, None]
    l = np.arange(taps)[None, None, :]
    index = 8 * (m - l) + 7 - p
    taken = np.where(index >= 0, x[np.clip(index, 0, None)], 0)
    v = 16 * np.sum(g[None, :, :] * taken, axis=2)
    w = v * np.exp(1j * np.pi * np.arange(8) / 8)
    kernel = np.exp(2j * np.pi * np.outer(np.arange(8), np.arange(8)) / 8)
    bins = 0.5 * w @ kernel.T
    return bins * ((-1.0) ** np.arange(vectors))[:, None]


def float_channel(bins, band, weight_a, weight_b, start, step, profile=None):
    k = 2 * band + 1
    a = complex(*weight_a) / 2 ** 15
    b = complex(*weight_b) / 2 ** 15
    c = bins[:, k] - a * bins[:, k - 1] - b * bins[:, (k + 1) % 8]
    # The rotator's 10-bit index is taken from the model: the table step is a
    # design choice, and here we check the arithmetic around it.
    index = np.array([tm.rotator_index(tm.rotator_phase(start, m, step)) for m in range(len(c))])
    y = c * np.exp(-2j * np.pi * index / 1024) * 32767 / 2 ** 17
    if profile is not None:
        y = y - as_complex(profile)
    return y


# Block helpers

def configure(demux, coefficients, offset_step=(0,) * 4, chirp_step=(0,) * 4, start_phase=(0,) * 4,
              weights=None):
    for p, row in enumerate(coefficients):
        for l, g in enumerate(row):
            demux.write(tm.COEFFICIENT + 8 * l + p, g & 0xFFFF)
    for band in range(4):
        demux.write(tm.OFFSET_STEP + band, offset_step[band])
        demux.write(tm.CHIRP_STEP + band, chirp_step[band])
        demux.write(tm.START_PHASE + band, start_phase[band])
    if weights is not None:
        for channel, (a, b) in enumerate(weights):
            demux.write(tm.WEIGHT_A + 2 * channel, tm.pack_sample(a))
            demux.write(tm.WEIGHT_B + 2 * channel, tm.pack_sample(b))


def feed(demux, data, samples=tm.CHIRP_SAMPLES):
    """Round-robin samples of the receivers in data, a dict of sample lists."""
    for n in range(samples):
        for rx, values in data.items():
            demux.sample(rx, *values[n])


def records(words):
    """Split stream words into records of 128 samples, checking tlast."""
    assert len(words) % 64 == 0
    result = []
    for start in range(0, len(words), 64):
        record = []
        for offset, (data, last) in enumerate(words[start:start + 64]):
            assert last == (offset == 63)
            record.append(tm.unpack_sample(data & 0xFFFFFFFF))
            record.append(tm.unpack_sample(data >> 32))
        result.append(record)
    return result


def rng_weights(rng):
    values = rng.integers(-6000, 6001, size=(16, 2, 2))
    return [((int(a[0]), int(a[1])), (int(b[0]), int(b[1]))) for a, b in values]


PLAIN = quantize(prototype(4), 4)


class ArithmeticTest(unittest.TestCase):

    def test_rounding_half_up(self):
        self.assertEqual(tm.rnd(5, 1), 3)
        self.assertEqual(tm.rnd(-5, 1), -2)
        self.assertEqual(tm.rnd(3, 1), 2)
        self.assertEqual(tm.rnd(-3, 1), -1)
        self.assertEqual(tm.rnd(-7, 0), -7)
        self.assertEqual(tm.rnd((1 << 16) + (1 << 15), 16), 2)
        self.assertEqual(tm.rnd(-(1 << 15), 16), 0)
        self.assertEqual(tm.rnd(-(1 << 15) - 1, 16), -1)

    def test_saturation(self):
        self.assertEqual(tm.sat(32768, 16), 32767)
        self.assertEqual(tm.sat(-32769, 16), -32768)
        self.assertEqual(tm.sat(-32768, 16), -32768)
        self.assertEqual(tm.rs((131071 << 15, -(131073 << 15)), 15, 18), (131071, -131072))

    def test_branch_offsets(self):
        for p, (real, imaginary) in enumerate(tm.PHASE_OFFSET):
            self.assertEqual(real, round(2 ** 15 * np.cos(np.pi * p / 8)))
            self.assertEqual(imaginary, round(2 ** 15 * np.sin(np.pi * p / 8)))
        self.assertEqual(tm.phase_offset((-32768, 32767), 0), (-32768, 32767))
        self.assertEqual(tm.phase_offset((-7, 9), 4), (-9, -7))
        self.assertEqual(tm.phase_offset((5, -32768), 4), (32767, 5))

    def test_sign_correction(self):
        bins = [(-131072, 131071)] * 8
        self.assertEqual(tm.sign_correct(bins, 6), bins)
        self.assertEqual(tm.sign_correct(bins, 7), [(131071, -131071)] * 8)

    def test_fft_equals_radix2(self):
        # Exact sums with one rounding, so a radix-2 split whose only
        # nontrivial twiddle sits in its last stage gives the same bins.
        def radix2(w):
            def dft4(x):
                a = [(x[0][0] + x[2][0], x[0][1] + x[2][1]), (x[0][0] - x[2][0], x[0][1] - x[2][1])]
                b = [(x[1][0] + x[3][0], x[1][1] + x[3][1]), (x[1][0] - x[3][0], x[1][1] - x[3][1])]
                jb = (-b[1][1], b[1][0])
                return [
                    (a[0][0] + b[0][0], a[0][1] + b[0][1]),
                    (a[1][0] + jb[0], a[1][1] + jb[1]),
                    (a[0][0] - b[0][0], a[0][1] - b[0][1]),
                    (a[1][0] - jb[0], a[1][1] - jb[1]),
                ]
            even = dft4(w[0::2])
            odd = dft4(w[1::2])
            bins = []
            for k in range(8):
                turned = tm.multiply(odd[k % 4], tm.TWIDDLE[k])
                total = ((even[k % 4][0] << 15) + turned[0], (even[k % 4][1] << 15) + turned[1])
                bins.append(tm.rs(total, 16, 18))
            return bins

        rng = np.random.default_rng(1)
        for _ in range(300):
            w = [tuple(int(v) for v in pair) for pair in rng.integers(-32768, 32768, size=(8, 2))]
            self.assertEqual(tm.fft8(w), radix2(w))
        self.assertEqual(radix2([(-32768, -32768)] * 8)[0], (-131072, -131072))
        self.assertEqual(tm.fft8([(-32768, -32768)] * 8)[0], (-131072, -131072))

    def test_canceller(self):
        bins = [(0, 0)] * 8
        bins[3] = (100, -100)
        bins[2] = (3, 0)
        bins[4] = (0, 5)
        self.assertEqual(tm.cancel(bins, 1, (0, 0), (0, 0)), (100, -100))
        # 100 - 0.5 * 3 = 98.5 rounds up, -100 - 0.5 * 5 = -102.5 rounds up
        self.assertEqual(tm.cancel(bins, 1, (16384, 0), (0, 16384)), (101, -100))
        self.assertEqual(tm.cancel(bins, 1, (16384, 0), (16384, 0)), (99, -102))
        bins = [(0, 0)] * 8
        bins[7] = (131071, 0)
        bins[0] = (-131072, 0)
        self.assertEqual(tm.cancel(bins, 3, (0, 0), (32767, 0)), (131071, 0))

    def test_coupling(self):
        self.assertEqual(tm.couple((-32768, 32767), (1, -1), True), (-32768, 32767))
        self.assertEqual(tm.couple((-32768, 32767), (1, -1), False), (-32768, 32767))
        self.assertEqual(tm.couple((10, 20), (-5, 30), True), (15, -10))

    def test_record_layout(self):
        self.assertEqual(tm.record_address(0, 0, 0), (0, 0, 0))
        self.assertEqual(tm.record_address(1, 9, 5), (3, 66, 1))
        self.assertEqual(tm.record_address(0, 15, 127), (1, 511, 1))
        self.assertEqual(tm.pack_sample((-1, 2)), 0x0002FFFF)
        self.assertEqual(tm.unpack_sample(0x8000FFFF), (-1, -32768))


class RotatorTest(unittest.TestCase):

    def test_known_values(self):
        self.assertEqual(len(tm.QUARTER_WAVE), 257)
        self.assertEqual(tm.QUARTER_WAVE[0], 0)
        self.assertEqual(tm.QUARTER_WAVE[64], 12539)
        self.assertEqual(tm.QUARTER_WAVE[128], 23170)
        self.assertEqual(tm.QUARTER_WAVE[256], 32767)
        self.assertEqual(tm.sine_cosine(0), (0, 32767))
        self.assertEqual(tm.sine_cosine(256), (32767, 0))
        self.assertEqual(tm.sine_cosine(512), (0, -32767))
        self.assertEqual(tm.sine_cosine(768), (-32767, 0))
        self.assertEqual(tm.sine_cosine(128), (23170, 23170))

    def test_table_symmetry(self):
        for index in range(1024):
            sine, cosine = tm.sine_cosine(index)
            angle = 2 * np.pi * index / 1024
            self.assertLessEqual(abs(sine - 32767 * np.sin(angle)), 0.5)
            self.assertLessEqual(abs(cosine - 32767 * np.cos(angle)), 0.5)
            self.assertEqual(tm.sine_cosine((index + 512) % 1024), (-sine, -cosine))
            self.assertEqual(tm.sine_cosine((index + 256) % 1024), (cosine, -sine))
            self.assertEqual(tm.sine_cosine((1024 - index) % 1024), (-sine, cosine))

    def test_index(self):
        self.assertEqual(tm.rotator_index(0), 0)
        self.assertEqual(tm.rotator_index((1 << 13) - 1), 0)
        self.assertEqual(tm.rotator_index(1 << 13), 1)
        self.assertEqual(tm.rotator_index((1 << 24) - (1 << 13)), 0)
        self.assertEqual(tm.rotator_index(1 << 22), 256)
        self.assertEqual(tm.rotator_phase(0xFFFFFF, 127, 0xFFFFFF), (0xFFFFFF * 128) % (1 << 24))

    def test_rotation(self):
        self.assertEqual(tm.rotate((131071, 0), 0, 32767), (32767, 0))
        self.assertEqual(tm.rotate((-131072, 0), 0, 32767), (-32767, 0))
        self.assertEqual(tm.rotate((131071, 131071), -23170, 23170), (0, 32767))
        self.assertEqual(tm.rotate((131071, -131072), 23170, 23170), (0, -32768))
        self.assertEqual(tm.rotate((4, 0), 32767, 0), (0, -1))


class FilterBankTest(unittest.TestCase):

    # Worst other bin against the tone's own bin, 8L-tap Hamming prototype,
    # 1000 LSB tone, band samples m >= L. Measured 36.2, 50.4 and 56.5 dB.
    REJECTION_DB = {3: 36.0, 4: 50.0, 5: 56.0}

    def band_levels(self, coefficients, taps):
        levels = np.zeros((8, 8))
        for k in range(8):
            bins = np.array([[complex(*b) for b in v] for v in tm.filter_bank(tone(k), coefficients, taps)])
            levels[k] = np.sqrt(np.mean(np.abs(bins[taps:]) ** 2, axis=0))
        return levels

    def separates(self, coefficients, taps):
        levels = self.band_levels(coefficients, taps)
        own = np.diag(levels)
        others = levels[~np.eye(8, dtype=bool)].reshape(8, 7)
        return bool(np.all(20 * np.log10(others.max(axis=1) / own) <= -self.REJECTION_DB[taps]))

    def test_float_agreement(self):
        # Worst case the roundings of v, w and X and the rounded P and T tables
        # reach about 14 LSB of a bin. On full-scale noise we measured at most
        # 2.4 LSB, 0.65 LSB rms and no bias.
        rng = np.random.default_rng(2)
        for taps in (3, 4, 5):
            coefficients = quantize(prototype(taps), taps)
            samples = noise(rng, 2047)
            exact = np.array([[complex(*b) for b in v] for v in tm.filter_bank(samples, coefficients, taps)])
            error = exact - float_filter_bank(samples, coefficients, taps)
            parts = np.concatenate([error.real.ravel(), error.imag.ravel()])
            self.assertLessEqual(np.abs(parts).max(), 3.0, taps)
            self.assertLess(abs(parts.mean()), 0.05, taps)
            self.assertLess(np.sqrt(np.mean(parts ** 2)), 1.0, taps)

    def test_band_separation(self):
        for taps in (3, 4, 5):
            coefficients = quantize(prototype(taps), taps)
            self.assertTrue(self.separates(coefficients, taps), taps)
            self.assertLessEqual(max(sum(abs(g) for g in row) for row in coefficients), 2 ** 15)
        levels = self.band_levels(PLAIN, 4)
        # 1000 LSB at 16 times the input scale, halved by the FFT, DC gain 4
        np.testing.assert_allclose(np.diag(levels), 32000, rtol=1e-3)

    def test_fails_without_tap_sign(self):
        self.assertFalse(self.separates(quantize(prototype(4), 4, tap_sign=False), 4))
        levels = self.band_levels(quantize(prototype(4), 4, tap_sign=False), 4)
        relative = levels[3] / self.band_levels(PLAIN, 4)[3, 3]
        self.assertAlmostEqual(relative[2], 0.43, delta=0.01)
        self.assertAlmostEqual(relative[4], 0.43, delta=0.01)
        self.assertLess(relative[3], 0.01)

    def test_fails_with_wrong_branch_offset(self):
        conjugate = tuple((real, -imaginary) for real, imaginary in tm.PHASE_OFFSET)
        with mock.patch.object(tm, "PHASE_OFFSET", conjugate):
            self.assertFalse(self.separates(PLAIN, 4))
            levels = self.band_levels(PLAIN, 4)
        self.assertEqual(list(levels.argmax(axis=1)), [1, 2, 3, 4, 5, 6, 7, 0])

    def test_history_zeroed_between_chirps(self):
        rng = np.random.default_rng(3)
        first, second = noise(rng), noise(rng)
        demux = tm.Demux()
        configure(demux, PLAIN)
        demux.write(tm.RX_ENABLE, 0x1)
        for data in (first, second):
            demux.strobe()
            feed(demux, {0: data})
        fresh = tm.Demux()
        configure(fresh, PLAIN)
        fresh.write(tm.RX_ENABLE, 0x1)
        fresh.strobe()
        feed(fresh, {0: second})
        self.assertEqual(demux.stream[256:], fresh.stream)


class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        demux = tm.Demux()
        expected = {tm.ID: 0x54440003, tm.RX_ENABLE: 0, tm.CHIRP_CONTROL: 1, tm.COUPLING_ENABLE: 0,
                    tm.STATUS: 0, tm.CHIRP_COUNT: 0, tm.SHORT_COUNT: 0, tm.OVERRUN_COUNT: 0,
                    tm.COEFFICIENT + 31: 0, tm.WEIGHT_B + 30: 0, tm.START_PHASE + 3: 0, tm.SATURATION: 0, tm.IQ_SWAP: 0,
                    0x000A: 0}
        for address, value in expected.items():
            self.assertEqual(demux.read(address), value, hex(address))
        self.assertIsNone(demux.read(tm.PROFILE))

    def test_fields(self):
        demux = tm.Demux(taps=3)
        demux.write(tm.ID, 0)
        demux.write(tm.STATUS, 0xFF)
        demux.write(tm.RX_ENABLE, 0xFFFFFFFF)
        demux.write(tm.COEFFICIENT + 8 * 2 + 7, 0x1234FFFF)
        demux.write(tm.COEFFICIENT + 8 * 3, 0x7FFF)
        demux.write(tm.WEIGHT_B + 2 * 15, 0x80007FFF)
        demux.write(tm.CHIRP_STEP + 2, 0xFFFFFFFF)
        demux.write(tm.PROFILE + 128 * 15 + 127, 0x0001FFFE)
        demux.write(0x2000, 5)
        self.assertEqual(demux.read(tm.ID), 0x54440003)
        self.assertEqual(demux.read(tm.STATUS), 0)
        self.assertEqual(demux.read(tm.RX_ENABLE), 0xF)
        self.assertEqual(demux.read(tm.COEFFICIENT + 8 * 2 + 7), 0xFFFF)
        self.assertEqual(demux.coefficients[7][2], -1)
        self.assertEqual(demux.read(tm.COEFFICIENT + 8 * 3), 0)
        self.assertEqual(demux.weight_b[15], (32767, -32768))
        self.assertEqual(demux.read(tm.CHIRP_STEP + 2), 0xFFFFFF)
        self.assertEqual(demux.read(tm.PROFILE + 128 * 15 + 127), 0x0001FFFE)
        self.assertEqual(demux.read(0x2000), 0)

    def test_counters(self):
        demux = tm.Demux()
        demux.write(tm.RX_ENABLE, 0x1)
        for _ in range(3):
            demux.strobe()
        self.assertEqual(demux.counters, {"chirp": 3, "short": 2, "overrun": 0})
        demux.write(tm.SHORT_COUNT, 0x1234)
        self.assertEqual(demux.read(tm.SHORT_COUNT), 0)
        self.assertEqual(demux.read(tm.CHIRP_COUNT), 3)
        demux.short_count = 0xFFFF
        demux.chirp_count = 0xFFFF
        demux.strobe()
        self.assertEqual(demux.counters, {"chirp": 0, "short": 0xFFFF, "overrun": 0})

    def test_core_reset(self):
        demux = tm.Demux()
        demux.write(tm.PROFILE + 5, 7)
        demux.write(tm.RX_ENABLE, 0x3)
        demux.write(tm.OFFSET_STEP, 99)
        demux.strobe()
        demux.reset()
        self.assertEqual(demux.read(tm.PROFILE + 5), 7)
        self.assertEqual(demux.read(tm.RX_ENABLE), 0)
        self.assertEqual(demux.read(tm.OFFSET_STEP), 0)
        self.assertEqual(demux.read(tm.CHIRP_CONTROL), 1)
        self.assertEqual(demux.counters, {"chirp": 0, "short": 0, "overrun": 0})

    def test_arguments_checked(self):
        demux = tm.Demux()
        with self.assertRaises(ValueError):
            demux.sample(0, 2048, 0)
        with self.assertRaises(ValueError):
            demux.sample(4, 0, 0)
        with self.assertRaises(ValueError):
            demux.write(tm.RX_ENABLE, -1)
        with self.assertRaises(ValueError):
            tm.Demux(taps=6)


class SaturationTest(unittest.TestCase):

    def clamped(self, call, *arguments):
        clamp = tm.Clamp()
        result = call(*arguments, clamp=clamp)
        return result, clamp.hit

    def test_in_range_sets_nothing(self):
        for value in (32767, -32768, 0, -1):
            self.assertEqual(self.clamped(tm.sat, value, 16), (value, False))
        self.assertEqual(self.clamped(tm.sat, 32768, 16), (32767, True))
        self.assertEqual(self.clamped(tm.sat, -32769, 16), (-32768, True))
        self.assertEqual(self.clamped(tm.rs, (131071 << 15, -(131072 << 15)), 15, 18), ((131071, -131072), False))
        # 131071.5 rounds up to 131072, which is out of range
        self.assertEqual(self.clamped(tm.rs, ((131071 << 15) + (1 << 14), 0), 15, 18), ((131071, 0), True))

    def test_front_end(self):
        taps = [(2047, 0), (2047, 0), (0, 0)]
        self.assertEqual(self.clamped(tm.polyphase_sum, taps, [32767, 32767, 0]), ((32767, 0), True))
        self.assertEqual(self.clamped(tm.polyphase_sum, taps, [16384, 16384, 0]), ((32752, 0), False))
        # -(-32768) of branch 4 clamps at the phase offset only
        low = [(0, -2048), (0, -2048), (0, 0)]
        value, hit = self.clamped(tm.polyphase_sum, low, [16384, 16384, 0])
        self.assertEqual((value, hit), ((0, -32768), False))
        self.assertEqual(self.clamped(tm.phase_offset, value, 4), ((32767, 0), True))
        self.assertEqual(self.clamped(tm.phase_offset, value, 0), ((0, -32768), False))
        self.assertEqual(self.clamped(tm.fft8, [(32767, -32768)] * 8)[1], False)
        self.assertEqual(self.clamped(tm.fft8, [(0, -32768)] * 8)[0][0], (0, -131072))
        bins = [(0, -131072)] + [(0, 0)] * 7
        self.assertEqual(self.clamped(tm.sign_correct, bins, 2), (bins, False))
        self.assertEqual(self.clamped(tm.sign_correct, bins, 3)[1], True)

    def test_fft_rounding(self):
        # Bin 1 takes every branch at its best corner of the square
        branches = []
        for p in range(8):
            real, imaginary = tm.TWIDDLE[p]
            branches.append((32767 if real > 0 else -32768 if real < 0 else 0,
                             -32768 if imaginary > 0 else 32767 if imaginary < 0 else 0))
        bins, hit = self.clamped(tm.fft8, branches)
        self.assertTrue(hit)
        self.assertEqual(bins[1][0], 131071)

    def test_later_stages(self):
        bins = [(0, 0)] * 8
        bins[1] = (100000, 100000)
        bins[0] = (40000, 0)
        self.assertEqual(self.clamped(tm.cancel, bins, 0, (0, 0), (0, 0)), ((100000, 100000), False))
        self.assertEqual(self.clamped(tm.cancel, bins, 0, (-32768, 0), (0, 0)), ((131071, 100000), True))
        # 100000 * sqrt(2) / 4 turned onto an axis
        self.assertEqual(self.clamped(tm.rotate, (100000, 100000), 0, 32767), ((24999, 24999), False))
        self.assertEqual(self.clamped(tm.rotate, (100000, 100000), 23170, 23170), ((32767, 0), True))
        self.assertEqual(self.clamped(tm.couple, (0, 0), (-32768, 5), False), ((0, 0), False))
        self.assertEqual(self.clamped(tm.couple, (0, 0), (-32768, 5), True), ((32767, -5), True))
        self.assertEqual(self.clamped(tm.couple, (-1, 0), (-32768, 5), True), ((32767, -5), False))

    def vector(self, demux, receiver, values):
        for sample in values:
            demux.sample(receiver, *sample)

    def test_flags_per_stage_and_receiver(self):
        # One vector per receiver: branch 0 (the eighth sample) at full scale
        # twice in a row clamps the polyphase sum when its two taps are 1.
        demux = tm.Demux(taps=3)
        for p in range(8):
            demux.write(tm.COEFFICIENT + p, 32767)
        demux.write(tm.COEFFICIENT + 8, 32767)
        demux.write(tm.RX_ENABLE, 0xF)
        demux.strobe()
        impulse = [(0, 0)] * 7 + [(2047, 0)]
        self.vector(demux, 2, impulse)
        self.assertEqual(demux.read(tm.SATURATION), 0)
        self.vector(demux, 2, impulse)
        self.assertEqual(demux.read(tm.SATURATION), 1 << 2)

        # Channel 4r (bin 1) of receiver 1 or 3, from tones in bins 1 and 2
        demux.write(tm.COEFFICIENT + 8, 0)
        demux.write(tm.SATURATION, 0xFFFFFFFF)

        def stage_flags(receiver, band=1, **writes):
            for address, data in writes.get("writes", []):
                demux.write(address, data)
            demux.write(tm.SATURATION, 0xFFFF)
            demux.strobe()
            self.vector(demux, receiver, tone(band, amplitude=1800)[:64])
            for address, data in writes.get("undo", []):
                demux.write(address, data)
            return demux.read(tm.SATURATION)

        self.assertEqual(stage_flags(1), 0)
        big = tm.pack_sample((-32768, -32768))
        self.assertEqual(stage_flags(1, band=2), 0)
        self.assertEqual(stage_flags(1, band=2, writes=[(tm.WEIGHT_B + 2 * 4, big)],
                                     undo=[(tm.WEIGHT_B + 2 * 4, 0)]), 1 << 4 + 1)
        for m in range(128):
            demux.write(tm.PROFILE + 128 * 4 + m, tm.pack_sample((-32768, -32768)))
        self.assertEqual(stage_flags(1), 0)
        self.assertEqual(stage_flags(1, writes=[(tm.COUPLING_ENABLE, 1 << 4)], undo=[(tm.COUPLING_ENABLE, 0)]),
                         1 << 12 + 1)
        flags = stage_flags(3, band=2, writes=[(tm.WEIGHT_B + 2 * 12, big), (tm.START_PHASE, 0x200000),
                                               (tm.CHIRP_CONTROL, 1)])
        self.assertEqual(flags & ~(1 << 4 + 3 | 1 << 8 + 3), 0)
        self.assertTrue(flags & 1 << 8 + 3 or flags & 1 << 4 + 3)

    def test_dropped_samples_set_nothing(self):
        demux = tm.Demux(taps=3)
        demux.write(tm.COEFFICIENT, 32767)
        demux.write(tm.COEFFICIENT + 8, 32767)
        demux.write(tm.RX_ENABLE, 0x1)
        demux.strobe()
        impulse = [(0, 0)] * 7 + [(2047, 0)]
        for _ in range(2):
            self.vector(demux, 1, impulse)
        self.assertEqual(demux.read(tm.SATURATION), 0)
        self.vector(demux, 0, [(0, 0)] * 1024)
        for _ in range(2):
            self.vector(demux, 0, impulse)
        self.assertEqual(demux.read(tm.SATURATION), 0)

    def test_write_one_to_clear_and_reset(self):
        demux = tm.Demux()
        demux.saturation = 0xA5C3
        demux.write(tm.SATURATION, 0)
        demux.write(tm.SATURATION, 0xFFFF0000)
        self.assertEqual(demux.read(tm.SATURATION), 0xA5C3)
        demux.write(tm.SATURATION, 0x0F01)
        self.assertEqual(demux.read(tm.SATURATION), 0xA0C2)
        demux.write(tm.RX_ENABLE, 1)
        self.assertEqual(demux.read(tm.SATURATION), 0xA0C2)
        demux.reset()
        self.assertEqual(demux.read(tm.SATURATION), 0)
        self.assertEqual(demux.read(tm.ID), 0x54440003)


class ChirpTest(unittest.TestCase):

    def setUp(self):
        self.rng = np.random.default_rng(4)
        self.steps = dict(offset_step=(0x012345, 0xFEDCBA, 0x400000, 0x000100),
                          chirp_step=(0x00A000, 0x123456, 0xFFF000, 0x800001),
                          start_phase=(0x000000, 0x3FFFFF, 0xABCDEF, 0x100000))

    def block(self, **options):
        demux = tm.Demux(**options)
        configure(demux, PLAIN, **self.steps)
        return demux

    def chirp(self, receivers=range(4)):
        return {rx: noise(self.rng) for rx in receivers}

    def test_full_path_against_float(self):
        demux = tm.Demux(taps=4)
        weights = rng_weights(self.rng)
        configure(demux, PLAIN, weights=weights, **self.steps)
        profile = {}
        for channel in (0, 5, 10, 15):
            values = self.rng.integers(-3000, 3001, size=(128, 2))
            profile[channel] = [(int(i), int(q)) for i, q in values]
            for m, value in enumerate(profile[channel]):
                demux.write(tm.PROFILE + 128 * channel + m, tm.pack_sample(value))
        demux.write(tm.COUPLING_ENABLE, 1 << 0 | 1 << 5 | 1 << 10 | 1 << 15)
        demux.write(tm.RX_ENABLE, 0xF)

        chirps = [self.chirp(), self.chirp()]
        for data in chirps:
            demux.strobe()
            feed(demux, data)
        demux.finish()
        streamed = records(demux.stream)
        self.assertEqual(len(streamed), 32)

        errors = []
        for number, data in enumerate(chirps):
            for rx in range(4):
                bins = float_filter_bank(data[rx], PLAIN, 4)
                for band in range(4):
                    channel = 4 * rx + band
                    start = (self.steps["start_phase"][band] + number * self.steps["chirp_step"][band]) % (1 << 24)
                    expected = float_channel(bins, band, *weights[channel], start,
                                             self.steps["offset_step"][band], profile.get(channel))
                    errors.append(as_complex(streamed[16 * number + channel]) - expected)
        errors = np.concatenate(errors)
        parts = np.concatenate([errors.real, errors.imag])
        # Bin errors of up to 3 LSB, carried through weights of up to 0.26
        # and quartered by the rotator, plus its own rounding. Measured 0.99.
        self.assertLessEqual(np.abs(parts).max(), 1.5)
        self.assertLess(abs(parts.mean()), 0.05)

    def test_record_order_and_last(self):
        demux = self.block()
        demux.write(tm.RX_ENABLE, 0x5)
        data = self.chirp((0, 2))
        demux.strobe()
        feed(demux, data)
        self.assertEqual(len(demux.stream), 512)
        self.assertEqual([i for i, (_, last) in enumerate(demux.stream) if last], list(range(63, 512, 64)))

        streamed = records(demux.stream)
        for position, channel in enumerate((0, 1, 2, 3, 8, 9, 10, 11)):
            rx, band = divmod(channel, 4)
            bins = tm.filter_bank(data[rx], PLAIN, 4)
            for m in (0, 1, 126, 127):
                value = tm.cancel(bins[m], band, (0, 0), (0, 0))
                phase = tm.rotator_phase(self.steps["start_phase"][band], m, self.steps["offset_step"][band])
                value = tm.rotate(value, *tm.sine_cosine(tm.rotator_index(phase)))
                self.assertEqual(streamed[position][m], value)
        word, _ = demux.stream[0]
        self.assertEqual(word, tm.pack_word(streamed[0][0], streamed[0][1]))
        self.assertEqual(tm.pack_word((1, -2), (-32768, 32767)), 0x7FFF8000FFFE0001)

    def test_short_chirp(self):
        demux = self.block()
        demux.write(tm.RX_ENABLE, 0x3)
        demux.strobe()
        feed(demux, self.chirp((0, 1)), samples=500)
        self.assertEqual(demux.read(tm.STATUS), 0x3 | tm.WRITING << 4)
        demux.strobe()
        self.assertEqual(demux.counters["short"], 1)
        self.assertEqual(demux.stream, [])

        # A receiver one sample short is still short
        data = self.chirp((0, 1))
        feed(demux, {0: data[0]})
        feed(demux, {1: data[1]}, samples=1023)
        demux.strobe()
        self.assertEqual(demux.counters, {"chirp": 3, "short": 2, "overrun": 0})
        self.assertEqual(demux.stream, [])

        # The next complete chirp gets bank 0 again, freed at its first vector
        data = self.chirp((0, 1))
        feed(demux, data)
        self.assertEqual(len(demux.stream), 512)
        self.assertEqual(demux.read(tm.STATUS), 0x3)

        # Samples past the 1024th are dropped
        demux.sample(0, 1, 1)
        self.assertEqual(demux.count[0], 1024)

    def test_short_chirp_between_complete_ones(self):
        chirps = [self.chirp(), self.chirp(), self.chirp()]
        demux = self.block(unlimited_consumer=False)
        demux.write(tm.RX_ENABLE, 0xF)
        demux.strobe()
        feed(demux, chirps[0])
        demux.strobe()
        feed(demux, chirps[1], samples=700)
        self.assertEqual(demux.read(tm.STATUS), 0xF | tm.STREAMING << 4 | tm.WRITING << 6)
        demux.strobe()
        feed(demux, chirps[2])
        self.assertEqual(demux.read(tm.STATUS), 0xF | tm.STREAMING << 4 | tm.FULL << 6)
        self.assertEqual(demux.consume(5000), 2048)
        self.assertEqual(demux.read(tm.STATUS), 0xF)

        reference = self.block()
        reference.write(tm.RX_ENABLE, 0xF)
        for number, data in enumerate(chirps):
            reference.strobe()
            feed(reference, data, samples=700 if number == 1 else 1024)
        self.assertEqual(demux.stream, reference.stream)
        self.assertEqual(demux.counters, {"chirp": 3, "short": 1, "overrun": 0})

    def test_overrun_keeps_phases(self):
        chirps = [self.chirp(), self.chirp(), self.chirp(), self.chirp()]
        demux = self.block(unlimited_consumer=False)
        demux.write(tm.RX_ENABLE, 0xF)
        for data in chirps[:3]:
            demux.strobe()
            feed(demux, data)
        self.assertEqual(demux.counters["overrun"], 1)
        self.assertEqual(len(demux.stream), 1024)
        self.assertEqual(demux.consume(1500), 1500)
        self.assertEqual(demux.read(tm.STATUS) >> 4, tm.STREAMING << 2)
        demux.consume(548)
        demux.strobe()
        feed(demux, chirps[3])
        demux.finish()
        demux.consume(1024)

        reference = self.block()
        reference.write(tm.RX_ENABLE, 0xF)
        for data in chirps:
            reference.strobe()
            feed(reference, data)
        expected = reference.stream[:2048] + reference.stream[3072:]
        self.assertEqual(demux.stream, expected)
        self.assertEqual(demux.counters, {"chirp": 4, "short": 0, "overrun": 1})

    def test_empty_chirps(self):
        demux = self.block()
        demux.strobe()
        feed(demux, self.chirp())
        demux.strobe()
        self.assertEqual(demux.counters, {"chirp": 2, "short": 0, "overrun": 0})

        # Enabled but fewer than eight samples: short, and no bank is taken
        demux.write(tm.RX_ENABLE, 0x1)
        demux.strobe()
        feed(demux, self.chirp((0,)), samples=7)
        demux.strobe()
        self.assertEqual(demux.counters, {"chirp": 4, "short": 1, "overrun": 0})
        self.assertEqual(demux.read(tm.STATUS), 0x1)
        self.assertEqual(demux.stream, [])

    def test_restart_between_frames(self):
        frame = [self.chirp((1, 3)) for _ in range(3)]
        demux = self.block()
        demux.write(tm.RX_ENABLE, 0xA)
        for restart in (True, False, True):
            if restart:
                demux.write(tm.CHIRP_CONTROL, 1)
            for data in frame:
                demux.strobe()
                feed(demux, data)
        self.assertEqual(len(demux.stream), 3 * 3 * 512)
        first, second, third = (demux.stream[i:i + 1536] for i in range(0, 4608, 1536))
        self.assertEqual(first, third)
        self.assertNotEqual(first, second)

    def test_strobe_after_last_sample(self):
        # A quarter-turn chirp step turns every sample of the second chirp,
        # m = 127 included, by exactly -90 degrees against the first.
        data = self.chirp()
        self.steps["chirp_step"] = (1 << 22,) * 4
        demux = self.block()
        demux.write(tm.RX_ENABLE, 0xF)
        for _ in range(2):
            demux.strobe()
            feed(demux, data)
        first, second = records(demux.stream[:1024]), records(demux.stream[1024:])
        for channel in range(16):
            for m in range(128):
                i, q = first[channel][m]
                self.assertLessEqual(abs(second[channel][m][0] - q), 1)
                self.assertLessEqual(abs(second[channel][m][1] + i), 1)

    def test_enables_latched_with_bank(self):
        chirps = [self.chirp((0, 1)), self.chirp()]
        demux = self.block(unlimited_consumer=False)
        demux.write(tm.RX_ENABLE, 0x3)
        demux.strobe()
        demux.write(tm.RX_ENABLE, 0xF)
        feed(demux, chirps[0])
        self.assertEqual(demux.read(tm.STATUS) & 0xF, 0x3)
        demux.consume(100)
        demux.strobe()
        feed(demux, chirps[1])
        demux.consume(2000)
        self.assertEqual(len(demux.stream), 512 + 1024)

        reference = self.block()
        reference.write(tm.RX_ENABLE, 0x3)
        reference.strobe()
        feed(reference, chirps[0])
        reference.write(tm.RX_ENABLE, 0xF)
        reference.strobe()
        feed(reference, chirps[1])
        self.assertEqual(demux.stream, reference.stream)

    def test_last_chirp_streams_without_strobe(self):
        demux = self.block()
        demux.write(tm.RX_ENABLE, 0x8)
        demux.strobe()
        feed(demux, self.chirp((3,)))
        self.assertEqual(len(demux.finish()), 256)
        self.assertEqual(demux.read(tm.STATUS), 0x8)

    def test_profile_must_be_written(self):
        demux = self.block()
        demux.write(tm.RX_ENABLE, 0x1)
        demux.write(tm.COUPLING_ENABLE, 0x2)
        demux.strobe()
        with self.assertRaises(ValueError):
            feed(demux, self.chirp((0,)), samples=8)

    def test_other_taps(self):
        for taps in (3, 5):
            demux = tm.Demux(taps=taps)
            coefficients = quantize(prototype(taps), taps)
            configure(demux, coefficients)
            demux.write(tm.RX_ENABLE, 0x4)
            demux.strobe()
            feed(demux, {2: tone(5)})
            power = [np.mean(np.abs(as_complex(record)) ** 2) for record in records(demux.stream)]
            self.assertEqual(int(np.argmax(power)), 2, taps)


def exchanged(data, swaps):
    """data with I and Q exchanged on the receivers set in swaps."""
    return {rx: [(q, i) for i, q in values] if swaps >> rx & 1 else values for rx, values in data.items()}


class SwapTest(unittest.TestCase):

    def setUp(self):
        self.rng = np.random.default_rng(5)

    def block(self, enables=0xF):
        demux = tm.Demux()
        configure(demux, PLAIN, offset_step=(0x012345, 0xFEDCBA, 0x400000, 0x000100),
                  chirp_step=(0x00A000, 0x123456, 0xFFF000, 0x800001), weights=rng_weights(np.random.default_rng(6)))
        demux.write(tm.RX_ENABLE, enables)
        return demux

    def chirp(self):
        return {rx: noise(self.rng, 2047) for rx in range(4)}

    def test_swap_equals_exchanged_inputs(self):
        data = self.chirp()
        plain = self.block()
        plain.strobe()
        feed(plain, data)
        plain_records = records(plain.stream)
        for swaps in (0x1, 0x2, 0x4, 0x8, 0xF):
            demux = self.block()
            demux.write(tm.IQ_SWAP, swaps)
            demux.strobe()
            feed(demux, data)
            reference = self.block()
            reference.strobe()
            feed(reference, exchanged(data, swaps))
            self.assertEqual(demux.stream, reference.stream, hex(swaps))

            # Only the swapped receivers' channels change
            swapped_records = records(demux.stream)
            for channel in range(16):
                same = swapped_records[channel] == plain_records[channel]
                self.assertEqual(same, not swaps >> channel // 4 & 1, (hex(swaps), channel))

    def test_exchange_is_exact(self):
        # Full-scale parts of both signs pass the exchange unchanged
        data = {rx: [(-2048, 2047), (2047, -2048), (-2048, -2048), (0, -1)] * 256 for rx in range(4)}
        demux = self.block()
        demux.write(tm.IQ_SWAP, 0xF)
        demux.strobe()
        feed(demux, data)
        reference = self.block()
        reference.strobe()
        feed(reference, exchanged(data, 0xF))
        self.assertEqual(demux.stream, reference.stream)
        self.assertEqual(demux.saturation, reference.saturation)

    def test_applied_at_strobe(self):
        first, second, third = self.chirp(), self.chirp(), self.chirp()
        demux = self.block()
        demux.strobe()
        feed(demux, first, samples=500)
        demux.write(tm.IQ_SWAP, 0x2)
        self.assertEqual(demux.read(tm.IQ_SWAP), 0x2)
        self.assertEqual(demux.read(tm.STATUS) >> 8, 0)
        feed(demux, {rx: values[500:] for rx, values in first.items()}, samples=524)

        # A write after the strobe waits for the strobe after it
        demux.strobe()
        self.assertEqual(demux.read(tm.STATUS) >> 8, 0x2)
        demux.write(tm.IQ_SWAP, 0x9)
        feed(demux, second)
        self.assertEqual(demux.read(tm.STATUS) >> 8, 0x2)
        demux.strobe()
        feed(demux, third)
        self.assertEqual(demux.read(tm.STATUS) >> 8, 0x9)

        reference = self.block()
        for data, swaps in ((first, 0), (second, 0x2), (third, 0x9)):
            reference.strobe()
            feed(reference, exchanged(data, swaps))
        self.assertEqual(demux.stream, reference.stream)

    def test_register_and_status(self):
        demux = self.block(enables=0x3)
        demux.write(tm.IQ_SWAP, 0xFFFFFFF5)
        self.assertEqual(demux.read(tm.IQ_SWAP), 0x5)
        self.assertEqual(demux.read(tm.STATUS), 0)
        demux.strobe()
        self.assertEqual(demux.read(tm.STATUS), 0x503)
        demux.write(tm.STATUS, 0xFFFFFFFF)
        demux.write(tm.IQ_SWAP, 0xA)
        self.assertEqual(demux.read(tm.STATUS), 0x503)
        demux.write(tm.RX_ENABLE, 0x8)
        demux.strobe()
        self.assertEqual(demux.read(tm.STATUS), 0xA08)

        # Swapping a disabled receiver changes nothing
        data = self.chirp()
        feed(demux, data)
        reference = self.block(enables=0x8)
        reference.strobe()
        reference.strobe()
        feed(reference, exchanged(data, 0x8))
        self.assertEqual(demux.stream, reference.stream)

    def test_core_reset_clears_swaps(self):
        data = self.chirp()
        demux = self.block()
        demux.write(tm.IQ_SWAP, 0x6)
        demux.strobe()
        feed(demux, data, samples=300)
        demux.reset()
        self.assertEqual(demux.read(tm.IQ_SWAP), 0)
        self.assertEqual(demux.read(tm.STATUS), 0)

        # Configured again without a swap, the next chirp is plain
        configure(demux, PLAIN, offset_step=(0x012345, 0xFEDCBA, 0x400000, 0x000100),
                  chirp_step=(0x00A000, 0x123456, 0xFFF000, 0x800001), weights=rng_weights(np.random.default_rng(6)))
        demux.write(tm.RX_ENABLE, 0xF)
        demux.strobe()
        feed(demux, data)
        reference = self.block()
        reference.strobe()
        feed(reference, data)
        self.assertEqual(demux.stream, reference.stream)

    def test_flags_see_exchanged_sample(self):
        # Branch 4 sums to exactly -32768 on Q, and its phase offset -(-32768)
        # clamps. Exchanged, the sum lies on I, and the offset turns it onto Q
        # without a clamp.
        flags = []
        for swaps in (0, 0x2):
            demux = tm.Demux(taps=3)
            demux.write(tm.COEFFICIENT + 4, 16384)
            demux.write(tm.COEFFICIENT + 8 + 4, 16384)
            demux.write(tm.RX_ENABLE, 0x2)
            demux.write(tm.IQ_SWAP, swaps)
            demux.strobe()
            impulse = [(0, 0)] * 3 + [(0, -2048)] + [(0, 0)] * 4
            for _ in range(2):
                for sample in impulse:
                    demux.sample(1, *sample)
            flags.append(demux.read(tm.SATURATION))
        self.assertEqual(flags, [1 << 1, 0])


if __name__ == "__main__":
    unittest.main()
