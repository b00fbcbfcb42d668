#!/usr/bin/env python3
"""Adapts the model's lanes to a skewed, lagging DAC with and without the window constraint."""

import argparse
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import txeq_model as model  # noqa: E402

POINTS = 32
STEP = POINTS - model.OVERLAP
DELAY = model.OVERLAP // 2
MARGIN = 3
KERNEL_HALF = 48
PROCESSES = 3

# sub-converter skew and output lag, in samples
DACS = {"skew+lag": (0.1, 0.25), "skew only": (0.1, 0.0)}
IDEAL_DAC = (0.0, 0.0)
START_GAIN = 0.5


def dac_output(stream, skew, lag):
    """Converter output at the monitor's sample instants, band-limited, before the monitor's quantizer.

    Even samples leave skew/2 late and odd samples skew/2 early, and the whole
    output lags the monitor's sample instants by lag.
    """
    stream = np.asarray(stream, dtype=float)
    offsets = np.arange(-KERNEL_HALF, KERNEL_HALF + 1)
    window = np.hanning(2 * KERNEL_HALF + 3)[1:-1]
    output = np.zeros(len(stream))
    for parity, shift in ((0, lag + skew / 2), (1, lag - skew / 2)):
        part = np.zeros(len(stream))
        part[parity::2] = stream[parity::2]
        kernel = np.sinc(offsets - shift) * window
        output += np.convolve(part, kernel)[KERNEL_HALF:KERNEL_HALF + len(stream)]
    return output


def monitor(analog):
    return np.clip(np.round(analog), -128, 127).astype(int)


def lane_stream(samples, weights):
    """Equalized stream of one lane; each frame fills its kept positions."""
    frames = (len(samples) - model.OVERLAP) // STEP
    out = np.zeros(len(samples), dtype=int)
    for frame in range(frames):
        start = STEP * frame
        words = model.lane_frame(list(samples[start:start + POINTS]), weights)
        out[start + model.OVERLAP:start + POINTS] = model.words_to_samples(words)
    return out


def responses(weights):
    """Direct and image responses of one lane's weight words, all N taps, as floats."""
    half = POINTS // 2
    result = []
    for fields in ((0, 1), (2, 3)):
        spectrum = np.zeros(POINTS, dtype=complex)
        spectrum[0] = weights[0][fields[0]]
        spectrum[half] = weights[0][fields[1]]
        for k in range(1, half):
            spectrum[k] = complex(weights[k][fields[0]], weights[k][fields[1]])
            spectrum[POINTS - k] = np.conj(spectrum[k])
        result.append(np.fft.ifft(spectrum).real / model.UNITY)
    return result


def tail_share(weights):
    share = []
    for taps in responses(weights):
        share.append(float(np.sum(taps[model.OVERLAP + 1:] ** 2) / np.sum(taps ** 2)) if np.any(taps) else 0.0)
    return share


