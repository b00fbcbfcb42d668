#!/usr/bin/env python3
"""Write the kit's cell models for every threshold voltage that the netlists use."""

import argparse
import pathlib
import re

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# The kit has simulation models for RVT alone. The LVT and SLVT cells behave
# the same, so their models are the RVT text under the other suffix.
SUFFIXES = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    name = re.compile(r"_ASAP7_75t_R\b")
    parts = []
    for file_name in MODEL_FILES:
        text = (args.model_dir / file_name).read_text()
        for suffix in SUFFIXES:
            parts.append(f"// {file_name}, suffix {suffix}\n")
            parts.append(name.sub(f"_ASAP7_75t_{suffix}", text))
            parts.append("\n")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(parts))


if __name__ == "__main__":
    main()
