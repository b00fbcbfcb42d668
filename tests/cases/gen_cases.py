#!/usr/bin/env python3
"""Writes the testbench vectors under tests/cases/<run>/: python3 tests/cases/gen_cases.py [run ...]"""

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import txeq_model as model  # noqa: E402

LANES = model.LANES
HALF = 16
POINTS = 32
KEEP = model.keep_words(POINTS)
STEP = POINTS - model.OVERLAP

# stimulus operations, as the testbench decodes them
OP_BEAT = 0
OP_RESET = 1
OP_CLOCK_STOP = 2
OP_CLOCK_HOLD = 3
OP_CLOCK_RUN = 4
OP_BURSTS = 5
OP_WAIT_STATUS = 6
OP_MARK = 7
OP_DELAY = 8
OP_END = 255

CORE = 0
MON = 5

MARK_SUSTAIN_BEGIN = 1
MARK_SUSTAIN_END = 2
MARK_EPOCH = 3
MARK_COST_BEGIN = 4
MARK_COST_END = 5
MARK_ARM = 6

FLAG_NONE = 1 << 0
FLAG_OLD = 1 << 1
FLAG_NEW = 1 << 2
FLAG_EPOCH = 1 << 3

# A weight load's swap may take this long after its last payload beat, so
# frames that start within it may use either page.
LOAD_SETTLE = 100
# Frames that start at least this many cycles after a CTRL or COMMAND header
# use the new setting.
CTRL_SETTLE = 4
# A load or swap owns the inactive page until the lanes follow, which takes
# up to about a lane's latency with frames in flight. The runs place no
# claim near the end of this time.
OWNED_SETTLE = 100

BURST_GAP = 2


