#!/usr/bin/env python3
"""Writes the bin equalizer's unit test vectors to tests/cases/unit_lane/ from the reference model."""

import pathlib
import random
import sys

root = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "model"))

import txeq_model as model  # noqa: E402

POINTS = 32
HALF = POINTS // 2
FRAMES = 240
BIN_W = 14
EQ_W = 16


def hex_word(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def weight_pages(rng):
    wide = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047),
             rng.randint(-1024, 1023), rng.randint(-1024, 1023)) for _ in range(HALF)]
    # Word 0 gets unequal gains for DC and Nyquist and different image gains, so that a mix-up of its
    # fields shows.
    near_unity = [(1500, 700, -300, 200)]
    near_unity += [(1024 + rng.randint(-200, 200), rng.randint(-200, 200),
                    rng.randint(-100, 100), rng.randint(-100, 100)) for _ in range(HALF - 1)]
    return [wide, near_unity]


def frame_bins(rng, kind):
    if kind == "samples":
        return model.forward_transform([rng.randint(-128, 127) for _ in range(POINTS)], POINTS)
    if kind == "full":
        return model.forward_transform([rng.choice((-128, 127)) for _ in range(POINTS)], POINTS)
    if kind == "single":
        bins = [(0, 0)] * HALF
        bins[rng.randrange(HALF)] = (rng.randint(-8192, 8191), rng.randint(-8192, 8191))
        return bins
    return [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(HALF)]


def main():
    rng = random.Random(20261220)
    pages = weight_pages(rng)
    out = root / "tests" / "cases" / "unit_lane"
    out.mkdir(parents=True, exist_ok=True)

    control, bins_lines, expected_lines = [f"{FRAMES:x}"], [], []
    for frame in range(FRAMES):
        bypass = rng.random() < 0.15
        page = rng.randrange(2)
        kind = ("samples", "full", "single", "random")[frame % 4]
        while True:
            bins = frame_bins(rng, kind)
            y = model.equalize(bins, pages[page], bypass, POINTS)
            if all(model.fits(part, EQ_W) for word in y for part in word):
                break
        control.append(f"{(bypass << 1) | page:x}")
        for k in model.bin_order(POINTS):
            re, im = bins[k]
            bins_lines.append(hex_word((re & 0x3FFF) << BIN_W | (im & 0x3FFF), 2 * BIN_W))
            yre, yim = y[k]
            expected_lines.append(hex_word((yre & 0xFFFF) << EQ_W | (yim & 0xFFFF), 2 * EQ_W))

    weights = [hex_word(model.pack_weight(word), model.WEIGHT_W) for page in pages for word in page]
    (out / "bin_eq_weights.hex").write_text("\n".join(weights) + "\n")
    (out / "bin_eq_control.hex").write_text("\n".join(control) + "\n")
    (out / "bin_eq_bins.hex").write_text("\n".join(bins_lines) + "\n")
    (out / "bin_eq_expected.hex").write_text("\n".join(expected_lines) + "\n")


if __name__ == "__main__":
    main()
