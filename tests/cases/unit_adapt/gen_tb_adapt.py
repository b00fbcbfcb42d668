#!/usr/bin/env python3
"""Whole epochs of the reference model for tb_adapt, at out_gain 0 and 1: stimulus, accumulators and weight words."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import txeq_model as model  # noqa: E402

POINTS = 32
HALF = POINTS // 2
MU = 3
GAINS = (0, 1)


def entry_word(entry):
    re, im = entry
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def clip8(value):
    return max(-128, min(127, value))


def write_case(out, rng, gain):
    # Reference frames, and a loopback that is the reference through a short filter with noise and then
    # the output gain, which clips the larger samples.
    ref_frames = []
    loop_frames = []
    for _ in range(model.CAPTURE_FRAMES):
        ref_lanes = []
        loop_lanes = []
        for lane in range(model.LANES):
            samples = [rng.randint(-100, 100) for _ in range(POINTS)]
            taps = (0.8 + 0.05 * lane, 0.15, -0.05)
            loop = [clip8(round(sum(t * samples[i - d] for d, t in enumerate(taps) if i - d >= 0) * 2 ** gain)
                          + rng.randint(-2, 2)) for i in range(POINTS)]
            ref_lanes.append(samples)
            loop_lanes.append(loop)
        ref_frames.append(ref_lanes)
        loop_frames.append(loop_lanes)

    # accumulators near unity, with ripple
    start = model.acc_from_weights([model.unity_weights(POINTS)] * model.LANES, POINTS)
    start = [(re + rng.randint(-(1 << 22), 1 << 22), im + rng.randint(-(1 << 22), 1 << 22)) for re, im in start]

    final, weights, _ = model.epoch(start, ref_frames, loop_frames, MU, POINTS, gain=gain)
    words = [model.pack_weight(weights[lane][word]) for lane in range(model.LANES) for word in range(HALF)]

    beats = []
    for frame in ref_frames:
        beats += [data for data, _, _ in model.sample_beats(frame)]
    bursts = []
    for frame in loop_frames:
        bursts += model.loop_burst(frame)

    suffix = f"_g{gain}.hex"
    (out / ("beats" + suffix)).write_text("".join(f"{b:016x}\n" for b in beats))
    (out / ("bursts" + suffix)).write_text("".join(f"{w:08x}\n" for w in bursts))
    (out / ("acc_start" + suffix)).write_text("".join(f"{entry_word(e):016x}\n" for e in start))
    (out / ("acc_final" + suffix)).write_text("".join(f"{entry_word(e):016x}\n" for e in final))
    (out / ("weights" + suffix)).write_text("".join(f"{w:012x}\n" for w in words))


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(11)
    (out / "mu.hex").write_text(f"{MU:02x}\n")
    for gain in GAINS:
        write_case(out, rng, gain)


if __name__ == "__main__":
    main()
