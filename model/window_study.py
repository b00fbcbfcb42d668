#!/usr/bin/env python3
"""Adapts the model's lanes to a skewed, delayed DAC with and without the window constraint."""

import argparse
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import txeq_model as model  # noqa: E402

POINTS = 32
STEP = POINTS - model.OVERLAP
MARGIN = 3
KERNEL_HALF = 48


def dac_output(stream, skew, delay):
    """Converter output at the sample instants, band-limited, before the monitor's quantizer.

    Even samples leave skew/2 late and odd samples skew/2 early, and the whole
    output lags the monitor's sample instants by delay.
    """
    stream = np.asarray(stream, dtype=float)
    offsets = np.arange(-KERNEL_HALF, KERNEL_HALF + 1)
    window = np.hanning(2 * KERNEL_HALF + 3)[1:-1]
    output = np.zeros(len(stream))
    for parity, shift in ((0, delay + skew / 2), (1, delay - skew / 2)):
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


def truncated_filters(weights):
    """Taps 0..8 of the direct and image responses of one lane's weight words, as floats."""
    half = POINTS // 2
    responses = []
    for fields in ((0, 1), (2, 3)):
        spectrum = np.zeros(POINTS, dtype=complex)
        spectrum[0] = weights[0][fields[0]]
        spectrum[half] = weights[0][fields[1]]
        for k in range(1, half):
            spectrum[k] = complex(weights[k][fields[0]], weights[k][fields[1]])
            spectrum[POINTS - k] = np.conj(spectrum[k])
        responses.append(np.fft.ifft(spectrum).real / model.UNITY)
    return responses


def tail_share(weights):
    share = []
    for taps in truncated_filters(weights):
        share.append(float(np.sum(taps[model.OVERLAP + 1:] ** 2) / np.sum(taps ** 2)) if np.any(taps) else 0.0)
    return share


def linear_output(samples, weights):
    direct, image = (taps[:model.OVERLAP + 1] for taps in truncated_filters(weights))
    samples = np.asarray(samples, dtype=float)
    alternating = samples * (-1.0) ** np.arange(len(samples))
    return np.convolve(samples, direct)[:len(samples)] + np.convolve(alternating, image)[:len(samples)]


def kept_positions(length):
    frames = (length - model.OVERLAP) // STEP
    return np.concatenate([np.arange(STEP * f + model.OVERLAP, STEP * f + POINTS) for f in range(frames)])


def adapt(window, epochs, skew, delay, mu, seed):
    rng = np.random.default_rng(seed)
    frames = model.CAPTURE_FRAMES + 2 * MARGIN
    length = STEP * frames + model.OVERLAP
    weights = [model.unity_weights()] * model.LANES
    acc = model.acc_from_weights(weights)

    for _ in range(epochs):
        samples = rng.integers(-128, 128, size=(model.LANES, length))
        loop = [monitor(dac_output(lane_stream(samples[lane], weights[lane]), skew, delay))
                for lane in range(model.LANES)]
        ref_frames, loop_frames = [], []
        for frame in range(MARGIN, MARGIN + model.CAPTURE_FRAMES):
            start = STEP * frame
            ref_frames.append([list(samples[lane, start:start + POINTS]) for lane in range(model.LANES)])
            loop_frames.append([list(loop[lane][start:start + POINTS]) for lane in range(model.LANES)])
        acc, weights, _ = model.epoch(acc, ref_frames, loop_frames, mu, window=window)
    return weights


def measure(weights, skew, delay, seed, frames=100, amplitude=64):
    """Lane output against the 9-tap linear convolution, and the loop residual, in LSB."""
    rng = np.random.default_rng(seed + 1)
    length = STEP * frames + model.OVERLAP
    kept = kept_positions(length)
    inner = kept[(kept > KERNEL_HALF) & (kept < length - KERNEL_HALF)]
    errors, residuals, plain = [], [], []
    for lane in range(model.LANES):
        samples = rng.integers(-amplitude, amplitude + 1, size=length)
        out = lane_stream(samples, weights[lane])
        errors.append(out[kept] - linear_output(samples, weights[lane])[kept])
        residuals.append(dac_output(out, skew, delay)[inner] - samples[inner])
        unequalized = lane_stream(samples, model.unity_weights())
        plain.append(dac_output(unequalized, skew, delay)[inner] - samples[inner])
    errors = np.concatenate(errors)
    return {"max_error": float(np.max(np.abs(errors))),
            "rms_error": float(np.sqrt(np.mean(errors ** 2))),
            "rms_residual": float(np.sqrt(np.mean(np.concatenate(residuals) ** 2))),
            "rms_unequalized": float(np.sqrt(np.mean(np.concatenate(plain) ** 2))),
            "tail_direct": max(tail_share(lane)[0] for lane in weights),
            "tail_image": max(tail_share(lane)[1] for lane in weights)}


def run_case(case):
    window, epochs, skew, delay, mu, seed = case
    weights = adapt(window, epochs, skew, delay, mu, seed)
    return window, measure(weights, skew, delay, seed)


def study(epochs, skew, delay, mu=0, seed=7, processes=2):
    cases = [(window, epochs, skew, delay, mu, seed) for window in (True, False)]
    with multiprocessing.Pool(processes) as pool:
        return dict(pool.map(run_case, cases))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--epochs", type=int, default=1200)
    parser.add_argument("--skew", type=float, default=0.1, help="sub-converter displacement, samples")
    parser.add_argument("--delay", type=float, default=0.25, help="output lag, samples")
    parser.add_argument("--mu", type=int, default=0)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    results = study(args.epochs, args.skew, args.delay, args.mu, args.seed)
    print(f"{args.epochs} epochs, mu_shift {args.mu}, skew {args.skew}, delay {args.delay}")
    print(f"{'constraint':<11}{'tail W %':>9}{'tail V %':>9}{'max LSB':>9}{'rms LSB':>9}"
          f"{'residual':>10}{'no eq':>8}")
    for window in (True, False):
        figures = results[window]
        print(f"{'on' if window else 'off':<11}{100 * figures['tail_direct']:>9.2f}{100 * figures['tail_image']:>9.2f}"
              f"{figures['max_error']:>9.2f}{figures['rms_error']:>9.3f}"
              f"{figures['rms_residual']:>10.3f}{figures['rms_unequalized']:>8.3f}")


if __name__ == "__main__":
    main()
