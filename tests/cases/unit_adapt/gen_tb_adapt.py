#!/usr/bin/env python3
"""One whole epoch of the reference model for tb_adapt: its stimulus, accumulators and weight words."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import txeq_model as model  # noqa: E402

POINTS = 32
HALF = POINTS // 2
MU = 3


def entry_word(entry):
    re, im = entry
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def clip8(value):
    return max(-128, min(127, value))


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(11)

    # reference frames, and a loopback that is the reference through a short filter with noise
    ref_frames = []
    loop_frames = []
    for _ in range(model.CAPTURE_FRAMES):
        ref_lanes = []
        loop_lanes = []
        for lane in range(model.LANES):
            samples = [rng.randint(-100, 100) for _ in range(POINTS)]
            taps = (0.8 + 0.05 * lane, 0.15, -0.05)
            loop = [clip8(round(sum(t * samples[i - d] for d, t in enumerate(taps) if i - d >= 0))
                          + rng.randint(-2, 2)) for i in range(POINTS)]
            ref_lanes.append(samples)
            loop_lanes.append(loop)
        ref_frames.append(ref_lanes)
        loop_frames.append(loop_lanes)

    # accumulators near unity, with ripple
    start = model.acc_from_weights([model.unity_weights(POINTS)] * model.LANES, POINTS)
    start = [(re + rng.randint(-(1 << 22), 1 << 22), im + rng.randint(-(1 << 22), 1 << 22)) for re, im in start]

    final, weights, _ = model.epoch(start, ref_frames, loop_frames, MU, POINTS)
    words = [model.pack_weight(weights[lane][word]) for lane in range(model.LANES) for word in range(HALF)]

    beats = []
    for frame in ref_frames:
        beats += [data for data, _, _ in model.sample_beats(frame)]
    bursts = []
    for frame in loop_frames:
        bursts += model.loop_burst(frame)

    (out / "mu.hex").write_text(f"{MU:02x}\n")
    (out / "beats.hex").write_text("".join(f"{b:016x}\n" for b in beats))
    (out / "bursts.hex").write_text("".join(f"{w:08x}\n" for w in bursts))
    (out / "acc_start.hex").write_text("".join(f"{entry_word(e):016x}\n" for e in start))
    (out / "acc_final.hex").write_text("".join(f"{entry_word(e):016x}\n" for e in final))
    (out / "weights.hex").write_text("".join(f"{w:012x}\n" for w in words))


if __name__ == "__main__":
    main()
