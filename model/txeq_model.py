"""Bit-exact reference model of DUNSMUIR-TXEQ."""

import functools

import txeq_coeffs as coeffs

OVERLAP = coeffs.OVERLAP
LANES = 4
CAPTURE_FRAMES = 16
SAMPLE_W = 8
WD_W = 12
WI_W = 11
WEIGHT_W = 2 * WD_W + 2 * WI_W
ACC_W = 32
UNITY = 1024
ACC_UNITY = 1 << 30


# Arithmetic primitives

def rr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    return low if value < low else high if value > high else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def cmul(a, c, shift):
    return (rr(a[0] * c[0] - a[1] * c[1], shift),
            rr(a[0] * c[1] + a[1] * c[0], shift))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Sizes and tables

def widths(points=32):
    """Part widths of the datapath words (bins, equalizer output, inverse words)."""
    _, stages = coeffs.sizes(points)
    return {"stage": [10 + stage for stage in range(stages)], "spectrum": 9 + stages,
            "bin": 10 + stages, "eq": 12 + stages, "inv": 13 + stages}


def keep_words(points=32):
    return (points - OVERLAP) // 2


@functools.lru_cache(maxsize=None)
def _tables(points):
    half, stages = coeffs.sizes(points)
    return {
        "half": half,
        "stages": stages,
        "forward": coeffs.forward_twiddles(points),
        "inverse": coeffs.inverse_twiddles(points),
        "split": coeffs.split_coeffs(points),
        "merge": coeffs.merge_coeffs(points),
        "cos": coeffs.window_cos(points),
        "sin": coeffs.window_sin(points),
        "bitrev": [coeffs.bitrev(index, stages) for index in range(half)],
        "order": coeffs.bin_order(points),
    }


def bin_order(points=32):
    return list(_tables(points)["order"])


def in_bin_order(words, points=32):
    return [words[k] for k in _tables(points)["order"]]


# Forward transform and real split

def forward_transform(samples, points=32, trace=None):
    """Bin words X[0..HALF-1] of one frame, word 0 = (X[0], X[HALF])."""
    table = _tables(points)
    half, stages = table["half"], table["stages"]
    if len(samples) != points:
        raise ValueError(f"frame needs {points} samples")
    z = [(samples[2 * n], samples[2 * n + 1]) for n in range(half)]

    for stage in range(stages):
        span = half >> (stage + 1)
        for group in range(0, half, 2 * span):
            for m in range(span):
                a = z[group + m]
                b = z[group + m + span]
                z[group + m] = (a[0] + b[0], a[1] + b[1])
                z[group + m + span] = cmul((a[0] - b[0], a[1] - b[1]),
                                           table["forward"][m << stage], 10)
        if trace is not None:
            trace.setdefault("stages", []).append(list(z))

    spectrum = [z[table["bitrev"][k]] for k in range(half)]
    if trace is not None:
        trace["spectrum"] = spectrum

    bins = [(spectrum[0][0] + spectrum[0][1], spectrum[0][0] - spectrum[0][1])]
    for k in range(1, half):
        direct = spectrum[k]
        image = spectrum[half - k]
        a = (direct[0] + image[0], direct[1] - image[1])
        b = (direct[0] - image[0], direct[1] + image[1])
        rotated = cmul(b, table["split"][k], 10)
        bins.append((rr(a[0] + rotated[0], 1), rr(a[1] + rotated[1], 1)))
    if trace is not None:
        trace["bins"] = bins
    return bins


# Bin equalizer

def equalize(bins, weights, bypass=False, points=32):
    """Y by bin word; weights[k] = (w_re, w_im, v_re, v_im)."""
    half = _tables(points)["half"]
    if bypass:
        return list(bins)

    w_re, w_im, v_re, v_im = weights[0]
    x0, xm = bins[0]
    y = [(rr(w_re * x0 + v_re * xm, 10), rr(w_im * xm + v_im * x0, 10))]
    for k in range(1, half):
        w_re, w_im, v_re, v_im = weights[k]
        x_re, x_im = bins[k]
        i_re, i_im = bins[half - k][0], -bins[half - k][1]
        re = w_re * x_re - w_im * x_im + v_re * i_re - v_im * i_im
        im = w_re * x_im + w_im * x_re + v_re * i_im + v_im * i_re
        y.append((rr(re, 10), rr(im, 10)))
    return y


# Inverse real split and inverse transform

