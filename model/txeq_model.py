"""Bit-exact reference model of DUNSMUIR-TXEQ."""

import functools
import math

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
    z = [(int(samples[2 * n]), int(samples[2 * n + 1])) for n in range(half)]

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
    bins = [(int(re), int(im)) for re, im in bins]
    if bypass:
        return bins

    weights = [tuple(int(field) for field in word) for word in weights]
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
    y = [(int(re), int(im)) for re, im in y]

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


def delay_weights(points=32):
    """Weight words of a delay by half the overlap, where an adapted lane settles."""
    half = _tables(points)["half"]
    turn = 2 * math.pi * (OVERLAP // 2) / points
    return [(UNITY, UNITY, 0, 0)] + [(coeffs.nearest(UNITY * math.cos(turn * k)),
                                      coeffs.nearest(-UNITY * math.sin(turn * k)), 0, 0)
                                     for k in range(1, half)]


# Weight words and load string

def pack_weight(weight):
    w_re, w_im, v_re, v_im = (int(field) for field in weight)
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


# Adaptation

def acc_entry(lane, word, image=False, points=32):
    half = _tables(points)["half"]
    return 2 * half * lane + (half if image else 0) + word


def step(product, mu):
    return sat(rr(product << 8, mu), ACC_W)


def lms_error(ref_samples, loop_samples, points=32, gain=0):
    """Error e[n] of one lane frame against the reference delayed by half the overlap.

    The target is scaled by the output gain latched at the arm, as the DAC samples are.
    """
    delay = OVERLAP // 2
    error = [0] * OVERLAP
    for n in range(OVERLAP, points):
        target = sat(int(ref_samples[n - delay]) << gain, SAMPLE_W)
        error.append(sat(target - int(loop_samples[n]), SAMPLE_W))
    return error


def gradient(ref_samples, loop_samples, mu, points=32, gain=0):
    """Ordered updates (entry within the lane, re, im) of one lane frame."""
    table = _tables(points)
    half = table["half"]
    ref = forward_transform(ref_samples, points)
    error = forward_transform(lms_error(ref_samples, loop_samples, points, gain), points)
    updates = []
    for k in table["order"]:
        r_re, r_im = ref[k]
        e_re, e_im = error[k]
        if k == 0:
            direct = (e_re * r_re, e_im * r_im)
            image = (e_re * r_im, e_im * r_re)
        else:
            m_re, m_im = ref[half - k]
            direct = (e_re * r_re + e_im * r_im, e_im * r_re - e_re * r_im)
            image = (e_re * m_re - e_im * m_im, e_re * m_im + e_im * m_re)
        updates.append((k, step(direct[0], mu), step(direct[1], mu)))
        updates.append((half + k, step(image[0], mu), step(image[1], mu)))
    return updates


def constrain_response(entries, points=32):
    """Holds one response (HALF accumulator entries) to OVERLAP + 1 taps."""
    table = _tables(points)
    half, stages = table["half"], table["stages"]
    cos, sin = table["cos"], table["sin"]
    shift = 17 + (stages + 1) - 5
    entries = [(int(re), int(im)) for re, im in entries]

    taps = []
    for n in range(OVERLAP + 1):
        total = (1 << 17) * (entries[0][0] + (-1) ** n * entries[0][1])
        partial = 0
        for k in range(1, half):
            index = (k * n) % points
            partial += entries[k][0] * cos[index] - entries[k][1] * sin[index]
        taps.append(rr(total + 2 * partial, shift))

    spectrum = []
    for k in range(half + 1):
        re = sum(taps[n] * cos[(k * n) % points] for n in range(OVERLAP + 1))
        im = -sum(taps[n] * sin[(k * n) % points] for n in range(OVERLAP + 1))
        spectrum.append((sat(rr(re, 22), ACC_W), sat(rr(im, 22), ACC_W)))

    return [(spectrum[0][0], spectrum[half][0])] + spectrum[1:half]


def weights_from_acc(acc, points=32):
    half = _tables(points)["half"]
    lanes = []
    for lane in range(LANES):
        words = []
        for word in range(half):
            direct = acc[acc_entry(lane, word, False, points)]
            image = acc[acc_entry(lane, word, True, points)]
            words.append((sat(rr(direct[0], 20), WD_W), sat(rr(direct[1], 20), WD_W),
                          sat(rr(image[0], 20), WI_W), sat(rr(image[1], 20), WI_W)))
        lanes.append(words)
    return lanes


def acc_from_weights(weights_by_lane, points=32):
    """Accumulator contents that round exactly to the given weight words."""
    half = _tables(points)["half"]
    acc = [(0, 0)] * (2 * half * LANES)
    for lane in range(LANES):
        for word in range(half):
            w_re, w_im, v_re, v_im = weights_by_lane[lane][word]
            acc[acc_entry(lane, word, False, points)] = (w_re << 20, w_im << 20)
            acc[acc_entry(lane, word, True, points)] = (v_re << 20, v_im << 20)
    return acc


def epoch(acc, ref_frames, loop_frames, mu, points=32, window=True, gain=0):
    """One epoch: (accumulators, weight words by lane, export words).

    ref_frames[f][lane] and loop_frames[f][lane] are the lane's N samples of
    reference and loopback frame f, and gain is CTRL.out_gain at the arm.
    """
    half = _tables(points)["half"]
    acc = [(int(re), int(im)) for re, im in acc]
    for frame in range(CAPTURE_FRAMES):
        for lane in range(LANES):
            base = 2 * half * lane
            for entry, re, im in gradient(ref_frames[frame][lane], loop_frames[frame][lane],
                                          mu, points, gain):
                old = acc[base + entry]
                acc[base + entry] = (sat(old[0] + re, ACC_W), sat(old[1] + im, ACC_W))

    if window:
        for lane in range(LANES):
            for image in (False, True):
                start = acc_entry(lane, 0, image, points)
                acc[start:start + half] = constrain_response(acc[start:start + half], points)

    weights = weights_from_acc(acc, points)
    _, export = pack_load(weights, points)
    return acc, weights, export


# Capture memories

def loop_burst(lane_frames):
    """The 32-bit lb_data words of one burst, lane N in bits 8N+7:8N."""
    points = len(lane_frames[0])
    return [sum((lane_frames[lane][i] & 0xFF) << (8 * lane) for lane in range(LANES))
            for i in range(points)]


def loop_entries(burst):
    return [burst[2 * n] | (burst[2 * n + 1] << 32) for n in range(len(burst) // 2)]


def lane_from_burst(burst, lane):
    return [signed(word >> (8 * lane), 8) for word in burst]


# Sample bus: beats are (smp_data, smp_start, smp_valid)

def sample_beats(lane_frames):
    per_lane = [frame_beats(samples) for samples in lane_frames]
    beats = []
    for n in range(len(per_lane[0])):
        data = sum(per_lane[lane][n] << (16 * lane) for lane in range(LANES))
        beats.append((data, 1 if n == 0 else 0, 1))
    return beats


def lane_beat(data, lane):
    return (data >> (16 * lane)) & 0xFFFF


# Packets

OP_REG_WR = 1
OP_REG_RD = 2
OP_WT_LOAD = 3
OP_ACC_WR = 4
OP_ACC_RD = 5


def header_beat(opcode, length=0, address=0, data=0):
    if not (0 <= opcode < 16 and 0 <= length < 256 and 0 <= address < 256):
        raise ValueError("header field out of range")
    return (opcode << 60) | (length << 52) | (address << 32) | (data & 0xFFFFFFFF)


def reg_write_packet(address, data):
    return [(header_beat(OP_REG_WR, 0, address, data), 1, 0)]


def reg_read_packet(address):
    return [(header_beat(OP_REG_RD, 0, address), 1, 0)]


def weight_load_packet(weights_by_lane, points=32):
    beats, _ = pack_load(weights_by_lane, points)
    return [(header_beat(OP_WT_LOAD, len(beats)), 1, 0)] + [(beat, 0, 0) for beat in beats]


def acc_write_packet(address, entries):
    payload = [((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF) for re, im in entries]
    return [(header_beat(OP_ACC_WR, len(entries), address), 1, 0)] + [(beat, 0, 0) for beat in payload]


def acc_read_packet(address):
    return [(header_beat(OP_ACC_RD, 0, address), 1, 0)]


# Registers

REG_ID = 0x00
REG_CTRL = 0x01
REG_MU = 0x02
REG_TIMEOUT = 0x03
REG_COMMAND = 0x04
REG_STATUS = 0x05
REG_ERRORS = 0x06
REG_EPOCHS = 0x07
REG_FIFO_DROPS = 0x08

REG_RESET = {REG_CTRL: 0, REG_MU: 8, REG_TIMEOUT: 0x8000, REG_COMMAND: 0, REG_ERRORS: 0, REG_EPOCHS: 0,
             REG_FIFO_DROPS: 0}

# Releases whose register behaviour the model gives, oldest first. Before 1.3
# a packet to 0x08 drew PKT_ERR. From 1.5 ID bits 7:0 read 0x02, and a REG_WR
# to a read-only register changes nothing and sets ERRORS.RO_WRITE (bit 9);
# before, a write to EPOCHS loaded both counters from its data.
RELEASES = ("1.2", "1.3", "1.4", "1.5")
RELEASE = "1.5"
REG_LAST = {"1.2": REG_EPOCHS, "1.3": REG_FIFO_DROPS, "1.4": REG_FIFO_DROPS, "1.5": REG_FIFO_DROPS}
ID_REVISION = {"1.2": 0x01, "1.3": 0x01, "1.4": 0x01, "1.5": 0x02}
ERRORS_MASK = {"1.2": 0x000FF1FF, "1.3": 0x000FF1FF, "1.4": 0x000FF1FF, "1.5": 0x000FF3FF}
READ_ONLY = (REG_ID, REG_STATUS, REG_EPOCHS)

REG_MASK = {REG_CTRL: 0x0000000F, REG_MU: 0x1F, REG_TIMEOUT: 0xFFFFFF, REG_COMMAND: 0x3,
            REG_ERRORS: ERRORS_MASK[RELEASE], REG_EPOCHS: 0xFFFFFFFF, REG_FIFO_DROPS: 0xFFFFFFFF}

CTRL_ADAPT = 1 << 0
CTRL_BYPASS = 1 << 1
CTRL_GAIN_SHIFT = 2
COMMAND_ARM = 1 << 0
COMMAND_SWAP = 1 << 1


def release_from(release, first):
    """Whether release is first or a later one."""
    return RELEASES.index(release) >= RELEASES.index(first)


def id_value(points=32, release=RELEASE):
    return (0x5458 << 16) | (points << 8) | ID_REVISION[release]


def ctrl_value(adapt=False, bypass=False, gain=0):
    return (CTRL_ADAPT if adapt else 0) | (CTRL_BYPASS if bypass else 0) | ((gain & 3) << CTRL_GAIN_SHIFT)


def register_exists(address, release=RELEASE):
    return 0 <= address <= REG_LAST[release]


def sets_ro_write(address, release=RELEASE):
    """Whether a REG_WR to the address sets ERRORS.RO_WRITE."""
    return address in READ_ONLY and release_from(release, "1.5")


def errors_cycle(errors, events=0, clear=0, release=RELEASE):
    """ERRORS after one core cycle: clear holds the data of a REG_WR to ERRORS
    that acts in it, and events the bits set in it, which win over the clear."""
    return ((errors & ~clear) | events) & ERRORS_MASK[release]


def errors_after_write(errors, address, data, release=RELEASE):
    """ERRORS after a REG_WR header, with no other event in the cycle in which it acts.

    A header to an address that does not exist draws PKT_ERR instead, and
    COMMAND and FIFO_DROPS writes set no bit.
    """
    if not register_exists(address, release):
        return errors_cycle(errors, 1 << EVENT_ERROR_BIT[EV_PKT_ERR], release=release)
    if address == REG_ERRORS:
        return errors_cycle(errors, clear=data, release=release)
    if sets_ro_write(address, release):
        return errors_cycle(errors, 1 << ERR_RO_WRITE, release=release)
    return errors


def epochs_cycle(value, done=False, aborted=False, write=None, release=RELEASE):
    """EPOCHS after one core cycle with EPOCH_DONE, an abort and the data of a REG_WR to it (None for none).

    From 1.5 the write changes nothing. Before, it loaded both counters and
    the events of its cycle were lost.
    """
    if write is not None and not release_from(release, "1.5"):
        return write & 0xFFFFFFFF
    done_count = (value + int(done)) & 0xFFFF
    aborted_count = ((value >> 16) + int(aborted)) & 0xFFFF
    return (aborted_count << 16) | done_count


def decode_status_register(value):
    return {"epoch_active": value & 1, "epoch_phase": (value >> 1) & 7, "wt_page": (value >> 4) & 1,
            "wt_page_act": (value >> 5) & 0xF, "inactive_owned": (value >> 9) & 1,
            "loop_fifo_ready": (value >> 10) & 1}


# DAC FIFO drops and the FIFO_DROPS register

DAC_FIFO_WORDS = 16
FIFO_DROPS_LIMIT = 255


def fifo_takes_frame(held_words, clearing=False, points=32):
    """Whether lane N's DAC FIFO takes a frame whose first word is ready; otherwise lst_fifo_drop pulses."""
    return not clearing and DAC_FIFO_WORDS - held_words >= keep_words(points)


def fifo_drops_cycle(counts, drops=0, clear=False):
    """The four counts after one core cycle.

    drops has bit N set for a lst_fifo_drop pulse of lane N in the cycle, and
    clear is a REG_WR to FIFO_DROPS in it, whose data does not matter. The
    clear acts first, so a drop in its cycle is kept. A read in the cycle
    returns the counts from before it.
    """
    counts = [0] * LANES if clear else list(counts)
    return [min(count + ((drops >> lane) & 1), FIFO_DROPS_LIMIT) for lane, count in enumerate(counts)]


def fifo_drops_value(counts):
    return sum((count & 0xFF) << (8 * lane) for lane, count in enumerate(counts))


def fifo_drops_counts(value):
    return [(value >> (8 * lane)) & 0xFF for lane in range(LANES)]


def fifo_drops_read(drop_cycles, clear_cycles, cycle):
    """FIFO_DROPS as a REG_RD in cycle returns it.

    drop_cycles[N] holds the cycles of lane N's drops and clear_cycles those of
    the REG_WR packets to FIFO_DROPS, all counted since the last core reset.
    """
    drops = {}
    for lane, cycles in enumerate(drop_cycles):
        for when in cycles:
            drops[when] = drops.get(when, 0) | (1 << lane)
    clears = set(clear_cycles)
    counts = [0] * LANES
    for when in sorted(set(drops) | clears):
        if when >= cycle:
            break
        counts = fifo_drops_cycle(counts, drops.get(when, 0), when in clears)
    return fifo_drops_value(counts)


# Events and ERRORS bits

EV_EPOCH_DONE = 0x01
EV_PKT_ERR = 0x02
EV_LOAD_REJECT = 0x03
EV_ARM_REJECT = 0x04
EV_SWAP_REJECT = 0x05
EV_REF_ABORT = 0x10
EV_LB_FRAME_ERR = 0x11
EV_MON_RESET = 0x12
EV_TIMEOUT = 0x13

EVENT_ERROR_BIT = {EV_PKT_ERR: 0, EV_LOAD_REJECT: 1, EV_ARM_REJECT: 2, EV_SWAP_REJECT: 3,
                   EV_REF_ABORT: 4, EV_LB_FRAME_ERR: 5, EV_MON_RESET: 6, EV_TIMEOUT: 7}
EVENT_ABORTS = (EV_REF_ABORT, EV_LB_FRAME_ERR, EV_MON_RESET, EV_TIMEOUT)
ERR_STS_DROP = 8
ERR_RO_WRITE = 9


def err_frame_drop(lane):
    return 12 + lane


def err_fifo_drop(lane):
    return 16 + lane


# Status stream

STS_REG_RD = 1
STS_ACC_RD = 2
STS_EXPORT = 3
STS_EVENT = 4

STATUS_LENGTH = {STS_REG_RD: 1, STS_ACC_RD: 2, STS_EVENT: 0}


def status_header(kind, length, low):
    return (kind << 28) | (length << 20) | (low & 0xFFFFF)


def decode_status_header(word):
    kind = (word >> 28) & 0xF
    fields = {"type": kind, "length": (word >> 20) & 0xFF}
    if kind == STS_REG_RD:
        fields["address"] = word & 0xFF
    elif kind == STS_ACC_RD:
        fields["entry"] = word & 0x7F
    elif kind == STS_EXPORT:
        fields["epochs"] = word & 0xFFFF
    elif kind == STS_EVENT:
        fields["code"] = word & 0xFF
        fields["lane"] = (word >> 8) & 0xF
    return fields


def reg_read_message(address, value):
    return [status_header(STS_REG_RD, 1, address), value & 0xFFFFFFFF]


def acc_read_message(entry, value):
    return [status_header(STS_ACC_RD, 2, entry), value[0] & 0xFFFFFFFF, value[1] & 0xFFFFFFFF]


def export_message(weights_by_lane, epochs, points=32):
    _, words = pack_load(weights_by_lane, points)
    return [status_header(STS_EXPORT, len(words), epochs & 0xFFFF)] + words


def event_message(code, lane=0):
    return [status_header(STS_EVENT, 0, (lane << 8) | code)]