class Case:
    """One run: stimulus, expected DAC frames and status messages, loopback bursts."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stim = []
        self.frames = []
        self.status = []
        self.bursts = []
        self.edge = 1
        self.ready = 0
        self.windows = 0
        self.transition = None
        self.position = 0
        self.from_stream = False
        self.output_stream = [[] for _ in range(LANES)]
        self.power_up()

    # Device state as the specification predicts it

    def power_up(self):
        self.pages = [None, None]
        self.page = 0
        self.owned_until = 0
        self.loop_clearing = False
        self.acc = [None] * (2 * HALF * LANES)
        self.core_state()

    def core_state(self):
        self.ctrl = 0
        self.mu = 8
        self.timeout = 0x8000
        self.errors = 0
        self.epochs_done = 0
        self.epochs_aborted = 0
        self.capture = None
        self.epoch_active = False
        self.arm_edge = 0
        self.epoch_mu = self.mu
        self.epoch_gain = 0
        self.page = 0
        self.transition = None

    def state(self):
        bypass = bool(self.ctrl & model.CTRL_BYPASS)
        gain = (self.ctrl >> model.CTRL_GAIN_SHIFT) & 3
        return (self.pages[self.page], bypass, gain)

    def begin_transition(self, old, until, epoch=False):
        if self.transition is not None and not self.transition["epoch"]:
            if self.edge <= self.transition["until"] + 1:
                raise ValueError(f"{self.name}: two setting changes overlap at edge {self.edge}")
        self.windows += 1
        self.transition = {"window": self.windows, "old": old, "until": until, "epoch": epoch}
        return self.windows

    # Stimulus lines

    def line(self, op, argument=0, data=0):
        self.stim.append((op << 88) | (argument << 64) | (data & ((1 << 64) - 1)))

    def beat(self, data, start=0, valid=0, boundary=False, frame_id=0):
        self.line(OP_BEAT, (frame_id << 3) | (int(boundary) << 2) | (start << 1) | valid, data)
        self.edge += 1

    def idle(self, count, abort=True):
        if count > 0 and abort:
            self.other_beat()
        for index in range(count):
            self.beat(0, boundary=index == 0)

    def idle_until(self, edge):
        self.idle(edge - self.edge)

    def mark(self, kind, value=0):
        self.line(OP_MARK, kind, value)

    def reset(self, domain, edges):
        self.line(OP_RESET, domain, edges)

    def reset_core(self, edges=8):
        self.reset(CORE, edges)
        self.ready = self.edge + edges + 4
        self.core_state()
        self.epoch_active = False

    def start_up(self, held_clocks=()):
        for clock in held_clocks:
            self.line(OP_CLOCK_HOLD, clock)
        self.reset_core(8)
        for domain in range(1, 6):
            self.reset(domain, 8)
        self.idle_until(self.ready)

    def expect(self, words, optional=False):
        for index, word in enumerate(words):
            flags = 1 if optional and index == 0 else 0
            self.status.append((flags, 0xFFFFFFFF, word))

    def event(self, code):
        self.expect(model.event_message(code))
        if code in model.EVENT_ERROR_BIT:
            self.errors |= 1 << model.EVENT_ERROR_BIT[code]
        if code in model.EVENT_ABORTS:
            self.epochs_aborted += 1
        if code == model.EV_EPOCH_DONE:
            self.epochs_done += 1

    # Frames

    def other_beat(self):
        """Any beat that is not part of a well-formed frame ends a reference capture that has begun."""
        if self.capture and len(self.capture) < model.CAPTURE_FRAMES:
            self.capture = None
            self.epoch_active = False
            self.event(model.EV_REF_ABORT)

    def lane_outputs(self, lanes, state):
        weights, bypass, gain = state
        if weights is None and not bypass:
            raise ValueError(f"{self.name}: frame at edge {self.edge} meets an unloaded page")
        return [model.lane_frame(lanes[lane], None if bypass else weights[lane], bypass, gain)
                for lane in range(LANES)]

    def frame(self, lanes, cut=None):
        """Sends one frame (lanes[L] = 32 samples); cut = beats sent of a malformed frame."""
        frame_id = len(self.frames)
        start = self.edge
        entries = []
        if cut is not None or start < self.ready:
            entries = [(FLAG_NONE, [0] * KEEP, [0] * KEEP)] * LANES
            outputs = None
        else:
            transition = self.transition
            new = self.lane_outputs(lanes, self.state())
            outputs = new
            if transition is not None and (transition["epoch"] or start <= transition["until"]):
                old = self.lane_outputs(lanes, transition["old"])
                outputs = old
                flags = FLAG_OLD | FLAG_NEW | (transition["window"] << 8)
                if transition["epoch"]:
                    flags |= FLAG_EPOCH
                entries = [(flags, old[lane], new[lane]) for lane in range(LANES)]
            else:
                entries = [(FLAG_OLD, new[lane], new[lane]) for lane in range(LANES)]
        self.frames.append(entries)
        from_stream = self.from_stream
        self.from_stream = False

        beats = model.sample_beats(lanes)
        count = len(beats) if cut is None else cut
        for index in range(count):
            data, first, valid = beats[index]
            self.beat(data, first, valid, boundary=index == 0, frame_id=frame_id)

        if cut is not None:
            if start >= self.ready:
                self.errors |= 0xF << model.err_frame_drop(0)
            self.other_beat()
        elif start >= self.ready:
            if (self.capture is not None and len(self.capture) < model.CAPTURE_FRAMES
                    and start >= self.arm_edge + CTRL_SETTLE):
                self.capture.append(lanes)
            if from_stream:
                for lane in range(LANES):
                    self.output_stream[lane] += model.words_to_samples(outputs[lane])
        return frame_id

    def stray_beat(self):
        self.other_beat()
        self.beat(self.rng.getrandbits(64), 0, 1, boundary=True)
        self.errors |= 0xF << model.err_frame_drop(0)

    def random_frame(self, amplitude=60):
        return [[self.rng.randint(-amplitude, amplitude) for _ in range(POINTS)] for _ in range(LANES)]

    def new_stream(self):
        # output_stream[lane][p] is the DAC sample at stream position p
        self.position = 0
        self.output_stream = [[0] * model.OVERLAP for _ in range(LANES)]

    def stream_frame(self, stream):
        """Frame of an overlap-save stream: positions 24f to 24f + 31."""
        start = self.position
        self.position += STEP
        self.from_stream = True
        return [stream[lane][start:start + POINTS] for lane in range(LANES)]

    # Packets

    def packet(self, beats):
        self.other_beat()
        for index, (data, start, valid) in enumerate(beats):
            self.beat(data, start, valid, boundary=index == 0)

    def reg_write(self, address, value):
        header_edge = self.edge
        self.packet(model.reg_write_packet(address, value))
        if address == model.REG_CTRL:
            old = self.state()
            self.ctrl = value & model.REG_MASK[address]
            if old != self.state():
                self.begin_transition(old, header_edge + CTRL_SETTLE - 1)
        elif address == model.REG_MU:
            self.mu = value & 0x1F
        elif address == model.REG_TIMEOUT:
            self.timeout = value & 0xFFFFFF
        elif address == model.REG_ERRORS:
            self.errors &= ~value
        elif address in (model.REG_ID, model.REG_STATUS):
            pass
        elif address == model.REG_EPOCHS:
            raise ValueError("a write to EPOCHS has no stated outcome")
        elif address == model.REG_COMMAND:
            if value & model.COMMAND_ARM:
                if (self.epoch_active or self.loop_clearing or not self.ctrl & model.CTRL_ADAPT
                        or self.ctrl & model.CTRL_BYPASS):
                    self.event(model.EV_ARM_REJECT)
                else:
                    self.epoch_active = True
                    self.capture = []
                    self.arm_edge = header_edge
                    self.epoch_mu = self.mu
                    self.epoch_gain = (self.ctrl >> model.CTRL_GAIN_SHIFT) & 3
            if value & model.COMMAND_SWAP:
                if self.owned():
                    self.event(model.EV_SWAP_REJECT)
                else:
                    old = self.state()
                    self.page ^= 1
                    self.begin_transition(old, header_edge + CTRL_SETTLE - 1)
                    self.owned_until = header_edge + OWNED_SETTLE
        else:
            self.event(model.EV_PKT_ERR)

    def owned(self):
        return self.edge <= self.owned_until

    def reg_value(self, address):
        # STATUS is read only once the lanes have no frame in flight
        if address == model.REG_ID:
            return model.id_value(POINTS)
        if address == model.REG_CTRL:
            return self.ctrl
        if address == model.REG_MU:
            return self.mu
        if address == model.REG_TIMEOUT:
            return self.timeout
        if address == model.REG_ERRORS:
            return self.errors
        if address == model.REG_EPOCHS:
            return (self.epochs_aborted << 16) | self.epochs_done
        if address == model.REG_STATUS:
            return (self.page << 4) | ((0xF if self.page else 0) << 5) | (1 << 10)
        raise ValueError(address)

    def reg_read(self, address, optional=False, gap=2):
        """Reads a register; the idle gap lets the status queue drain."""
        self.packet(model.reg_read_packet(address))
        self.idle(gap)
        if address == model.REG_COMMAND:
            raise ValueError("COMMAND reads back no stated value")
        if address > model.REG_EPOCHS:
            self.event(model.EV_PKT_ERR)
            return
        words = model.reg_read_message(address, self.reg_value(address))
        self.expect(words, optional)

    def weight_load(self, weights):
        rejected = self.owned()
        self.packet(model.weight_load_packet(weights))
        if rejected:
            self.event(model.EV_LOAD_REJECT)
            return None
        old = self.state()
        self.pages[self.page ^ 1] = weights
        self.page ^= 1
        window = self.begin_transition(old, self.edge - 1 + LOAD_SETTLE)
        self.owned_until = self.edge - 1 + OWNED_SETTLE
        return window

    def acc_write(self, address, entries):
        self.packet(model.acc_write_packet(address, entries))
        if self.epoch_active:
            self.event(model.EV_PKT_ERR)
            return
        for index, entry in enumerate(entries):
            self.acc[address + index] = entry

    def acc_read(self, address, gap=3):
        self.packet(model.acc_read_packet(address))
        self.idle(gap)
        if self.epoch_active or address > 127:
            self.event(model.EV_PKT_ERR)
            return
        self.expect(model.acc_read_message(address, self.acc[address]))

    def load_accumulators(self, weights):
        self.acc_write(0, model.acc_from_weights(weights))

    # Adaptation

    def add_bursts(self, bursts):
        first = len(self.bursts)
        for burst in bursts:
            self.bursts.append(burst + [0] * (64 - len(burst)))
        return first

    def send_bursts(self, first, count, length=POINTS, gap=BURST_GAP, reset_word=0):
        """Bursts from the bench's monitor; reset_word pulses mon_rst_n inside the last burst."""
        self.line(OP_BURSTS, count, first | (gap << 16) | (length << 32) | (reset_word << 48))

    def loop_frames(self, first_position, count, dac):
        """Loopback lane frames at stream positions 24f onward, through a DAC model."""
        frames = []
        for index in range(count):
            start = first_position + STEP * index
            frames.append([dac(self.output_stream[lane], start) for lane in range(LANES)])
        return frames

    def arm(self):
        self.mark(MARK_ARM)
        self.reg_write(model.REG_COMMAND, model.COMMAND_ARM)

    def arm_and_capture(self, source):
        """Arm, then frames back to back: the first starts too soon to be taken, the next 16 are R0 to R15.

        Returns the stream position of R0 for stream sources.
        """
        self.arm()
        source()
        position = self.position
        for _ in range(model.CAPTURE_FRAMES):
            source()
        if self.capture is None or len(self.capture) != model.CAPTURE_FRAMES:
            raise ValueError(f"{self.name}: capture incomplete")
        return position

    def finish_epoch(self, loops):
        """Predicts the epoch from the captured frames and the loopback frames."""
        if any(entry is None for entry in self.acc):
            raise ValueError(f"{self.name}: epoch with unset accumulators")
        self.acc, weights, _ = model.epoch(self.acc, self.capture, loops, self.epoch_mu, gain=self.epoch_gain)
        self.expect(model.export_message(weights, self.epochs_done))
        old = self.state()
        self.pages[self.page ^ 1] = weights
        self.page ^= 1
        self.event(model.EV_EPOCH_DONE)
        self.capture = None
        self.epoch_active = False
        return old, weights

    def epoch_region(self, old, frame_source, max_frames):
        """Frames that run until EPOCH_DONE, each allowed either page."""
        wait_index = self.wait_for_epoch(old)
        for _ in range(max_frames):
            frame_source()
        self.end_wait(wait_index)

    def wait_for_epoch(self, old):
        """Starts the stretch that the bench leaves as soon as EPOCH_DONE arrives."""
        window = self.begin_transition(old, None, epoch=True)
        self.mark(MARK_EPOCH, window)
        wait_index = len(self.stim)
        self.line(OP_WAIT_STATUS, 0, (0xFFFF_FFFF << 32) | model.event_message(model.EV_EPOCH_DONE)[0])
        return wait_index

    def idle_region(self, old, max_cycles, wait_index=None):
        if wait_index is None:
            wait_index = self.wait_for_epoch(old)
        for index in range(max_cycles // 16):
            self.beat(0, boundary=True)
            for _ in range(15):
                self.beat(0)
        self.end_wait(wait_index)

    def end_wait(self, wait_index):
        self.stim[wait_index] |= len(self.stim) << 64
        self.transition = None
        # The jump leaves the stimulus at an unknown edge.
        self.edge += 100000

    # Output files

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{word:024x}" for word in self.stim] + [f"{OP_END << 88:024x}"]
        (folder / "stim.hex").write_text("\n".join(lines) + "\n")
        words = []
        for entries in self.frames:
            for flags, old, new in entries:
                words += [flags] + list(old) + list(new)
        (folder / "frames.hex").write_text("".join(f"{word & 0xFFFF:04x}\n" for word in words))
        lines = [f"{flags:01x}{mask:08x}{value & 0xFFFFFFFF:08x}" for flags, mask, value in self.status]
        lines.append("8" + "0" * 16)
        (folder / "status.hex").write_text("\n".join(lines) + "\n")
        burst_words = [word for burst in self.bursts for word in burst] or [0]
        (folder / "bursts.hex").write_text("".join(f"{word:08x}\n" for word in burst_words))
        print(f"{self.name}: {len(self.stim)} stimulus lines, {len(self.frames)} frames, "
              f"{len(self.status)} status words, {len(self.bursts)} bursts")


# Weights and signals

def unity():
    return [model.unity_weights(POINTS) for _ in range(LANES)]


def delayed():
    return [model.delay_weights(POINTS) for _ in range(LANES)]


def scaled(gain):
    """Every bin at one real gain (1024 is unity)."""
    return [[(gain, gain, 0, 0)] + [(gain, 0, 0, 0)] * (HALF - 1) for _ in range(LANES)]


def mild_weights(rng):
    lanes = []
    for _ in range(LANES):
        words = [(1024 + rng.randint(-120, 120), 1024 + rng.randint(-120, 120), rng.randint(-40, 40),
                  rng.randint(-40, 40))]
        for _ in range(1, HALF):
            words.append((1024 + rng.randint(-150, 150), rng.randint(-150, 150), rng.randint(-60, 60),
                          rng.randint(-60, 60)))
        lanes.append(words)
    return lanes


def smooth_stream(rng, length, amplitude=50):
    """Band-limited noise: random steps through a short low-pass filter."""
    streams = []
    for _ in range(LANES):
        raw = [rng.uniform(-1.0, 1.0) for _ in range(length + 8)]
        taps = [0.1, 0.2, 0.4, 0.2, 0.1]
        values = []
        for n in range(length):
            values.append(sum(tap * raw[n + index] for index, tap in enumerate(taps)))
        peak = max(abs(value) for value in values) or 1.0
        streams.append([int(round(amplitude * value / peak)) for value in values])
    return streams


def ideal_dac(stream, start):
    return list(stream[start:start + POINTS])


def skewed_dac(gain=0.92, delay=0.3, skew=0.2):
    """Two interleaved sub-converters, the odd one late by skew, both late by delay."""
    def sample(stream, position):
        total = 0.0
        for tap in range(-8, 9):
            index = int(math.floor(position)) + tap
            if 0 <= index < len(stream):
                offset = position - index
                window = 0.5 + 0.5 * math.cos(math.pi * offset / 9.0)
                total += stream[index] * window * (math.sin(math.pi * offset) / (math.pi * offset)
                                                   if abs(offset) > 1e-9 else 1.0)
        return total

    def dac(stream, start):
        frame = []
        for n in range(POINTS):
            position = start + n - delay - (skew if n % 2 else 0.0)
            frame.append(model.sat(int(round(gain * sample(stream, position))), 8))
        return frame
    return dac


def loop_error(stream, weights, dac, frames=16):
    """Squared error at the kept positions between the looped-back samples and the sent ones delayed by 4."""
    outputs = [[0] * model.OVERLAP for _ in range(LANES)]
    total = 0
    for index in range(frames + 1):
        for lane in range(LANES):
            samples = stream[lane][STEP * index:STEP * index + POINTS]
            outputs[lane] += model.words_to_samples(model.lane_frame(samples, weights[lane]))
    for index in range(1, frames + 1):
        for lane in range(LANES):
            looped = dac(outputs[lane], STEP * index)
            sent = stream[lane][STEP * index:STEP * index + POINTS]
            delay = model.OVERLAP // 2
            total += sum((sent[n - delay] - looped[n]) ** 2 for n in range(model.OVERLAP, POINTS))
    return total


def tone(bin_index, amplitude, phase=0.0):
    return [int(round(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS + phase)))
            for n in range(POINTS)]


