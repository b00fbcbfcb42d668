#!/usr/bin/env python3
"""Writes the weight strings of the top control testbenches: words, load beats and export words."""

import pathlib
import random

WEIGHT_W = 46
WORDS = 64


def pack(words):
    string = 0
    for index, word in enumerate(words):
        string |= word << (WEIGHT_W * index)
    return string


def write(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    here = pathlib.Path(__file__).resolve().parent
    generator = random.Random(20240611)
    for name in ("load", "epoch"):
        words = [generator.getrandbits(WEIGHT_W) for _ in range(WORDS)]
        string = pack(words)
        beats = [(string >> (64 * beat)) & (2**64 - 1) for beat in range(WORDS * WEIGHT_W // 64)]
        export = [(string >> (32 * word)) & (2**32 - 1) for word in range(WORDS * WEIGHT_W // 32)]
        write(here / f"{name}_words.hex", words, 12)
        write(here / f"{name}_beats.hex", beats, 16)
        write(here / f"{name}_export.hex", export, 8)


if __name__ == "__main__":
    main()
