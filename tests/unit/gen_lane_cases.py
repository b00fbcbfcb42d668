#!/usr/bin/env python3
"""Writes the lane smoke test's frames and expected DAC words to tests/cases/unit_lane/."""

import pathlib
import random
import sys

root = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "model"))

import txeq_model as model  # noqa: E402

POINTS = 32
FRAMES = 40


def main():
    rng = random.Random(32)
    out = root / "tests" / "cases" / "unit_lane"
    out.mkdir(parents=True, exist_ok=True)

    # Page 0 holds unity weights, page 1 weights near unity. Frames 0 to 29 use page 0 with gain 0, so
    # they come back as their samples 8 to 31 within rounding. The rest use page 1 with some gain, and
    # every other one is bypassed.
    pages = [model.unity_weights(POINTS),
             [(1024 + rng.randint(-300, 300), rng.randint(-300, 300),
               rng.randint(-150, 150), rng.randint(-150, 150)) for _ in range(POINTS // 2)]]
    control, beats, words = [f"{FRAMES:x}"], [], []
    for frame in range(FRAMES):
        samples = [rng.randint(-128, 127) for _ in range(POINTS)]
        page = int(frame >= 30)
        bypass = frame >= 30 and frame % 2 == 1
        gain = 0 if frame < 30 else rng.randint(0, 3)
        control.append(f"{(int(bypass) << 3) | (page << 2) | gain:x}")
        beats += [f"{beat:04x}" for beat in model.frame_beats(samples)]
        words += [f"{word:04x}" for word in model.lane_frame(samples, pages[page], bypass, gain, POINTS)]

    weights = [f"{model.pack_weight(word):012x}" for page in pages for word in page]
    (out / "lane_control.hex").write_text("\n".join(control) + "\n")
    (out / "lane_beats.hex").write_text("\n".join(beats) + "\n")
    (out / "lane_expected.hex").write_text("\n".join(words) + "\n")
    (out / "lane_weights.hex").write_text("\n".join(weights) + "\n")


if __name__ == "__main__":
    main()
