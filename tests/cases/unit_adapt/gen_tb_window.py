#!/usr/bin/env python3
"""Accumulator contents before and after the window constraint, and their weight words, for tb_window."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import txeq_model as model  # noqa: E402

POINTS = 32
HALF = POINTS // 2
RESPONSES = 2 * model.LANES


def response_entries(rng, kind):
    if kind == "unity":
        # a near-unity direct response with small ripple
        return [(rng.randint(-(1 << 26), 1 << 26) + (1 << 30), rng.randint(-(1 << 26), 1 << 26))
                for _ in range(HALF)]
    if kind == "rails":
        # full-scale parts, so that the constrained bins clip
        rail = [(1 << 31) - 1, -(1 << 31)]
        return [(rng.choice(rail), rng.choice(rail)) for _ in range(HALF)]
    if kind == "small":
        return [(rng.randint(-5000, 5000), rng.randint(-5000, 5000)) for _ in range(HALF)]
    return [(rng.randint(-(1 << 31), (1 << 31) - 1), rng.randint(-(1 << 31), (1 << 31) - 1))
            for _ in range(HALF)]


def entry_word(entry):
    re, im = entry
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    kinds = ["unity", "random", "small", "rails", "random", "unity", "random", "small"]

    before = []
    for response in range(RESPONSES):
        before += response_entries(rng, kinds[response])

    after = list(before)
    for response in range(RESPONSES):
        start = response * HALF
        after[start:start + HALF] = model.constrain_response(before[start:start + HALF], POINTS)

    weights = model.weights_from_acc(after, POINTS)
    words = [model.pack_weight(weights[lane][word]) for lane in range(model.LANES) for word in range(HALF)]

    (out / "acc_before.hex").write_text("".join(f"{entry_word(e):016x}\n" for e in before))
    (out / "acc_after.hex").write_text("".join(f"{entry_word(e):016x}\n" for e in after))
    (out / "weights.hex").write_text("".join(f"{w:012x}\n" for w in words))


if __name__ == "__main__":
    main()