def centre_tap(acc):
    """Tap DELAY of the direct responses, mean over the lanes, from the accumulators."""
    weights = [[(re / 2 ** 20, im / 2 ** 20, 0, 0) for re, im in acc[start:start + POINTS // 2]]
               for start in range(0, len(acc), POINTS)]
    return float(np.mean([responses(lane)[0][DELAY] for lane in weights]))


def linear_output(samples, weights):
    direct, image = (taps[:model.OVERLAP + 1] for taps in responses(weights))
    samples = np.asarray(samples, dtype=float)
    alternating = samples * (-1.0) ** np.arange(len(samples))
    return np.convolve(samples, direct)[:len(samples)] + np.convolve(alternating, image)[:len(samples)]


def kept_positions(length):
    frames = (length - model.OVERLAP) // STEP
    return np.concatenate([np.arange(STEP * f + model.OVERLAP, STEP * f + POINTS) for f in range(frames)])


def scaled_delay_weights(gain):
    return [tuple(int(round(gain * field)) for field in word) for word in model.delay_weights()]


def adapt(window, epochs, dac, mu, seed, gain=1.0):
    """Runs epochs from the delay weights times gain: (weights, centre tap after every epoch)."""
    rng = np.random.default_rng(seed)
    length = STEP * (model.CAPTURE_FRAMES + 2 * MARGIN) + model.OVERLAP
    weights = [scaled_delay_weights(gain)] * model.LANES
    acc = model.acc_from_weights(weights)
    track = [centre_tap(acc)]

    for _ in range(epochs):
        samples = rng.integers(-128, 128, size=(model.LANES, length))
        loop = [monitor(dac_output(lane_stream(samples[lane], weights[lane]), *dac))
                for lane in range(model.LANES)]
        ref_frames, loop_frames = [], []
        for frame in range(MARGIN, MARGIN + model.CAPTURE_FRAMES):
            start = STEP * frame
            ref_frames.append([list(samples[lane, start:start + POINTS]) for lane in range(model.LANES)])
            loop_frames.append([list(loop[lane][start:start + POINTS]) for lane in range(model.LANES)])
        acc, weights, _ = model.epoch(acc, ref_frames, loop_frames, mu, window=window)
        track.append(centre_tap(acc))
    return weights, track


def measure(weights, dac, seed, frames=100, amplitude=64):
    """Lane output against the 9-tap linear convolution, and the residual against the delayed input, in LSB."""
    rng = np.random.default_rng(seed + 1)
    length = STEP * frames + model.OVERLAP
    kept = kept_positions(length)
    inner = kept[(kept > KERNEL_HALF) & (kept < length - KERNEL_HALF)]
    errors, residuals, start = [], [], []
    for lane in range(model.LANES):
        samples = rng.integers(-amplitude, amplitude + 1, size=length)
        target = samples[inner - DELAY]
        out = lane_stream(samples, weights[lane])
        errors.append(out[kept] - linear_output(samples, weights[lane])[kept])
        residuals.append(dac_output(out, *dac)[inner] - target)
        delayed = lane_stream(samples, model.delay_weights())
        start.append(dac_output(delayed, *dac)[inner] - target)
    errors = np.concatenate(errors)
    return {"max_error": float(np.max(np.abs(errors))),
            "rms_error": float(np.sqrt(np.mean(errors ** 2))),
            "rms_residual": float(np.sqrt(np.mean(np.concatenate(residuals) ** 2))),
            "rms_start": float(np.sqrt(np.mean(np.concatenate(start) ** 2))),
            "centre": float(np.mean([responses(lane)[0][DELAY] for lane in weights])),
            "tail_direct": max(tail_share(lane)[0] for lane in weights),
            "tail_image": max(tail_share(lane)[1] for lane in weights)}


def run_case(case):
    name, window, epochs, mu, seed = case
    weights, _ = adapt(window, epochs, DACS[name], mu, seed)
    return (name, window), measure(weights, DACS[name], seed)


def compare(epochs, mu, seed=7, processes=PROCESSES):
    cases = [(name, window, epochs, mu, seed) for name in DACS for window in (True, False)]
    with multiprocessing.Pool(processes) as pool:
        return dict(pool.map(run_case, cases))


def time_constant(track):
    """Epochs until the centre tap is within 1/e of its start distance from its settled value."""
    track = np.asarray(track)
    settled = float(np.mean(track[-len(track) // 4:]))
    distance = np.abs(track - settled)
    inside = np.nonzero(distance <= distance[0] / np.e)[0]
    return {"tau": int(inside[0]) if len(inside) else len(track), "settled": settled,
            "jitter": float(np.std(track[-len(track) // 4:])), "largest": float(np.max(np.abs(track)))}


def run_settle(case):
    mu, epochs, seed = case
    _, track = adapt(True, epochs, IDEAL_DAC, mu, seed, gain=START_GAIN)
    return mu, time_constant(track)


def settle(mus, epochs, seed=7, processes=PROCESSES):
    """Ideal DAC from half the delay weights: how the centre tap moves to its settled value at each mu_shift."""
    with multiprocessing.Pool(processes) as pool:
        return dict(pool.map(run_settle, [(mu, epochs, seed) for mu in mus]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--epochs", type=int, default=300)
    parser.add_argument("--mu", type=int, default=4)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--settle", type=int, nargs="+", metavar="MU",
                        help="measure time constants at these mu_shift values instead")
    args = parser.parse_args()

    if args.settle:
        print(f"ideal DAC from {START_GAIN} of the delay weights, full-scale white frames, {args.epochs} epochs")
        print(f"{'mu_shift':<9}{'tau':>6}{'settled':>9}{'jitter':>9}{'largest':>9}")
        for mu, figures in sorted(settle(args.settle, args.epochs, args.seed).items()):
            print(f"{mu:<9}{figures['tau']:>6}{figures['settled']:>9.4f}{figures['jitter']:>9.4f}"
                  f"{figures['largest']:>9.3f}")
        return

    results = compare(args.epochs, args.mu, args.seed)
    print(f"{args.epochs} epochs, mu_shift {args.mu}")
    print(f"{'DAC':<11}{'window':<8}{'tail W %':>9}{'tail V %':>9}{'max LSB':>9}{'rms LSB':>9}"
          f"{'residual':>10}{'start':>8}{'centre':>8}")
    for name in DACS:
        for window in (True, False):
            figures = results[(name, window)]
            print(f"{name:<11}{'on' if window else 'off':<8}"
                  f"{100 * figures['tail_direct']:>9.2f}{100 * figures['tail_image']:>9.2f}"
                  f"{figures['max_error']:>9.2f}{figures['rms_error']:>9.3f}"
                  f"{figures['rms_residual']:>10.3f}{figures['rms_start']:>8.3f}{figures['centre']:>8.3f}")


if __name__ == "__main__":
    main()
