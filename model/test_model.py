#!/usr/bin/env python3
"""Self-test of the reference model: python3 model/test_model.py"""

import math
import pathlib
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import txeq_coeffs as coeffs  # noqa: E402
import txeq_model as model  # noqa: E402

SIZES = (16, 32, 64)


def random_frame(rng, points, low=-128, high=127):
    return [rng.randint(low, high) for _ in range(points)]


def extreme_frames(points):
    """Full-scale frames that drive each bin as hard as 8-bit samples can."""
    frames = [[-128] * points, [127] * points,
              [127 if n % 2 else -128 for n in range(points)],
              [-128 if n % 2 else 127 for n in range(points)]]
    for k in range(1, points // 2 + 1):
        for phase in (0.0, math.pi / 4, math.pi / 2, 3 * math.pi / 4, math.pi):
            frames.append([127 if math.cos(2 * math.pi * k * n / points + phase) >= 0 else -128
                           for n in range(points)])
    return frames


def float_bins(samples):
    spectrum = np.fft.fft(np.asarray(samples, dtype=float))
    half = len(samples) // 2
    return [complex(spectrum[0].real, spectrum[half].real)] + list(spectrum[1:half])


def float_lane(samples, weights):
    """Floating-point lane with the same weights: kept samples, as floats."""
    points = len(samples)
    half = points // 2
    spectrum = np.fft.fft(np.asarray(samples, dtype=float))
    out = np.zeros(points, dtype=complex)
    w0_re, w0_im, v0_re, v0_im = (value / 1024 for value in weights[0])
    out[0] = w0_re * spectrum[0] + v0_re * spectrum[half]
    out[half] = w0_im * spectrum[half] + v0_im * spectrum[0]
    for k in range(1, half):
        w = complex(weights[k][0], weights[k][1]) / 1024
        v = complex(weights[k][2], weights[k][3]) / 1024
        out[k] = w * spectrum[k] + v * np.conj(spectrum[half - k])
        out[points - k] = np.conj(out[k])
    return np.fft.ifft(out).real[model.OVERLAP:]


def random_weights(rng, points, spread=300):
    half = points // 2
    return [(1024 + rng.randint(-spread, spread), rng.randint(-spread, spread),
             rng.randint(-spread, spread) // 2, rng.randint(-spread, spread) // 2)
            for _ in range(half)]


class ForwardTransform(unittest.TestCase):

    def test_matches_float_fft(self):
        # Twiddle rounding at 1/1024 and the split's halving leave a few LSB on 13-bit bins.
        rng = random.Random(11)
        for points in SIZES:
            worst = 0.0
            frames = [random_frame(rng, points) for _ in range(300)] + extreme_frames(points)
            for samples in frames:
                bins = model.forward_transform(samples, points=points)
                reference = float_bins(samples)
                for word, value in zip(bins, reference):
                    worst = max(worst, abs(word[0] - value.real), abs(word[1] - value.imag))
            self.assertLess(worst, 2 + points / 8, f"N={points}")

    def test_word_zero_holds_dc_and_nyquist(self):
        samples = [40 + (25 if n % 2 == 0 else -25) for n in range(32)]
        bins = model.forward_transform(samples)
        self.assertEqual(bins[0], (40 * 32, 25 * 32))
        self.assertTrue(all(word == (0, 0) for word in bins[1:]))


class LaneDatapath(unittest.TestCase):

    def test_unity_weights_return_kept_samples(self):
        # Every halving rounds half up, so the error leans positive and reaches +2 rarely.
        rng = random.Random(12)
        for points in SIZES:
            errors = []
            frames = [random_frame(rng, points) for _ in range(2000)] + extreme_frames(points)
            for samples in frames:
                words = model.lane_frame(samples, model.unity_weights(points), points=points)
                self.assertEqual(len(words), model.keep_words(points))
                out = model.words_to_samples(words)
                errors += [a - b for a, b in zip(out, samples[model.OVERLAP:])]
            self.assertGreaterEqual(min(errors), -1, f"N={points}")
            self.assertLessEqual(max(errors), 2, f"N={points}")
            self.assertLess(sum(abs(error) == 2 for error in errors) / len(errors), 1e-3)

    def test_bypass_gives_unity(self):
        rng = random.Random(13)
        weights = random_weights(rng, 32)
        for _ in range(50):
            samples = random_frame(rng, 32)
            self.assertEqual(model.lane_frame(samples, weights, bypass=True),
                             model.lane_frame(samples, model.unity_weights()))

    def test_weights_match_float_lane(self):
        # Rounding half up at every halving biases the output by about +0.4 LSB against float.
        rng = random.Random(14)
        for points in SIZES:
            errors = []
            for _ in range(300):
                samples = random_frame(rng, points, -60, 60)
                weights = random_weights(rng, points)
                out = model.words_to_samples(model.lane_frame(samples, weights, points=points))
                errors += list(np.asarray(out) - float_lane(samples, weights))
            self.assertGreater(min(errors), -1.5, f"N={points}")
            self.assertLess(max(errors), 3.0, f"N={points}")
            self.assertLess(abs(float(np.mean(errors)) - 0.4), 0.1, f"N={points}")

    def test_output_gain_and_saturation(self):
        rng = random.Random(15)
        for gain in range(4):
            samples = random_frame(rng, 32)
            out = model.words_to_samples(model.lane_frame(samples, model.unity_weights(), gain=gain))
            plain = model.words_to_samples(model.lane_frame(samples, model.unity_weights()))
            for value, base in zip(out, plain):
                self.assertEqual(value, max(-128, min(127, base << gain)))

    def test_tones_leave_at_their_own_bin(self):
        # A tone put through with unity weights must keep its frequency, whatever the bin order.
        for k in (1, 5, 15):
            for phase in (0.0, 1.0):
                samples = [int(round(100 * math.cos(2 * math.pi * k * n / 32 + phase))) for n in range(32)]
                out = model.words_to_samples(model.lane_frame(samples, model.unity_weights()))
                self.assertLessEqual(max(abs(a - b) for a, b in zip(out, samples[8:])), 2, f"bin {k}")

                bins = model.forward_transform(samples)
                v = model.inverse_transform(model.equalize(bins, model.unity_weights()))
                full = [part for word in v for part in word]
                power = np.abs(np.fft.fft(full)[:17]) ** 2
                self.assertEqual(int(np.argmax(power)), k)
                self.assertGreater(power[k] / power.sum(), 0.999)

    def test_word_zero_gains_apart(self):
        weights = model.unity_weights()
        weights[0] = (512, 1536, 0, 0)
        dc = model.words_to_samples(model.lane_frame([60] * 32, weights))
        nyquist = model.words_to_samples(model.lane_frame([60 * (-1) ** n for n in range(32)], weights))
        self.assertTrue(all(abs(value - 30) <= 1 for value in dc), dc)
        self.assertTrue(all(abs(value - 90 * (-1) ** n) <= 1 for n, value in enumerate(nyquist)), nyquist)

        weights[0] = (1024, 1024, 0, 512)
        image = model.words_to_samples(model.lane_frame([60] * 32, weights))
        self.assertTrue(all(abs(value - (60 + 30 * (-1) ** n)) <= 1 for n, value in enumerate(image)), image)

    def test_bit_growth_within_widths(self):
        rng = random.Random(16)
        for points in SIZES:
            width = model.widths(points)
            half = points // 2
            extremes = [(2047, 2047, 1023, 1023), (-2048, -2048, -1024, -1024),
                        (2047, -2048, 1023, -1024), (-2048, 2047, -1024, 1023)]
            weight_sets = [[extremes[(k + shift) % 4] for k in range(half)] for shift in range(4)]
            weight_sets += [[rng.choice(extremes) for _ in range(half)] for _ in range(6)]
            frames = extreme_frames(points) + [[rng.choice((-128, 127)) for _ in range(points)]
                                               for _ in range(40)]
            for samples in frames:
                trace = {}
                bins = model.forward_transform(samples, points=points, trace=trace)
                for stage, words in enumerate(trace["stages"]):
                    self.assert_fit(words, width["stage"][stage], f"N={points} stage {stage}")
                self.assert_fit(trace["spectrum"], width["spectrum"], "spectrum")
                self.assert_fit(bins, width["bin"], "bins")
                for weights in weight_sets:
                    y = model.equalize(bins, weights, points=points)
                    self.assert_fit(y, width["eq"], "equalizer")
                    trace = {}
                    v = model.inverse_transform(y, points=points, trace=trace)
                    self.assert_fit(trace["merged"], width["inv"], "inverse split")
                    for words in trace["inverse_stages"]:
                        self.assert_fit(words, width["inv"], "inverse stage")
                    self.assert_fit(v, width["inv"], "inverse output")

    def assert_fit(self, words, bits, where):
        for re, im in words:
            self.assertTrue(model.fits(re, bits) and model.fits(im, bits), f"{where}: ({re}, {im}) > {bits} bits")


class WeightWords(unittest.TestCase):

    def test_field_positions(self):
        self.assertEqual(model.pack_weight((1, 0, 0, 0)), 1 << 34)
        self.assertEqual(model.pack_weight((0, -1, 0, 0)), 0xFFF << 22)
        self.assertEqual(model.pack_weight((0, 0, -1024, 0)), 0x400 << 11)
        self.assertEqual(model.pack_weight((0, 0, 0, 1023)), 0x3FF)
        with self.assertRaises(ValueError):
            model.pack_weight((0, 0, 1024, 0))

    def test_load_string_layout(self):
        weights = [[(0, 0, 0, 0)] * 16 for _ in range(4)]
        weights[2][5] = (1, 0, 0, 0)
        beats, words = model.pack_load(weights)
        bit = 736 * 2 + 46 * 5 + 34
        self.assertEqual(len(beats), 46)
        self.assertEqual(len(words), 92)
        self.assertEqual([index for index, beat in enumerate(beats) if beat], [bit // 64])
        self.assertEqual(beats[bit // 64], 1 << (bit % 64))
        self.assertEqual(words[2 * (bit // 64) + (bit % 64) // 32], 1 << (bit % 32))

    def test_round_trip(self):
        rng = random.Random(17)
        for points in SIZES:
            weights = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047),
                         rng.randint(-1024, 1023), rng.randint(-1024, 1023))
                        for _ in range(points // 2)] for _ in range(4)]
            beats, words = model.pack_load(weights, points=points)
            self.assertEqual(model.unpack_load(beats, points=points), weights)
            self.assertEqual(model.export_to_beats(words), beats)
            self.assertTrue(all(0 <= beat < 1 << 64 for beat in beats))


if __name__ == "__main__":
    unittest.main(verbosity=2)
