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
            self.assertLess(sum(abs(error) == 2 for error in errors) / len(errors), 2e-3)

    def test_delay_weights_return_earlier_samples(self):
        # The gradient's target: the kept words carry samples 4 to N-5 instead of 8 to N-1.
        rng = random.Random(18)
        for points in SIZES:
            errors = []
            frames = [random_frame(rng, points) for _ in range(1000)] + extreme_frames(points)
            for samples in frames:
                out = model.words_to_samples(model.lane_frame(samples, model.delay_weights(points), points=points))
                errors += [a - b for a, b in zip(out, samples[model.OVERLAP // 2:points - model.OVERLAP // 2])]
            self.assertGreaterEqual(min(errors), -1, f"N={points}")
            self.assertLessEqual(max(errors), 2, f"N={points}")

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



def float_taps(entries, points=32):
    """Time response of one accumulator response, in weight LSB (2**20 of an entry)."""
    half = points // 2
    spectrum = np.zeros(points, dtype=complex)
    spectrum[0] = entries[0][0]
    spectrum[half] = entries[0][1]
    for k in range(1, half):
        spectrum[k] = complex(*entries[k])
        spectrum[points - k] = np.conj(spectrum[k])
    return np.fft.ifft(spectrum).real / 2 ** 20


def delayed(samples, delay=4):
    return [samples[(n - delay) % len(samples)] for n in range(len(samples))]


def delay_acc(points=32):
    return model.acc_from_weights([model.delay_weights(points)] * 4, points=points)


def update_map(ref, loop, mu=8):
    return {entry: complex(re, im) for entry, re, im in model.gradient(ref, loop, mu)}


def epoch_frames(rng, points, distort):
    ref = [[random_frame(rng, points) for _ in range(4)] for _ in range(16)]
    loop = [[distort(samples) for samples in lanes] for lanes in ref]
    return ref, loop


def float_error(ref, loop):
    points = len(ref)
    error = np.zeros(points)
    for n in range(model.OVERLAP, points):
        error[n] = np.clip(ref[n - 4] - loop[n], -128, 127)
    return error


def float_gradient(ref, loop):
    """Direct and image products by bin word, word 0 as (bin 0, bin M) pairs."""
    points = len(ref)
    half = points // 2
    e = np.fft.fft(float_error(ref, loop))
    r = np.fft.fft(np.asarray(ref, dtype=float))
    direct = [complex(e[0].real * r[0].real, e[half].real * r[half].real)]
    image = [complex(e[0].real * r[half].real, e[half].real * r[0].real)]
    for k in range(1, half):
        direct.append(e[k] * np.conj(r[k]))
        image.append(e[k] * r[half - k])
    return direct, image


def overlap_loopback(rng, ref):
    """Loopback equal to the reference delayed by 4 at the kept positions, random before them."""
    return random_frame(rng, model.OVERLAP) + [ref[n - 4] for n in range(model.OVERLAP, len(ref))]


class Gradient(unittest.TestCase):

    def test_update_order(self):
        rng = random.Random(21)
        updates = model.gradient(random_frame(rng, 32), random_frame(rng, 32), 0)
        expected = []
        for k in (0, 8, 1, 15, 2, 14, 3, 13, 4, 12, 5, 11, 6, 10, 7, 9):
            expected += [k, 16 + k]
        self.assertEqual([entry for entry, _, _ in updates], expected)

    def test_delay_weights(self):
        for points in SIZES:
            weights = model.delay_weights(points)
            self.assertEqual(len(weights), points // 2)
            self.assertEqual(weights[0], (1024, 1024, 0, 0))
            for k in range(1, points // 2):
                exact = 1024 * np.exp(-2j * np.pi * 4 * k / points)
                self.assertLessEqual(abs(weights[k][0] - exact.real), 0.5, f"N={points} k={k}")
                self.assertLessEqual(abs(weights[k][1] - exact.imag), 0.5, f"N={points} k={k}")
                self.assertEqual(weights[k][2:], (0, 0))

    def test_error_at_kept_positions(self):
        rng = random.Random(22)
        clipped = 0
        for points in SIZES:
            for _ in range(50):
                ref = random_frame(rng, points)
                loop = random_frame(rng, points)
                error = model.lms_error(ref, loop, points)
                self.assertEqual(error, [int(value) for value in float_error(ref, loop)])
                clipped += sum(abs(ref[n - 4] - loop[n]) > 127 for n in range(8, points))
        self.assertGreater(clipped, 100)

    def test_delayed_loopback_gives_no_update(self):
        rng = random.Random(23)
        for points in SIZES:
            for _ in range(30):
                ref = random_frame(rng, points)
                for mu in (0, 8):
                    updates = model.gradient(ref, overlap_loopback(rng, ref), mu, points)
                    self.assertEqual(len(updates), points)
                    self.assertTrue(all(re == 0 and im == 0 for _, re, im in updates), f"N={points}")

    def test_gain_in_target(self):
        rng = random.Random(27)
        clipped = 0
        for points in SIZES:
            for gain in (1, 2, 3):
                for _ in range(20):
                    ref = random_frame(rng, points)
                    loop = random_frame(rng, points)
                    error = model.lms_error(ref, loop, points, gain)
                    expected = [0] * 8 + [int(np.clip(np.clip(ref[n - 4] * 2 ** gain, -128, 127) - loop[n],
                                                      -128, 127)) for n in range(8, points)]
                    self.assertEqual(error, expected, f"N={points} gain={gain}")
                    clipped += sum(abs(ref[n - 4] << gain) > 127 for n in range(8, points))
        self.assertGreater(clipped, 100)

    def test_gained_loopback_gives_no_update(self):
        # The DAC samples carry sat8(v << g), so a lane that matches the delayed reference through the output
        # gain must not be pulled back to unity gain. The plain delayed reference must give an update.
        rng = random.Random(28)
        for points in SIZES:
            for gain in (1, 2, 3):
                for _ in range(10):
                    ref = random_frame(rng, points)
                    gained = random_frame(rng, model.OVERLAP) + [model.sat(ref[n - 4] << gain, 8)
                                                                 for n in range(model.OVERLAP, points)]
                    for mu in (0, 8):
                        updates = model.gradient(ref, gained, mu, points, gain)
                        self.assertTrue(all(re == 0 and im == 0 for _, re, im in updates),
                                        f"N={points} gain={gain}")
                    plain = model.gradient(ref, overlap_loopback(rng, ref), 8, points, gain)
                    self.assertTrue(any(re != 0 or im != 0 for _, re, im in plain), f"N={points} gain={gain}")

    def test_overlap_samples_do_not_matter(self):
        rng = random.Random(24)
        for _ in range(50):
            ref = random_frame(rng, 32, -60, 60)
            loop = random_frame(rng, 32, -60, 60)
            other = random_frame(rng, 8) + loop[8:]
            self.assertEqual(model.gradient(ref, other, 4), model.gradient(ref, loop, 4))

            moved = list(loop)
            position = rng.randint(8, 31)
            moved[position] += 8
            self.assertNotEqual(model.gradient(ref, moved, 4), model.gradient(ref, loop, 4), position)

    def test_error_saturates_at_8_bits(self):
        # 227 and 255 both clip to 127, while 100 stays below the limit.
        ref = [0] * 32
        ref[20] = 127
        ref[21] = -128
        base = [0] * 32
        far, farther = list(base), list(base)
        far[24], far[25] = -100, 100
        farther[24], farther[25] = -128, 127
        self.assertEqual(model.lms_error(ref, far)[24:26], [127, -128])
        self.assertEqual(model.gradient(ref, far, 8), model.gradient(ref, farther, 8))

        inside, beyond = list(base), list(base)
        inside[12] = -100
        beyond[12] = -128
        self.assertEqual(model.lms_error(ref, beyond)[12], 127)
        self.assertNotEqual(model.gradient(ref, inside, 8), model.gradient(ref, beyond, 8))

    def test_matches_float_products(self):
        # Bins carry a few LSB of twiddle rounding, so each product is off by a few LSB of the other factor.
        rng = random.Random(25)
        for points in SIZES:
            half = points // 2
            for _ in range(60):
                ref = random_frame(rng, points)
                loop = random_frame(rng, points)
                updates = {entry: complex(re, im) for entry, re, im in model.gradient(ref, loop, 8, points)}
                direct, image = float_gradient(ref, loop)
                scale = 2 * np.abs(np.fft.fft(np.asarray(ref, dtype=float))).max() + 2 * 24 * 128
                for k in range(half):
                    self.assertLess(abs(updates[k] - direct[k]), scale, f"N={points} k={k}")
                    self.assertLess(abs(updates[half + k] - image[k]), scale, f"N={points} k={k}")

    def test_kept_taps_correlate_without_wrap(self):
        # The error is zero before position 8, so taps 0 to 8 of the update are the plain correlation of
        # e with r and with the alternated r, as in overlap-save block LMS.
        rng = random.Random(26)
        for points in SIZES:
            half = points // 2
            worst = 0.0
            for _ in range(40):
                ref = np.asarray(random_frame(rng, points), dtype=float)
                loop = random_frame(rng, points)
                error = float_error(list(ref), loop)
                alternated = ref * (-1.0) ** np.arange(points)
                updates = {entry: (re, im) for entry, re, im in model.gradient(list(ref), loop, 8, points)}
                direct = float_taps([updates[k] for k in range(half)], points) * 2 ** 20
                image = float_taps([updates[half + k] for k in range(half)], points) * 2 ** 20
                for d in range(model.OVERLAP + 1):
                    lags = np.arange(model.OVERLAP, points)
                    expected_direct = np.sum(error[lags] * ref[lags - d])
                    expected_image = np.sum(error[lags] * alternated[lags - d])
                    worst = max(worst, abs(direct[d] - expected_direct), abs(image[d] - expected_image))
            self.assertLess(worst, 0.003 * 128 * 128 * (points - 8), f"N={points}")

    def test_step_scaling(self):
        # mu_shift 8 gives the product itself; smaller shifts scale it up and clip each part to 32 bits.
        clipped = 0
        for ref in (extreme_frames(32)[4], [127] * 32):
            loop = [-value for value in delayed(ref)]
            products = model.gradient(ref, loop, 8)
            for mu in (0, 1, 4, 12, 31):
                expected = [(entry, model.sat(model.rr(re << 8, mu), 32), model.sat(model.rr(im << 8, mu), 32))
                            for entry, re, im in products]
                self.assertEqual(model.gradient(ref, loop, mu), expected)
                clipped += sum(part in ((1 << 31) - 1, -(1 << 31)) for _, re, im in expected for part in (re, im))
        self.assertGreater(clipped, 0)

        self.assertEqual(model.step(1 << 29, 8), 1 << 29)
        self.assertEqual(model.step(-(1 << 29) - 3, 8), -(1 << 29) - 3)
        self.assertEqual(model.step(1 << 29, 0), (1 << 31) - 1)
        self.assertEqual(model.step(-(1 << 29), 0), -(1 << 31))
        self.assertEqual(model.step(3, 10), 1)
        self.assertEqual(model.step(-3, 10), -1)

    def test_word_zero_keeps_dc_and_nyquist_apart(self):
        # A DC reference against a silent loopback leaves 24 kept samples of 40 in the error.
        updates = update_map([40] * 32, [0] * 32)
        self.assertEqual(updates[0], 960 * 1280)
        self.assertEqual(updates[16], 0)

        nyquist = [40 * (-1) ** n for n in range(32)]
        updates = update_map(nyquist, [10] * 32)
        self.assertEqual(updates[0], 960 * 1280 * 1j)
        self.assertEqual(updates[16], -240 * 1280)


class WindowConstraint(unittest.TestCase):

    def random_response(self, rng, limit):
        return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(16)]

    def test_taps_beyond_overlap_vanish(self):
        rng = random.Random(31)
        for limit in (1 << 20, 1 << 29, 1 << 30):
            for _ in range(20):
                entries = self.random_response(rng, limit)
                before = float_taps(entries)
                after = float_taps(model.constrain_response(entries))
                tolerance = 1e-5 * np.max(np.abs(before)) + 1e-3
                self.assertLess(np.max(np.abs(after[9:])), tolerance)
                self.assertLess(np.max(np.abs(after[:9] - before[:9])), tolerance)

    def test_idempotent(self):
        # The 17-bit tables move a second pass by about 2**-19 of the entry size.
        rng = random.Random(32)
        for limit in (1 << 20, 1 << 29, 1 << 30):
            for _ in range(20):
                once = model.constrain_response(self.random_response(rng, limit))
                twice = model.constrain_response(once)
                tolerance = limit >> 17
                for a, b in zip(once, twice):
                    self.assertLessEqual(max(abs(a[0] - b[0]), abs(a[1] - b[1])), max(tolerance, 2))

    def test_short_response_kept(self):
        delay = [(int(round(2 ** 30 * math.cos(2 * math.pi * k * 3 / 32))),
                  int(round(-2 ** 30 * math.sin(2 * math.pi * k * 3 / 32)))) for k in range(16)]
        delay[0] = (2 ** 30, -2 ** 30)
        after = model.constrain_response(delay)
        for a, b in zip(delay, after):
            self.assertLessEqual(max(abs(a[0] - b[0]), abs(a[1] - b[1])), 1 << 13)

    def test_target_response_kept(self):
        # The delay weights put the whole response on tap 4, so the constraint leaves them where they are.
        acc = delay_acc()
        after = model.constrain_response(acc[:16])
        self.assertEqual(model.weights_from_acc(after + acc[16:])[0], model.delay_weights())
        for a, b in zip(acc[:16], after):
            self.assertLessEqual(max(abs(a[0] - b[0]), abs(a[1] - b[1])), 1 << 17)

    def test_saturates_to_accumulator_range(self):
        # Bins near full scale can grow past 32 bits in the round trip; they clip instead of wrapping.
        entries = [((1 << 31) - 1, (1 << 31) - 1)] + [((1 << 31) - 1, 0)] * 15
        after = model.constrain_response(entries)
        self.assertTrue(all(model.fits(part, 32) for word in after for part in word))
        self.assertEqual(max(part for word in after for part in word), (1 << 31) - 1)


class Epoch(unittest.TestCase):

    def test_weight_rounding(self):
        acc = [(0, 0)] * 128
        acc[model.acc_entry(1, 3)] = ((1 << 31) - 1, -(1 << 31))
        acc[model.acc_entry(1, 3, image=True)] = ((1 << 31) - 1, -(1 << 31))
        acc[model.acc_entry(2, 0)] = (1 << 19, -(1 << 19))
        acc[model.acc_entry(2, 0, image=True)] = ((1 << 19) - 1, -(1 << 19) - 1)
        weights = model.weights_from_acc(acc)
        self.assertEqual(weights[1][3], (2047, -2048, 1023, -1024))
        self.assertEqual(weights[2][0], (1, 0, 0, -1))
        self.assertEqual(weights[0][0], (0, 0, 0, 0))

    def test_each_update_saturates(self):
        rng = random.Random(41)
        ref, loop = epoch_frames(rng, 32, lambda samples: [0] * 32)
        for frame in range(1, 16):
            loop[frame][0] = [2 * value if abs(value) < 64 else value for value in ref[frame][0]]
        acc = [((1 << 31) - 100, 0)] * 128
        result, _, _ = model.epoch(acc, ref, loop, 8, window=False)

        steps = [dict((entry, re) for entry, re, _ in model.gradient(ref[frame][0], loop[frame][0], 8))[1]
                 for frame in range(16)]
        value = acc[1][0]
        for step in steps:
            value = model.sat(value + step, 32)
        self.assertEqual(result[1][0], value)
        self.assertNotEqual(result[1][0], model.sat(acc[1][0] + sum(steps), 32))

    def test_outputs_agree(self):
        rng = random.Random(42)
        ref, loop = epoch_frames(rng, 32, lambda samples: [(3 * value) // 4 for value in delayed(samples)])
        result, weights, export = model.epoch(delay_acc(), ref, loop, 4)
        self.assertEqual(weights, model.weights_from_acc(result))
        self.assertEqual(model.unpack_load(model.export_to_beats(export)), weights)
        self.assertNotEqual(weights[0], model.delay_weights())

    def test_gain_error_pulls_centre_tap_up(self):
        # Half the delayed reference comes back, so the direct responses step up at tap 4 by the float sum.
        rng = random.Random(43)
        ref, loop = epoch_frames(rng, 32, lambda samples: [value // 2 for value in delayed(samples)])
        acc = delay_acc()
        result, _, _ = model.epoch(acc, ref, loop, 8, window=False)
        for lane in range(4):
            expected = np.zeros(16, dtype=complex)
            for frame in range(16):
                expected += float_gradient(ref[frame][lane], loop[frame][lane])[0]
            steps = []
            for k in range(16):
                entry = model.acc_entry(lane, k)
                steps.append((result[entry][0] - acc[entry][0], result[entry][1] - acc[entry][1]))
                self.assertLess(abs(complex(*steps[k]) - expected[k]), 0.02 * np.max(np.abs(expected)), k)
            taps = float_taps(steps)[:9] * 2 ** 20
            self.assertGreater(taps[4], 5 * np.max(np.abs(np.delete(taps, 4))))

    def test_gain_epoch_keeps_accumulators(self):
        rng = random.Random(46)
        for gain in (1, 3):
            ref, loop = epoch_frames(rng, 32, lambda samples: [model.sat(value << gain, 8)
                                                               for value in delayed(samples)])
            acc = delay_acc()
            result, weights, _ = model.epoch(acc, ref, loop, 8, window=False, gain=gain)
            self.assertEqual(result, acc, f"gain={gain}")
            self.assertEqual(weights, [model.delay_weights()] * 4)
            unity, _, _ = model.epoch(acc, ref, loop, 8, window=False)
            self.assertNotEqual(unity, acc, f"gain={gain}")

    def test_window_in_epoch(self):
        rng = random.Random(44)

        def skewed(samples):
            return [value - (value - samples[n - 1]) // 4 if n % 2 else value for n, value in enumerate(samples)]

        ref, loop = epoch_frames(rng, 32, lambda samples: skewed(delayed(samples)))
        tails = {}
        for window in (True, False):
            result = delay_acc()
            for _ in range(3):
                result, _, _ = model.epoch(result, ref, loop, 8, window=window)
            tails[window] = max(np.max(np.abs(float_taps(result[start:start + 16])[9:]))
                                for start in range(0, 128, 16))
        self.assertLess(tails[True], 1e-3)
        self.assertGreater(tails[False], 0.1)

    def test_other_sizes(self):
        rng = random.Random(45)
        for points in (16, 64):
            half = points // 2
            ref = [[random_frame(rng, points) for _ in range(4)] for _ in range(16)]
            loop = [[[value // 2 for value in delayed(samples)] for samples in lanes] for lanes in ref]
            acc = delay_acc(points)
            result, weights, export = model.epoch(acc, ref, loop, 8, points=points)
            self.assertEqual(len(result), 4 * points)
            self.assertEqual(len(export), 2 * model.load_beats(points))
            self.assertEqual(weights, model.weights_from_acc(result, points=points))
            rotation = np.exp(-2j * np.pi * 4 * np.arange(half) / points)
            for lane in range(4):
                entry = model.acc_entry(lane, 0, points=points)
                self.assertTrue(all(part > 1 << 30 for part in result[entry]))
                for k in range(1, half):
                    entry = model.acc_entry(lane, k, points=points)
                    step = complex(*result[entry]) - complex(*acc[entry])
                    self.assertGreater((step * np.conj(rotation[k])).real, 0, f"N={points} k={k}")


class PacketsAndStatus(unittest.TestCase):

    def test_headers(self):
        self.assertEqual(model.reg_write_packet(model.REG_CTRL, 0x5),
                         [((1 << 60) | (1 << 32) | 5, 1, 0)])
        self.assertEqual(model.reg_read_packet(model.REG_EPOCHS), [((2 << 60) | (7 << 32), 1, 0)])
        self.assertEqual(model.acc_read_packet(127), [((5 << 60) | (127 << 32), 1, 0)])
        load = model.weight_load_packet([model.unity_weights()] * 4)
        self.assertEqual(len(load), 47)
        self.assertEqual(load[0], ((3 << 60) | (46 << 52), 1, 0))
        self.assertTrue(all(start == 0 and valid == 0 for _, start, valid in load[1:]))
        write = model.acc_write_packet(126, [(-1, 2), (3, -4)])
        self.assertEqual(write[0][0], (4 << 60) | (2 << 52) | (126 << 32))
        self.assertEqual(write[1][0], (2 << 32) | 0xFFFFFFFF)
        self.assertEqual(write[2][0], (0xFFFFFFFC << 32) | 3)
        with self.assertRaises(ValueError):
            model.header_beat(16)

    def test_registers(self):
        self.assertEqual(model.id_value(32), 0x54582002)
        self.assertEqual(model.id_value(32, release="1.4"), 0x54582001)
        self.assertEqual(model.id_value(64), 0x54584002)
        self.assertEqual(model.ctrl_value(adapt=True, bypass=False, gain=3), 0xD)
        self.assertEqual(model.REG_RESET[model.REG_MU], 8)
        self.assertEqual(model.REG_RESET[model.REG_TIMEOUT], 0x8000)
        fields = model.decode_status_register((1 << 10) | (0xA << 5) | (1 << 4) | (5 << 1) | 1)
        self.assertEqual(fields, {"epoch_active": 1, "epoch_phase": 5, "wt_page": 1, "wt_page_act": 0xA,
                                  "inactive_owned": 0, "loop_fifo_ready": 1})

    def test_status_messages(self):
        header = model.decode_status_header(model.event_message(model.EV_TIMEOUT, lane=2)[0])
        self.assertEqual(header, {"type": 4, "length": 0, "code": 0x13, "lane": 2})
        message = model.acc_read_message(100, (-2, 7))
        self.assertEqual(model.decode_status_header(message[0]), {"type": 2, "length": 2, "entry": 100})
        self.assertEqual(message[1:], [0xFFFFFFFE, 7])
        export = model.export_message([model.unity_weights()] * 4, 0x12345)
        self.assertEqual(model.decode_status_header(export[0]), {"type": 3, "length": 92, "epochs": 0x2345})
        self.assertEqual(len(export), 93)
        self.assertEqual(model.decode_status_header(model.reg_read_message(0, 1)[0])["address"], 0)

    def test_sample_bus_and_bursts(self):
        rng = random.Random(51)
        frames = [random_frame(rng, 32) for _ in range(4)]
        beats = model.sample_beats(frames)
        self.assertEqual([(start, valid) for _, start, valid in beats], [(1, 1)] + [(0, 1)] * 15)
        for lane in range(4):
            words = [model.lane_beat(data, lane) for data, _, _ in beats]
            self.assertEqual(model.words_to_samples(words), frames[lane])
        burst = model.loop_burst(frames)
        self.assertEqual([model.lane_from_burst(burst, lane) for lane in range(4)], frames)
        entries = model.loop_entries(burst)
        self.assertEqual(entries[3] & 0xFFFFFFFF, burst[6])
        self.assertEqual(entries[3] >> 32, burst[7])



class FifoDropsRegister(unittest.TestCase):

    def test_address_and_reset(self):
        self.assertEqual(model.REG_FIFO_DROPS, 0x08)
        self.assertEqual(model.REG_RESET[model.REG_FIFO_DROPS], 0)
        self.assertEqual(model.reg_read_packet(model.REG_FIFO_DROPS), [((2 << 60) | (8 << 32), 1, 0)])
        self.assertEqual(model.fifo_drops_read([[], [], [], []], [], 1000), 0)

    def test_register_exists_by_release(self):
        self.assertTrue(model.register_exists(model.REG_FIFO_DROPS))
        self.assertFalse(model.register_exists(model.REG_FIFO_DROPS, release="1.2"))
        for release in model.RELEASES:
            self.assertTrue(model.register_exists(model.REG_EPOCHS, release))
            self.assertEqual(model.register_exists(model.REG_FIFO_DROPS, release), release != "1.2")
            for address in (0x09, 0x10, 0x18, 0x88, 0xFF):
                self.assertFalse(model.register_exists(address, release), hex(address))

    def test_frame_needs_room_for_all_words(self):
        self.assertTrue(model.fifo_takes_frame(0))
        self.assertTrue(model.fifo_takes_frame(4))
        self.assertFalse(model.fifo_takes_frame(5))
        self.assertFalse(model.fifo_takes_frame(0, clearing=True))

        # with the read side stopped and the FIFO empty, only the first of six frames fits
        held, dropped = 0, 0
        for _ in range(6):
            if model.fifo_takes_frame(held):
                held += model.keep_words()
            else:
                dropped += 1
        self.assertEqual((held, dropped), (12, 5))

    def test_lanes_in_one_cycle(self):
        counts = [0] * 4
        for drops in (0b1111, 0b1110, 0b1100, 0b1000, 0b0000):
            counts = model.fifo_drops_cycle(counts, drops)
        self.assertEqual(counts, [1, 2, 3, 4])
        self.assertEqual(model.fifo_drops_value(counts), 0x04030201)
        self.assertEqual(model.fifo_drops_counts(0x04030201), counts)

    def test_saturates_per_lane(self):
        counts = [0] * 4
        for cycle in range(300):
            counts = model.fifo_drops_cycle(counts, 0b0101 if cycle < 254 else 0b0001)
        self.assertEqual(counts, [255, 0, 254, 0])
        self.assertEqual(model.fifo_drops_value(model.fifo_drops_cycle(counts, 0b0101)), 0x00FF00FF)

    def test_clear_keeps_drop_of_its_cycle(self):
        counts = model.fifo_drops_cycle([255, 7, 0, 3], 0b0100, clear=True)
        self.assertEqual(counts, [0, 0, 1, 0])
        self.assertEqual(model.fifo_drops_cycle(counts, 0, clear=True), [0, 0, 0, 0])

    def test_read_timeline(self):
        drops = [[100, 200], [100], [], [300]]
        clears = [200]
        expected = {100: 0, 101: 0x00000101, 200: 0x00000101, 201: 0x00000001, 300: 0x00000001,
                    301: 0x01000001}
        for cycle, value in expected.items():
            self.assertEqual(model.fifo_drops_read(drops, clears, cycle), value, cycle)
        self.assertEqual(model.fifo_drops_read(drops, [201], 202), 0)
        self.assertEqual(model.fifo_drops_read([list(range(256)), [], [], []], [], 256), 0xFF)
        self.assertEqual(model.fifo_drops_read([list(range(400)), [], [], []], [], 400), 0xFF)


class ReadOnlyWrites(unittest.TestCase):

    RO_WRITE = 1 << model.ERR_RO_WRITE
    PKT_ERR = 1 << model.EVENT_ERROR_BIT[model.EV_PKT_ERR]

    def test_releases(self):
        self.assertEqual(model.RELEASE, model.RELEASES[-1])
        self.assertTrue(model.release_from("1.5", "1.5"))
        self.assertTrue(model.release_from("1.5", "1.3"))
        self.assertFalse(model.release_from("1.4", "1.5"))
        self.assertEqual(model.ERR_RO_WRITE, 9)
        self.assertEqual(model.REG_MASK[model.REG_ERRORS], 0x000FF3FF)
        self.assertEqual(model.ERRORS_MASK["1.4"], 0x000FF1FF)

    def test_each_read_only_register_sets_bit_9(self):
        self.assertEqual(model.READ_ONLY, (model.REG_ID, model.REG_STATUS, model.REG_EPOCHS))
        for address in model.READ_ONLY:
            for data in (0, 0xFFFFFFFF, 0x00010003):
                self.assertEqual(model.errors_after_write(0, address, data), self.RO_WRITE, hex(address))
                self.assertEqual(model.errors_after_write(0x11, address, data), 0x11 | self.RO_WRITE)
                self.assertEqual(model.errors_after_write(0, address, data, release="1.4"), 0)

    def test_other_writes_set_no_bit(self):
        for address in (model.REG_CTRL, model.REG_MU, model.REG_TIMEOUT, model.REG_COMMAND,
                        model.REG_FIFO_DROPS):
            self.assertFalse(model.sets_ro_write(address), hex(address))
            for errors in (0, self.RO_WRITE | 0x10):
                self.assertEqual(model.errors_after_write(errors, address, 0xFFFFFFFF), errors)

    def test_missing_address_leaves_bit_9(self):
        # 0x0D, 0x0F and 0x10 share their low three bits with STATUS, EPOCHS and ID
        for address in (0x09, 0x0D, 0x0F, 0x10, 0x88, 0xFF):
            self.assertFalse(model.sets_ro_write(address), hex(address))
            self.assertEqual(model.errors_after_write(0, address, 1), self.PKT_ERR)
            self.assertEqual(model.errors_after_write(self.RO_WRITE, address, 1), self.RO_WRITE | self.PKT_ERR)
        self.assertEqual(model.errors_after_write(0, model.REG_FIFO_DROPS, 1, release="1.2"), self.PKT_ERR)

    def test_write_one_clears(self):
        errors = self.RO_WRITE | self.PKT_ERR
        self.assertEqual(model.errors_after_write(errors, model.REG_ERRORS, self.RO_WRITE), self.PKT_ERR)
        self.assertEqual(model.errors_after_write(errors, model.REG_ERRORS, ~self.RO_WRITE & 0xFFFFFFFF),
                         self.RO_WRITE)
        self.assertEqual(model.errors_after_write(errors, model.REG_ERRORS, 0), errors)

    def test_headers_back_to_back(self):
        def after(writes, errors=0):
            for address, data in writes:
                errors = model.errors_after_write(errors, address, data)
            return errors

        clear = (model.REG_ERRORS, self.RO_WRITE)
        self.assertEqual(after([(model.REG_ID, 0), clear]), 0)
        self.assertEqual(after([clear, (model.REG_STATUS, 0)], self.RO_WRITE), self.RO_WRITE)
        self.assertEqual(after([(address, 5) for address in model.READ_ONLY] * 2), self.RO_WRITE)
        self.assertEqual(after([(model.REG_EPOCHS, 5)]), self.RO_WRITE)

    def test_event_wins_over_clear(self):
        self.assertEqual(model.errors_cycle(self.RO_WRITE, self.RO_WRITE, self.RO_WRITE), self.RO_WRITE)
        self.assertEqual(model.errors_cycle(0x210, 0x10, 0xFFFFFFFF), 0x10)
        self.assertEqual(model.errors_cycle(0, 1 << 10), 0)

    def test_epochs_write_changes_nothing(self):
        value = 0x00030005
        self.assertEqual(model.epochs_cycle(value, write=0x12345678), value)
        self.assertEqual(model.epochs_cycle(value, write=0x12345678, release="1.4"), 0x12345678)
        self.assertEqual(model.epochs_cycle(value), value)

    def test_epoch_events_in_the_cycle_of_a_write(self):
        value = 0x00030005
        self.assertEqual(model.epochs_cycle(value, done=True, write=0), 0x00030006)
        self.assertEqual(model.epochs_cycle(value, aborted=True, write=0xFFFFFFFF), 0x00040005)
        self.assertEqual(model.epochs_cycle(value, aborted=True, write=0, release="1.4"), 0)
        self.assertEqual(model.epochs_cycle(0xFFFFFFFF, done=True, aborted=True, write=1), 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
