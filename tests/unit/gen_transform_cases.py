#!/usr/bin/env python3
"""Writes the transform unit test cases, expected values from model/txeq_model.py."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import txeq_model as model  # noqa: E402

# idle cycles in front of each frame after the first, cycled
GAPS = [0, 0, 0, 1, 3, 17, 0, 1, 0, 3, 0, 17, 2, 0, 5]


def tone(points, bin_index, amplitude, phase=0.0):
    return [model.sat(round(amplitude * math.cos(2 * math.pi * bin_index * n / points + phase)), 8)
            for n in range(points)]


def sign_pattern(points, bin_index, phase=0.0):
    return [127 if math.cos(2 * math.pi * bin_index * n / points + phase) >= 0 else -128
            for n in range(points)]


def forward_frames(points, rng):
    frames = [
        ("dc", [90] * points),
        ("nyquist", [90 * (-1) ** n for n in range(points)]),
        ("dc max", [127] * points),
        ("dc min", [-128] * points),
        ("nyquist max", [127 if n % 2 == 0 else -128 for n in range(points)]),
        ("nyquist min", [-128 if n % 2 == 0 else 127 for n in range(points)]),
        ("pairs", [127, 127, -128, -128] * (points // 4)),
    ]
    for bin_index in (1, 5, 15):
        frames.append((f"tone {bin_index}", tone(points, bin_index, 120)))
        frames.append((f"tone {bin_index} shifted", tone(points, bin_index, 100, 0.7)))
        frames.append((f"sign {bin_index}", sign_pattern(points, bin_index)))
        frames.append((f"sign {bin_index} sine", sign_pattern(points, bin_index, -math.pi / 2)))
    for bin_index in (2, 3, 7, 8, 11):
        frames.append((f"sign {bin_index}", sign_pattern(points, bin_index, 0.3)))
    for number in range(24):
        frames.append((f"random {number}", [rng.randint(-128, 127) for _ in range(points)]))
    return frames


def inverse_frames(points, rng, forward):
    half = points // 2
    top = 1 << (model.widths(points)["eq"] - 1)
    low, high = -top, top - 1
    big, other = top * 29 // 32, -top * 5 // 8
    frames = []
    # unity weights give Y = X, so v must come back as the frame's samples
    for name, samples in forward:
        if not name.startswith("random") or name.endswith(("0", "1", "2")):
            frames.append((f"unity {name}", model.forward_transform(samples, points), samples))
    for bin_index in (1, 5, 15):
        words = [(0, 0)] * half
        words[bin_index % half] = (big, other)
        frames.append((f"bin {bin_index}", words, None))
    frames.append(("dc only", [(big, 0)] + [(0, 0)] * (half - 1), None))
    frames.append(("nyquist only", [(0, -big)] + [(0, 0)] * (half - 1), None))
    frames.append(("dc and nyquist", [(low, high)] + [(0, 0)] * (half - 1), None))
    for number in range(8):
        words = [(rng.choice((low, high)), rng.choice((low, high))) for _ in range(half)]
        frames.append((f"extreme {number}", words, None))
    for number in range(16):
        words = [(rng.randint(low, high), rng.randint(low, high)) for _ in range(half)]
        frames.append((f"random {number}", words, None))
    return frames


def check_forward(points, name, samples):
    widths = model.widths(points)
    trace = {}
    model.forward_transform(samples, points, trace)
    for stage, words in enumerate(trace["stages"]):
        for word in words:
            assert all(model.fits(part, widths["stage"][stage]) for part in word), (name, stage)
    for word in trace["bins"]:
        assert all(model.fits(part, widths["bin"]) for part in word), name


def check_inverse(points, name, words, samples):
    widths = model.widths(points)
    trace = {}
    result = model.inverse_transform(words, points, trace)
    for word in words:
        assert all(model.fits(part, widths["eq"]) for part in word), name
    for word in trace["merged"] + result:
        assert all(model.fits(part, widths["inv"]) for part in word), name
    if samples is not None:
        error = max(max(abs(v[0] - samples[2 * n]), abs(v[1] - samples[2 * n + 1]))
                    for n, v in enumerate(result))
        assert error <= 2, (name, error)


def schedule(half, count):
    starts = []
    cycle = 0
    for number in range(count):
        if number:
            cycle += half + GAPS[(number - 1) % len(GAPS)]
        starts.append(cycle)
    return starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, default=32, choices=(16, 32, 64))
    parser.add_argument("--out", type=pathlib.Path,
                        default=ROOT / "tests" / "cases" / "unit_transforms")
    args = parser.parse_args()
    points = args.points
    half = points // 2
    order = model.bin_order(points)
    rng = random.Random(20260)
    args.out.mkdir(parents=True, exist_ok=True)

    # forward: stimulus "valid start data" a cycle, expected "word re im" in bin order
    forward = forward_frames(points, rng)
    starts = schedule(half, len(forward))
    beats = {}
    expected = []
    for (name, samples), start in zip(forward, starts):
        check_forward(points, name, samples)
        bins = model.forward_transform(samples, points)
        for n, data in enumerate(model.frame_beats(samples)):
            beats[start + n] = (1, int(n == 0), data)
        expected += [(k, *bins[k]) for k in order]
    with open(args.out / "fwd_stimulus.txt", "w") as stimulus:
        for cycle in range(starts[-1] + half):
            valid, start, data = beats.get(cycle, (0, 0, 0))
            stimulus.write(f"{valid} {start} {data:04x}\n")
    with open(args.out / "fwd_expected.txt", "w") as result:
        for word, re, im in expected:
            result.write(f"{word} {re} {im}\n")

    # inverse: stimulus "valid start re im" in bin order, expected "re im" for n = 0..HALF-1
    inverse = inverse_frames(points, rng, forward)
    starts = schedule(half, len(inverse))
    beats = {}
    expected = []
    for (name, words, samples), start in zip(inverse, starts):
        check_inverse(points, name, words, samples)
        for n, k in enumerate(order):
            beats[start + n] = (1, int(n == 0), *words[k])
        expected += model.inverse_transform(words, points)
    with open(args.out / "inv_stimulus.txt", "w") as stimulus:
        for cycle in range(starts[-1] + half):
            valid, start, re, im = beats.get(cycle, (0, 0, 0, 0))
            stimulus.write(f"{valid} {start} {re} {im}\n")
    with open(args.out / "inv_expected.txt", "w") as result:
        for re, im in expected:
            result.write(f"{re} {im}\n")

    print(f"{points} points: {len(forward)} forward frames, {len(inverse)} inverse frames")


if __name__ == "__main__":
    main()