def close_to(outputs, samples, tolerance, scale=1.0):
    got = model.words_to_samples(outputs)
    want = [scale * value for value in samples[model.OVERLAP:]]
    return max(abs(a - b) for a, b in zip(got, want)) <= tolerance


# Runs

def workload():
    case = Case("workload", 101)
    case.start_up()
    weights = delayed()
    case.weight_load(weights)
    case.idle(64)
    case.load_accumulators(weights)
    case.reg_write(model.REG_MU, 0)
    case.reg_write(model.REG_CTRL, model.ctrl_value(adapt=True))
    case.idle(16)

    stream = smooth_stream(case.rng, STEP * 1200 + POINTS)
    case.new_stream()
    for _ in range(40):
        case.frame(case.stream_frame(stream))

    # One header beat, then frames back to back
    case.mark(MARK_SUSTAIN_BEGIN)
    position = case.arm_and_capture(lambda: case.frame(case.stream_frame(stream)))
    loops = case.loop_frames(position, model.CAPTURE_FRAMES, skewed_dac(gain=0.9, delay=0.1, skew=0.15))
    first = case.add_bursts([model.loop_burst(frame) for frame in loops])
    case.send_bursts(first, model.CAPTURE_FRAMES)
    for _ in range(8):
        case.frame(case.stream_frame(stream))
    old, _ = case.finish_epoch(loops)
    case.epoch_region(old, lambda: case.frame(case.stream_frame(stream)), 1000)
    for _ in range(40):
        case.frame(case.stream_frame(stream))
    case.mark(MARK_SUSTAIN_END)
    case.idle(64)
    case.reg_read(model.REG_EPOCHS)
    case.reg_read(model.REG_ERRORS)
    return case


