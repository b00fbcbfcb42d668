#!/usr/bin/env python3
"""Chained epochs of the reference model for tb_adapt_gating: stimulus, packet writes, accumulators and weights."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import txeq_model as model  # noqa: E402

POINTS = 32
HALF = POINTS // 2
ENTRIES = 2 * HALF * model.LANES

# gain and step of each epoch, in the testbench's order
EPOCHS = ((0, 3), (1, 4), (2, 3), (0, 2), (3, 3), (1, 5), (0, 3), (2, 4))

# Epochs whose accumulators the testbench writes in full: the first, and the one after a core reset
# that cut an epoch in its gradient phase. Before the others it writes a few entries only.
FULL_WRITES = (0, 7)
PARTIAL_WRITES = 24


def entry_word(entry):
    re, im = entry
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def clip8(value):
    return max(-128, min(127, value))


def frames(rng, gain):
    # the loopback is the reference through a short filter with noise, then the output gain
    ref_frames = []
    loop_frames = []
    for _ in range(model.CAPTURE_FRAMES):
        ref_lanes = []
        loop_lanes = []
        for lane in range(model.LANES):
            samples = [rng.randint(-100, 100) for _ in range(POINTS)]
            taps = (0.8 + 0.05 * lane, 0.15 - 0.02 * lane, -0.05)
            loop = [clip8(round(sum(t * samples[i - d] for d, t in enumerate(taps) if i - d >= 0) * 2 ** gain)
                          + rng.randint(-2, 2)) for i in range(POINTS)]
            ref_lanes.append(samples)
            loop_lanes.append(loop)
        ref_frames.append(ref_lanes)
        loop_frames.append(loop_lanes)
    return ref_frames, loop_frames


def near_unity(rng):
    start = model.acc_from_weights([model.unity_weights(POINTS)] * model.LANES, POINTS)
    return [(re + rng.randint(-(1 << 22), 1 << 22), im + rng.randint(-(1 << 22), 1 << 22)) for re, im in start]


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(23)

    params, beats, bursts, masks, starts, finals, weights = [], [], [], [], [], [], []
    acc = None
    for index, (gain, mu) in enumerate(EPOCHS):
        ref_frames, loop_frames = frames(rng, gain)
        fresh = near_unity(rng)
        if index in FULL_WRITES:
            written = set(range(ENTRIES))
        else:
            written = set(rng.sample(range(ENTRIES), PARTIAL_WRITES))
        start = [fresh[e] if e in written else acc[e] for e in range(ENTRIES)]
        acc, lane_weights, _ = model.epoch(start, ref_frames, loop_frames, mu, POINTS, gain=gain)

        params.append(f"{gain:02x}{mu:02x}")
        for frame in ref_frames:
            beats += [f"{data:016x}" for data, _, _ in model.sample_beats(frame)]
        for frame in loop_frames:
            bursts += [f"{word:08x}" for word in model.loop_burst(frame)]
        masks += ["1" if e in written else "0" for e in range(ENTRIES)]
        starts += [f"{entry_word(e):016x}" for e in start]
        finals += [f"{entry_word(e):016x}" for e in acc]
        weights += [f"{model.pack_weight(lane_weights[lane][word]):012x}"
                    for lane in range(model.LANES) for word in range(HALF)]

    for name, lines in (("params", params), ("beats", beats), ("bursts", bursts), ("masks", masks),
                        ("acc_start", starts), ("acc_final", finals), ("weights", weights)):
        (out / f"gating_{name}.hex").write_text("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
