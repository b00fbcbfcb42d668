"""Coefficient tables and bin order of DUNSMUIR-TXEQ, as the interface document defines them."""

import math

OVERLAP = 8


def nearest(value):
    return int(math.floor(value + 0.5))


def sizes(points):
    half = points // 2
    stages = half.bit_length() - 1
    return half, stages


def forward_twiddles(points):
    half, _ = sizes(points)
    return [(nearest(1024 * math.cos(2 * math.pi * i / half)),
             nearest(-1024 * math.sin(2 * math.pi * i / half))) for i in range(half)]


def inverse_twiddles(points):
    half, _ = sizes(points)
    return [(nearest(1024 * math.cos(2 * math.pi * i / half)),
             nearest(1024 * math.sin(2 * math.pi * i / half))) for i in range(half)]


def split_coeffs(points):
    # Q[k] = 1024 (-j) exp(-2 pi j k / N)
    return [(nearest(-1024 * math.sin(2 * math.pi * k / points)),
             nearest(-1024 * math.cos(2 * math.pi * k / points))) for k in range(points // 2)]


def merge_coeffs(points):
    # P[k] = 1024 j exp(+2 pi j k / N)
    return [(nearest(-1024 * math.sin(2 * math.pi * k / points)),
             nearest(1024 * math.cos(2 * math.pi * k / points))) for k in range(points // 2)]


def window_cos(points):
    return [nearest(2 ** 17 * math.cos(2 * math.pi * i / points)) for i in range(points)]


def window_sin(points):
    return [nearest(2 ** 17 * math.sin(2 * math.pi * i / points)) for i in range(points)]


def bin_order(points):
    half, _ = sizes(points)
    order = [0, half // 2]
    for k in range(1, half // 2):
        order += [k, half - k]
    return order


def bitrev(index, stages):
    result = 0
    for _ in range(stages):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result