def packets():
    case = Case("packets", 202)
    case.start_up()
    case.idle(64)

    # register file after reset
    for address in (model.REG_ID, model.REG_CTRL, model.REG_MU, model.REG_TIMEOUT, model.REG_STATUS,
                    model.REG_ERRORS, model.REG_EPOCHS):
        case.reg_read(address)
    case.idle(8)

    # writes, unused bits, and two writes back to back
    case.reg_write(model.REG_MU, 0xFFFFFFFF)
    case.reg_read(model.REG_MU)
    case.reg_write(model.REG_TIMEOUT, 0xFF123456)
    case.reg_read(model.REG_TIMEOUT)
    case.reg_write(model.REG_MU, 3)
    case.reg_write(model.REG_MU, 12)
    case.reg_read(model.REG_MU)
    case.reg_write(model.REG_CTRL, 0xFFFFFFF0)
    case.reg_read(model.REG_CTRL)
    case.reg_write(model.REG_ID, 0xFFFFFFFF)
    case.reg_write(model.REG_STATUS, 0xFFFFFFFF)
    case.reg_read(model.REG_ID)
    case.idle(8)

    # malformed packets
    case.reg_write(0x08, 1)
    case.reg_read(0x20)
    case.reg_read(0xFF)
    for opcode in (0, 6, 15):
        case.packet([(model.header_beat(opcode, 0, 0, 0), 1, 0)])
        case.event(model.EV_PKT_ERR)
    case.packet([(model.header_beat(model.OP_REG_WR, 1, model.REG_MU, 5), 1, 0), (0, 0, 0)])
    case.event(model.EV_PKT_ERR)
    case.packet([(model.header_beat(model.OP_ACC_RD, 1, 3), 1, 0), (0, 0, 0)])
    case.event(model.EV_PKT_ERR)
    case.packet([(model.header_beat(model.OP_ACC_WR, 0, 3), 1, 0)])
    case.event(model.EV_PKT_ERR)
    case.packet([(model.header_beat(model.OP_ACC_WR, 10, 120), 1, 0)] + [(0, 0, 0)] * 10)
    case.event(model.EV_PKT_ERR)
    case.packet([(model.header_beat(model.OP_ACC_RD, 0, 128), 1, 0)])
    case.event(model.EV_PKT_ERR)
    short_load = model.weight_load_packet(unity())[:46]
    case.packet([(model.header_beat(model.OP_WT_LOAD, 45), 1, 0)] + short_load[1:])
    case.event(model.EV_PKT_ERR)
    case.reg_read(model.REG_MU)
    case.reg_read(model.REG_ERRORS)
    case.reg_write(model.REG_ERRORS, 1 << model.EVENT_ERROR_BIT[model.EV_PKT_ERR])
    case.reg_read(model.REG_ERRORS)
    case.idle(8)

    # loads: a second load and a swap while the first owns the page
    weights_a = mild_weights(case.rng)
    weights_b = mild_weights(case.rng)
    case.weight_load(weights_a)
    case.weight_load(weights_b)
    case.idle(128)
    case.weight_load(weights_b)
    case.reg_write(model.REG_COMMAND, model.COMMAND_SWAP)
    case.idle(128)
    for _ in range(4):
        case.frame(case.random_frame())
    case.idle(40)
    case.reg_write(model.REG_COMMAND, model.COMMAND_SWAP)
    case.idle(8)
    for _ in range(4):
        case.frame(case.random_frame())
    case.idle(160)
    case.reg_read(model.REG_STATUS)

    # fresh weights in both pages, so that a fault above does not spread
    weights_c = mild_weights(case.rng)
    case.weight_load(weights_c)
    case.idle(128)
    case.weight_load(weights_c)
    case.idle(128)

    # accumulators: a full write, then writes and reads back to back
    acc = [(case.rng.getrandbits(32) - (1 << 31), case.rng.getrandbits(32) - (1 << 31))
           for _ in range(2 * HALF * LANES)]
    case.acc_write(0, acc)
    for address in (0, 1, 63, 64, 127):
        case.acc_read(address)
    case.acc_write(17, [(0x12345678, -0x1234567)])
    case.acc_read(17, gap=0)
    case.acc_write(126, [(-5, 7), (1 << 30, -(1 << 31))])
    case.acc_read(127, gap=0)
    case.acc_read(126)
    case.idle(8)

    # frames cut short, a stray beat, a frame restarted inside a frame
    case.frame(case.random_frame(), cut=15)
    case.idle(3)
    case.frame(case.random_frame())
    case.stray_beat()
    case.frame(case.random_frame(), cut=9)
    case.frame(case.random_frame())
    case.idle(4)
    case.reg_read(model.REG_ERRORS)

    # packets cut by a frame, by a header and by a stray beat; a cut ACC_WR keeps what it wrote
    case.packet(model.acc_write_packet(40, [(1, 2), (3, 4), (5, 6), (7, 8)])[:3])
    case.acc[40], case.acc[41] = (1, 2), (3, 4)
    case.event(model.EV_PKT_ERR)
    case.frame(case.random_frame())
    case.packet(model.acc_write_packet(41, [(9, 9), (9, 9)])[:2])
    case.acc[41] = (9, 9)
    case.event(model.EV_PKT_ERR)
    case.acc_read(40)
    case.acc_read(41)
    case.packet(model.acc_write_packet(42, [(9, 9), (9, 9)])[:2])
    case.acc[42] = (9, 9)
    case.event(model.EV_PKT_ERR)
    case.stray_beat()
    case.idle(4)
    case.reg_read(model.REG_ERRORS)
    case.reg_write(model.REG_ERRORS, 0xFFFFFFFF)
    case.idle(4)

    # arm without adapt, arm in bypass, and an abort by an idle beat after R0
    case.arm()
    case.reg_write(model.REG_CTRL, model.ctrl_value(adapt=True, bypass=True))
    case.idle(8)
    case.arm()
    case.idle(8)
    case.reg_write(model.REG_MU, 9)
    case.reg_write(model.REG_CTRL, model.ctrl_value(adapt=True))
    case.idle(8)
    case.arm()
    for _ in range(3):
        case.frame(case.random_frame())
    case.idle(8)

    # a whole epoch, with packets that meet it
    weights = case.pages[case.page]
    case.load_accumulators(weights)
    case.idle(8)
    stream = smooth_stream(case.rng, STEP * 40 + POINTS)
    case.new_stream()
    position = case.arm_and_capture(lambda: case.frame(case.stream_frame(stream)))
    loops = case.loop_frames(position, model.CAPTURE_FRAMES, ideal_dac)
    first = case.add_bursts([model.loop_burst(frame) for frame in loops])
    case.arm()
    case.idle(8)
    case.acc_write(5, [(1, 1)])
    case.acc_read(5)
    case.send_bursts(first, model.CAPTURE_FRAMES)
    case.idle(4)
    old, _ = case.finish_epoch(loops)
    case.idle_region(old, 12000)
    case.idle(16)
    for _ in range(4):
        case.frame(case.random_frame())
    case.idle(16)
    case.reg_read(model.REG_EPOCHS)
    case.acc_read(5)

    # A load timed to meet the epoch's write-back. It is either taken and the
    # epoch waits for its swap, or rejected because the epoch owns the page
    # already; either way the epoch's weights end up in use.
    position = case.arm_and_capture(lambda: case.frame(case.stream_frame(stream)))
    loops = case.loop_frames(position, model.CAPTURE_FRAMES, ideal_dac)
    first = case.add_bursts([model.loop_burst(frame) for frame in loops])
    case.send_bursts(first, model.CAPTURE_FRAMES)
    old = case.state()
    wait_index = case.wait_for_epoch(old)
    case.line(OP_DELAY, 0, 90)
    case.edge += 100000
    case.packet(model.weight_load_packet(scaled(900)))
    case.status.append((1, 0xFFFFFFFF, model.event_message(model.EV_LOAD_REJECT)[0]))
    case.pages[case.page ^ 1] = scaled(900)
    case.page ^= 1
    case.finish_epoch(loops)
    case.idle_region(old, 12000, wait_index)
    case.idle(16)
    for _ in range(4):
        case.frame(case.random_frame())
    case.idle(16)
    case.reg_write(model.REG_ERRORS, 0xFFFFFFFF)
    case.errors = 0
    case.reg_read(model.REG_EPOCHS)

    # capture ended by a short burst, and bursts with no arm
    case.arm_and_capture(lambda: case.frame(case.random_frame()))
    first = case.add_bursts([model.loop_burst(case.random_frame()) for _ in range(4)])
    case.send_bursts(first, 2)
    case.send_bursts(first + 2, 1, length=31)
    case.idle(400)
    case.capture = None
    case.epoch_active = False
    case.event(model.EV_LB_FRAME_ERR)
    case.send_bursts(first + 3, 1, length=33)
    case.idle(200)
    case.reg_read(model.REG_EPOCHS)

    # status queue: sixteen reads at once, the first five always kept
    cycle_addresses = (model.REG_ID, model.REG_CTRL, model.REG_MU, model.REG_TIMEOUT, model.REG_EPOCHS)
    for index in range(16):
        case.reg_read(cycle_addresses[index % 5], optional=index >= 5, gap=0)
    case.errors |= 1 << model.ERR_STS_DROP
    case.idle(64)
    case.reg_read(model.REG_ERRORS)

    # a load cut by a frame is dropped whole, and the next load is taken
    case.packet(model.weight_load_packet(scaled(700))[:12])
    case.event(model.EV_PKT_ERR)
    case.frame(case.random_frame())
    case.idle(40)
    case.weight_load(scaled(1300))
    case.idle(128)
    for _ in range(3):
        case.frame(case.random_frame())
    case.idle(40)
    case.reg_read(model.REG_ERRORS)

    # a second swap while the lanes still show the first one's old page is rejected
    for _ in range(4):
        case.frame(case.random_frame())
    case.reg_write(model.REG_COMMAND, model.COMMAND_SWAP)
    for _ in range(3):
        case.frame(case.random_frame())
    case.reg_write(model.REG_COMMAND, model.COMMAND_SWAP)
    for _ in range(8):
        case.frame(case.random_frame())
    case.idle(160)
    case.reg_read(model.REG_STATUS)
    case.reg_read(model.REG_ERRORS)
    return case