def inverse_transform(y, points=32, trace=None):
    """v[0..HALF-1] in natural order from Y by bin word."""
    table = _tables(points)
    half, stages = table["half"], table["stages"]

    y0_re, y0_im = y[0]
    merged = [(rr(y0_re + y0_im, 1), rr(y0_re - y0_im, 1))]
    for k in range(1, half):
        direct = y[k]
        image = y[half - k]
        a = (direct[0] + image[0], direct[1] - image[1])
        b = (direct[0] - image[0], direct[1] + image[1])
        rotated = cmul(b, table["merge"][k], 10)
        merged.append((rr(a[0] + rotated[0], 1), rr(a[1] + rotated[1], 1)))
    if trace is not None:
        trace["merged"] = merged

    u = [merged[table["bitrev"][i]] for i in range(half)]
    for stage in range(stages):
        span = 1 << stage
        for group in range(0, half, 2 * span):
            for m in range(span):
                top = u[group + m]
                t = cmul(u[group + m + span], table["inverse"][m << (stages - 1 - stage)], 10)
                u[group + m] = (rr(top[0] + t[0], 1), rr(top[1] + t[1], 1))
                u[group + m + span] = (rr(top[0] - t[0], 1), rr(top[1] - t[1], 1))
        if trace is not None:
            trace.setdefault("inverse_stages", []).append(list(u))
    return u


# Lane frame

def output_word(v, gain=0):
    low = sat(v[0] << gain, SAMPLE_W) & 0xFF
    high = sat(v[1] << gain, SAMPLE_W) & 0xFF
    return low | (high << 8)


def lane_frame(samples, weights, bypass=False, gain=0, points=32):
    """The KEEP_WORDS output words of one frame, sample 2n in bits 7:0."""
    bins = forward_transform(samples, points)
    y = equalize(bins, weights, bypass, points)
    v = inverse_transform(y, points)
    return [output_word(word, gain) for word in v[OVERLAP // 2:]]


def word_samples(word):
    return [signed(word, 8), signed(word >> 8, 8)]


def words_to_samples(words):
    samples = []
    for word in words:
        samples += word_samples(word)
    return samples


def frame_beats(samples):
    """The HALF 16-bit beats of a lane frame, x[2n] in bits 7:0."""
    return [(samples[2 * n] & 0xFF) | ((samples[2 * n + 1] & 0xFF) << 8)
            for n in range(len(samples) // 2)]


def unity_weights(points=32):
    half = _tables(points)["half"]
    return [(UNITY, UNITY, 0, 0)] + [(UNITY, 0, 0, 0)] * (half - 1)


# Weight words and load string

def pack_weight(weight):
    w_re, w_im, v_re, v_im = weight
    for value, bits in ((w_re, WD_W), (w_im, WD_W), (v_re, WI_W), (v_im, WI_W)):
        if not fits(value, bits):
            raise ValueError(f"weight field {value} does not fit {bits} bits")
    return (((w_re & 0xFFF) << 34) | ((w_im & 0xFFF) << 22)
            | ((v_re & 0x7FF) << 11) | (v_im & 0x7FF))


def unpack_weight(word):
    return (signed(word >> 34, WD_W), signed(word >> 22, WD_W),
            signed(word >> 11, WI_W), signed(word, WI_W))


def load_beats(points=32):
    half = _tables(points)["half"]
    return LANES * half * WEIGHT_W // 64


def pack_load(weights_by_lane, points=32):
    """(beats, export words) of the load string of all four lanes."""
    half = _tables(points)["half"]
    string = 0
    for lane in range(LANES):
        for word in range(half):
            string |= pack_weight(weights_by_lane[lane][word]) << (WEIGHT_W * (half * lane + word))
    count = load_beats(points)
    beats = [(string >> (64 * beat)) & ((1 << 64) - 1) for beat in range(count)]
    export = []
    for beat in beats:
        export += [beat & 0xFFFFFFFF, beat >> 32]
    return beats, export


def unpack_load(beats, points=32):
    half = _tables(points)["half"]
    if len(beats) != load_beats(points):
        raise ValueError("wrong number of load beats")
    string = 0
    for index, beat in enumerate(beats):
        string |= (beat & ((1 << 64) - 1)) << (64 * index)
    return [[unpack_weight(string >> (WEIGHT_W * (half * lane + word)))
             for word in range(half)] for lane in range(LANES)]


def export_to_beats(words):
    return [words[2 * index] | (words[2 * index + 1] << 32) for index in range(len(words) // 2)]