def loadcost():
    case = Case("loadcost", 303)
    case.start_up()
    case.weight_load(mild_weights(case.rng))
    case.idle(128)
    for _ in range(24):
        case.frame(case.random_frame())
    case.mark(MARK_COST_BEGIN, 4)
    for _ in range(8):
        case.frame(case.random_frame())
    case.weight_load(mild_weights(case.rng))
    case.idle(1, abort=False)
    for _ in range(24):
        case.frame(case.random_frame())
    case.reg_write(model.REG_COMMAND, model.COMMAND_SWAP)
    case.idle(15)
    for _ in range(24):
        case.frame(case.random_frame())
    case.mark(MARK_COST_END)
    for _ in range(8):
        case.frame(case.random_frame())
    case.idle(16)
    case.reg_read(model.REG_ERRORS)
    return case


def pageswap():
    case = Case("pageswap", 404)
    case.start_up()
    case.weight_load(unity())
    case.idle(128)
    case.weight_load(scaled(2047))
    case.idle(128)
    for offset in range(HALF):
        for _ in range(8):
            case.frame(case.random_frame(40))
        case.idle(offset)
        case.reg_write(model.REG_COMMAND, model.COMMAND_SWAP)
        for _ in range(2):
            case.frame(case.random_frame(40))
    case.idle(160)
    case.reg_read(model.REG_STATUS)
    case.reg_read(model.REG_ERRORS)
    return case


def tones():
    case = Case("tones", 505)
    case.start_up()
    case.weight_load(unity())
    case.idle(128)

    # single-bin tones with unity weights come back as sent
    for bin_index in (1, 5, 15):
        for phase in (0.0, 0.7):
            lanes = [tone(bin_index, 90, phase + lane * 0.4) for lane in range(LANES)]
            entry = case.frame(lanes)
            for lane in range(LANES):
                assert close_to(case.frames[entry][lane][1], lanes[lane], 2), (bin_index, lane)

    # DC and Nyquist with their own gains, and with image gains between them
    gains = scaled(1024)
    for lane in range(LANES):
        gains[lane][0] = (512 + 128 * lane, 1536 - 128 * lane, 0, 0)
    case.idle(16)
    case.weight_load(gains)
    case.idle(128)
    dc = [[40 + 5 * lane] * POINTS for lane in range(LANES)]
    nyquist = [[(30 + 5 * lane) * (-1) ** n for n in range(POINTS)] for lane in range(LANES)]
    for lanes, field in ((dc, 0), (nyquist, 1)):
        entry = case.frame(lanes)
        for lane in range(LANES):
            scale = gains[lane][0][field] / 1024
            assert close_to(case.frames[entry][lane][1], lanes[lane], 2, scale), (field, lane)
    images = scaled(1024)
    for lane in range(LANES):
        images[lane][0] = (900, 700, 200 - 50 * lane, -300 + 60 * lane)
        images[lane][5] = (1024, 0, 300, -200)
        images[lane][11] = (1024, 0, -250, 100)
    case.idle(16)
    case.weight_load(images)
    case.idle(128)
    case.frame(dc)
    case.frame(nyquist)
    case.frame([tone(5, 80, 0.3) for _ in range(LANES)])
    case.frame([tone(11, 80, 1.1) for _ in range(LANES)])
    for _ in range(4):
        case.frame(case.random_frame(100))

    # bypass and output gain, each frame four cycles after its CTRL write
    for value in (model.ctrl_value(bypass=True), model.ctrl_value(gain=1), model.ctrl_value(gain=3),
                  model.ctrl_value(bypass=True, gain=2), 0):
        case.idle(8)
        case.reg_write(model.REG_CTRL, value)
        case.idle(CTRL_SETTLE - 1)
        lanes = case.random_frame(70)
        entry = case.frame(lanes)
        if value == model.ctrl_value(bypass=True):
            for lane in range(LANES):
                assert close_to(case.frames[entry][lane][1], lanes[lane], 2)
        case.frame([tone(1, 100) for _ in range(LANES)])
    case.idle(16)
    case.reg_read(model.REG_CTRL)
    case.reg_read(model.REG_ERRORS)
    return case


def adapt():
    case = Case("adapt", 606)
    case.start_up()
    weights = delayed()
    case.weight_load(weights)
    case.idle(128)
    case.load_accumulators(weights)
    case.reg_write(model.REG_MU, 0)
    case.reg_write(model.REG_CTRL, model.ctrl_value(adapt=True))
    case.idle(8)
    stream = smooth_stream(case.rng, STEP * 200 + POINTS, amplitude=120)
    case.new_stream()
    dac = skewed_dac(gain=0.7, delay=0.3, skew=0.3)
    errors = [loop_error(stream, weights, dac)]
    for _ in range(3):
        for _ in range(2):
            case.frame(case.stream_frame(stream))
        position = case.arm_and_capture(lambda: case.frame(case.stream_frame(stream)))
        loops = case.loop_frames(position, model.CAPTURE_FRAMES, dac)
        first = case.add_bursts([model.loop_burst(frame) for frame in loops])
        case.send_bursts(first, model.CAPTURE_FRAMES)
        old, weights = case.finish_epoch(loops)
        errors.append(loop_error(stream, weights, dac))
        case.idle_region(old, 12000)
        case.idle(16)
    for _ in range(4):
        case.frame(case.stream_frame(stream))
    case.idle(16)
    case.reg_read(model.REG_EPOCHS)
    print("adapt: loopback squared error by epoch", errors)
    assert errors[-1] < errors[0], "the loop does not converge"
    return case


def reset_core():
    case = Case("reset_core", 707)
    case.start_up()
    weights = mild_weights(case.rng)
    case.weight_load(weights)
    case.idle(128)
    case.weight_load(weights)
    case.idle(128)
    for _ in range(20):
        case.frame(case.random_frame())

    # reset in mid-frame, frames flowing through it, one starting at the first ready edge
    lanes = case.random_frame()
    beats = model.sample_beats(lanes)
    frame_id = len(case.frames)
    case.frames.append([(FLAG_NONE, [0] * KEEP, [0] * KEEP)] * LANES)
    for index in range(7):
        data, first, valid = beats[index]
        case.beat(data, first, valid, boundary=index == 0, frame_id=frame_id)
    case.reset_core(6)
    for index in range(7, 16):
        data, first, valid = beats[index]
        case.beat(data, first, valid, frame_id=frame_id)
    while case.edge + 16 <= case.ready:
        case.frame(case.random_frame())
    case.idle_until(case.ready)
    for _ in range(12):
        case.frame(case.random_frame())

    # Resets of the shortest legal length, one at each beat of a frame, with frames back to back.
    # Two of these phases find the inverse transform halfway through a frame, whose word indices are
    # still in flight when the reset ends.
    for phase in range(HALF):
        for _ in range(8):
            case.frame(case.random_frame())
        beats = model.sample_beats(case.random_frame())
        frame_id = len(case.frames)
        case.frames.append([(FLAG_NONE, [0] * KEEP, [0] * KEEP)] * LANES)
        for index in range(phase):
            data, first, valid = beats[index]
            case.beat(data, first, valid, boundary=index == 0, frame_id=frame_id)
        case.reset_core(4)
        for index in range(phase, HALF):
            if case.edge >= case.ready:
                break
            data, first, valid = beats[index]
            case.beat(data, first, valid, boundary=index == phase, frame_id=frame_id)
        case.idle_until(case.ready)
    for _ in range(8):
        case.frame(case.random_frame())
    case.idle(16)
    for address in (model.REG_CTRL, model.REG_MU, model.REG_ERRORS, model.REG_EPOCHS):
        case.reg_read(address)

    # reset during an epoch: lost without a message, then an epoch that must see no old words
    case.load_accumulators(weights)
    case.reg_write(model.REG_CTRL, model.ctrl_value(adapt=True))
    case.idle(8)
    case.arm_and_capture(lambda: case.frame(case.random_frame()))
    first = case.add_bursts([model.loop_burst(case.random_frame()) for _ in range(model.CAPTURE_FRAMES)])
    case.send_bursts(first, model.CAPTURE_FRAMES)
    case.idle(300)
    case.reset_core(6)
    case.idle_until(case.ready)
    case.reg_read(model.REG_EPOCHS)
    case.idle(1200)
    stream = smooth_stream(case.rng, STEP * 40 + POINTS)
    case.new_stream()
    case.load_accumulators(weights)
    case.reg_write(model.REG_CTRL, model.ctrl_value(adapt=True))
    case.idle(8)
    position = case.arm_and_capture(lambda: case.frame(case.stream_frame(stream)))
    loops = case.loop_frames(position, model.CAPTURE_FRAMES, ideal_dac)
    first = case.add_bursts([model.loop_burst(frame) for frame in loops])
    case.send_bursts(first, model.CAPTURE_FRAMES)
    old, _ = case.finish_epoch(loops)
    case.idle_region(old, 12000)
    case.idle(16)
    for _ in range(4):
        case.frame(case.random_frame())
    case.idle(16)
    case.reg_read(model.REG_EPOCHS)
    case.reg_read(model.REG_ERRORS)
    return case


def reset_dac():
    case = Case("reset_dac", 808)
    case.start_up()
    case.weight_load(mild_weights(case.rng))
    case.idle(128)
    for _ in range(12):
        case.frame(case.random_frame())
    for lane in range(LANES):
        for index in range(24):
            if index == 5:
                case.reset(1 + lane, 40)
                case.errors |= 1 << model.err_fifo_drop(lane)
            case.frame(case.random_frame())
    case.idle(16)
    case.reg_read(model.REG_ERRORS)
    return case


def reset_mon():
    case = Case("reset_mon", 909)
    case.start_up()
    weights = unity()
    case.weight_load(weights)
    case.idle(128)
    case.load_accumulators(weights)
    case.reg_write(model.REG_CTRL, model.ctrl_value(adapt=True))
    case.idle(8)
    stream = smooth_stream(case.rng, STEP * 60 + POINTS)
    case.new_stream()

    # monitor reset in the middle of the sixth burst
    position = case.arm_and_capture(lambda: case.frame(case.stream_frame(stream)))
    loops = case.loop_frames(position, model.CAPTURE_FRAMES, ideal_dac)
    first = case.add_bursts([model.loop_burst(frame) for frame in loops])
    case.send_bursts(first, 6, reset_word=12)
    case.send_bursts(first + 6, 4)
    case.idle(16 * 34 * 2)
    case.capture = None
    case.epoch_active = False
    case.event(model.EV_MON_RESET)
    case.idle(800)
    case.reg_read(model.REG_EPOCHS)
    case.reg_read(model.REG_ERRORS)

    # an arm while the loopback FIFO clears under a long monitor reset
    case.reset(MON, 40)
    case.idle(30)
    case.loop_clearing = True
    case.arm()
    case.loop_clearing = False
    case.idle(200)
    case.reg_read(model.REG_ERRORS)

    # a clean epoch after it
    position = case.arm_and_capture(lambda: case.frame(case.stream_frame(stream)))
    loops = case.loop_frames(position, model.CAPTURE_FRAMES, ideal_dac)
    first = case.add_bursts([model.loop_burst(frame) for frame in loops])
    case.send_bursts(first, model.CAPTURE_FRAMES)
    old, _ = case.finish_epoch(loops)
    case.idle_region(old, 12000)
    case.idle(16)
    case.reg_read(model.REG_EPOCHS)
    return case


def clocks():
    case = Case("clocks", 1010)
    case.start_up(held_clocks=(3,))
    weights = mild_weights(case.rng)
    case.weight_load(weights)
    case.idle(128)

    # dac_clk2 starts late; its reset is released only after eight of its edges
    for index in range(40):
        if index == 24:
            case.line(OP_CLOCK_RUN, 3)
        case.frame(case.random_frame())
    case.errors |= 1 << model.err_fifo_drop(2)

    # dac_clk1 stopped for 1 us while frames flow
    case.line(OP_CLOCK_STOP, 2, 1000)
    for _ in range(90):
        case.frame(case.random_frame())
    case.errors |= 1 << model.err_fifo_drop(1)
    case.idle(16)
    case.reg_read(model.REG_ERRORS)

    # mon_clk stopped mid-capture ends the epoch by its timeout
    case.load_accumulators(weights)
    case.reg_write(model.REG_TIMEOUT, 2500)
    case.reg_write(model.REG_CTRL, model.ctrl_value(adapt=True))
    case.idle(8)
    case.arm_and_capture(lambda: case.frame(case.random_frame()))
    first = case.add_bursts([model.loop_burst(case.random_frame()) for _ in range(model.CAPTURE_FRAMES)])
    case.send_bursts(first, model.CAPTURE_FRAMES)
    case.idle(200)
    case.line(OP_CLOCK_STOP, MON, 3000)
    case.idle(2600)
    case.capture = None
    case.epoch_active = False
    case.event(model.EV_TIMEOUT)
    case.idle(2600)
    case.reg_read(model.REG_EPOCHS)

    # core_clk stopped mid-capture fills the loopback FIFO
    case.arm_and_capture(lambda: case.frame(case.random_frame()))
    first = case.add_bursts([model.loop_burst(case.random_frame()) for _ in range(model.CAPTURE_FRAMES)])
    case.send_bursts(first, model.CAPTURE_FRAMES)
    case.idle(100)
    case.line(OP_CLOCK_STOP, CORE, 300)
    case.idle(200)
    case.capture = None
    case.epoch_active = False
    case.event(model.EV_LB_FRAME_ERR)
    case.idle(1200)
    for _ in range(6):
        case.frame(case.random_frame())
    case.idle(16)
    case.reg_read(model.REG_EPOCHS)
    case.reg_read(model.REG_ERRORS)
    return case


RUNS = {run.__name__: run for run in (workload, packets, loadcost, pageswap, tones, adapt, reset_core,
                                      reset_dac, reset_mon, clocks)}


def main(names):
    for name in names or RUNS:
        case = RUNS[name]()
        case.write(pathlib.Path(__file__).resolve().parent / name)


if __name__ == "__main__":
    main(sys.argv[1:])
