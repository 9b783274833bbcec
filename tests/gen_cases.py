#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py    Testbench command and stream files from the model
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import wfc_model as wm
import wfc_system as ws

T = wm.FIT_TAPS
CELLS = wm.CELLS
BANKS = 4

CTRL     = ws.ADDR_CTRL
STATUS   = ws.ADDR_STATUS
CODER    = ws.ADDR_CODER
EVENTS   = ws.ADDR_EVENTS
TRUNC    = ws.ADDR_TRUNC
DROP     = ws.ADDR_DROP
CAL_ADDR = ws.ADDR_CALADDR
CAL_DATA = ws.ADDR_CALDATA
TAP_A    = ws.ADDR_TAP_A
TAP_B    = ws.ADDR_TAP_B
ALL      = 0xFFFFFFFF

# Waits that place a reset in mid-stream and across the close of a 32-sample
# ROI, at the latencies seen in the testbench. No expected value depends on
# where the reset lands.
STREAM_MIDDLE = 170
CLOSE_WAITS   = range(32, 48)

# Stream held off while four events are started and closed, longer than
# any run of them takes
HELD_STALL = 1000

# Spacing of a lost event's late samples, so that sample 40 arrives about
# 120 cycles after the next start is first offered
LATE_SPACING  = 26

# Pulse rate and noise level of the workload's figure window
WORKLOAD_HITS  = 0.6
WORKLOAD_NOISE = 5
WORKLOAD_LATE  = 6

PULSE_SHAPES = [
    [4, 30, 85, 100, 70, 42, 24, 13, 7, 4, 2, 1],
    [15, 60, 100, 88, 58, 34, 19, 10, 5, 3, 1],
    [2, 12, 55, 100, 92, 63, 38, 22, 12, 6, 3, 2, 1],
]


# ------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.system = ws.System()
        self.commands = []

    def add(self, name, *args, schedules=None):
        command = ws.Command(name, *args, schedules=schedules)
        self.system.apply(command)
        self.commands.append(command)
        return command

    def wr(self, addr, data, err=None):
        return self.add("WR", addr, data, err)

    def rd(self, addr, data=None, mask=ALL, err=None):
        return self.add("RD", addr, data, mask, err)

    def poll(self, addr, data, mask):
        return self.add("POLL", addr, data, mask)

    def evt(self, start, length, schedules=None):
        return self.add("EVT", start, length, schedules=schedules or {})

    def op(self, name, *args):
        return self.add(name, *args)

    def text(self):
        return ws.format_commands(self.commands), ws.format_expected(self.system.events)


# ------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------

def template_taps(taps=T):
    base = [taps * taps - (2 * k - taps + 1) ** 2 for k in range(taps)]
    top = max(k * b for k, b in enumerate(base))
    taps_a = [b * 2047 // top for b in base]
    return taps_a, [k * a for k, a in enumerate(taps_a)]


def signed12(value):
    return value & 0xFFF


def load(case, coder=None, taps=None, cal=None):
    if coder is not None:
        case.wr(CODER, coder.register(), 0)
    if taps is not None:
        for k in range(T):
            case.wr(TAP_A + 4 * k, signed12(taps[0][k]), 0)
            case.wr(TAP_B + 4 * k, signed12(taps[1][k]), 0)
    if cal:
        address = None
        for channel, cell in sorted(cal):
            target = (channel << 10) | cell
            if target != address:
                case.wr(CAL_ADDR, target, 0)
            case.wr(CAL_DATA, cal[(channel, cell)], 0)
            address = (target + 1) & 0x3FFF


def tap_holes(first):
    """Addresses of TAP_A[k] and TAP_B[k] for k from first up to 15, outside the map."""
    return [base + 4 * k for base in (TAP_A, TAP_B) for k in range(first, 16)]


def enter_load_mode(case):
    case.wr(CTRL, 1, 0)
    case.poll(STATUS, 1, 1)


# Load mode is on from reset, so the first poll waits for LOAD_ACTIVE
def start(case, coder, taps, cal, reset_values=False):
    case.poll(ws.ADDR_ID, ws.ID_VALUE, ALL)
    case.poll(STATUS, 1, 3)
    if reset_values:
        case.rd(CODER, wm.CODER_RESET.register())
        case.rd(CTRL, 1)
        case.rd(TAP_A, 0)
        case.rd(TAP_B + 4 * (T - 1), 0)
        case.rd(CAL_ADDR, 0)
    load(case, coder, taps, cal)
    case.wr(CTRL, 0, 0)
    case.op("MARK", "loaded")


# An SRAM access cut by rst_n may damage a calibration word, so after every
# clk reset the cells of the next events are written again in load mode.
def reload(case, cal, coder=None, taps=None):
    case.poll(STATUS, 1, 1)
    load(case, coder, taps, cal)
    case.wr(CTRL, 0, 0)


def read_counters(case, events=None, trunc=None, drops=None):
    case.rd(EVENTS, events)
    case.rd(TRUNC, trunc)
    for q in range(4):
        case.rd(DROP + 4 * q, None if drops is None else drops[q])


def read_drops_unchecked(case):
    # Late samples of a schedule that played across rst_n are counted at a rate
    # that depends on when the reset ended, so only the access itself is checked.
    for q in range(4):
        case.rd(DROP + 4 * q, 0, 0, 0)


# ------------------------------------------------------------------
# Calibration tables and waveforms
# ------------------------------------------------------------------

def roi_cells(start, length):
    return [(start + n) % CELLS for n in range(length)]


def camera_cal(rng, channels, cells, cal=None):
    cal = {} if cal is None else cal
    for c in channels:
        pedestal = 420 + 25 * c + rng.randint(-30, 30)
        for cell in cells:
            offset = pedestal + rng.randint(-14, 14)
            gain = 2048 + rng.randint(-80, 80)
            width = 128 + rng.randint(-10, 10)
            cal[(c, cell)] = wm.cal_word(offset, gain, width)
    return cal


def cal_subset(cal, channels, start, length):
    return {(c, cell): cal[(c, cell)] for c in channels for cell in roi_cells(start, length)}


def noise(rng, level):
    return sum(rng.randint(-1, 1) for _ in range(level))


def raw_for(value, word):
    offset, gain, _ = wm.cal_fields(word)
    if gain:
        value = (value * 2048 + (gain >> 1)) // gain
    return max(0, min(4095, offset + value))


def pulse(rng, length, amplitude, position, shape=None):
    shape = shape or rng.choice(PULSE_SHAPES)
    signal = [0] * length
    for i, percent in enumerate(shape):
        n = position + i - 3
        if 0 <= n < length:
            signal[n] = amplitude * percent // 100
    return signal


def camera_raw(rng, c, start, signal, cal, level=2):
    cells = roi_cells(start, len(signal))
    return [raw_for(value, cal[(c, cell)]) + noise(rng, level)
            for value, cell in zip(signal, cells)]


def camera_signal(rng, length, hit_rate=0.4):
    if rng.random() < hit_rate and length > 8:
        amplitude = rng.choice([rng.randint(20, 120), rng.randint(120, 900)])
        return pulse(rng, length, amplitude, rng.randint(4, length - 6))
    return [0] * length


def clamp_raw(values):
    return [max(0, min(4095, x)) for x in values]


def contiguous(start, raws):
    return [(1, (start + n) % CELLS, x) for n, x in enumerate(clamp_raw(raws))]


def junk(rng):
    return (0, rng.randrange(CELLS), rng.randrange(4096))


def wrong_cell(rng, expected):
    cell = (expected + rng.choice([-1, 1, 2, 7, rng.randint(3, 1020)])) % CELLS
    return cell if cell != expected else (expected + 5) % CELLS


def ragged(rng, start, raws, gap_rate=0.1, long_rate=0.0, stray_rate=0.0, lead=0):
    entries = [junk(rng) for _ in range(lead)]
    for n, x in enumerate(clamp_raw(raws)):
        expected = (start + n) % CELLS
        if rng.random() < gap_rate:
            entries += [junk(rng) for _ in range(rng.randint(1, 12))]
        if n and rng.random() < long_rate:
            entries += [junk(rng) for _ in range(rng.randint(60, 150))]
        if rng.random() < stray_rate:
            entries.append((1, wrong_cell(rng, expected), rng.randrange(4096)))
        entries.append((1, expected, x))
    return entries


# The latest first data word at 2:1: every sample after sample 0 codes
# to one bit up to sample LATE_FIRST - 1, so the first word completes
# with sample 50, and the last 13 samples code to escapes.
LATE_FIRST = 51


def late_event(channels, start, cal, amplitude=900):
    signal = [amplitude if n >= LATE_FIRST and n % 2 else 0 for n in range(64)]
    return {c: contiguous(start, [raw_for(value, cal[(c, cell)])
                                  for value, cell in zip(signal, roi_cells(start, 64))])
            for c in channels}


# Late and early events under one coder setting, both at 96 data words.
# The count of 256 keeps k at 0 through a dozen escapes, and Umax = 11
# makes an escape 25 bits, so an early channel completes its first word
# with sample 2 and its fifth with sample 13, as fast as the credit of
# five words allows. Residuals of +6 and -6 are the smallest that escape,
# and the pattern returns the slope to 0 every four samples, so the samples
# after a burst code to one bit. Samples 13 and 14 of an early event add
# the bits that complete its fifth word.
SHAPED_CODER = wm.CoderParams(8, 0, 9, 11)
ESCAPES      = [6, 6, 0, 0]
LATE_VALUES  = [0] * LATE_FIRST + [ESCAPES[n % 4] for n in range(12)] + [0]
EARLY_VALUES = [0] + [ESCAPES[n % 4] for n in range(12)] + [3] * 51
CREDIT_FIRST = 15


def exact_raw(value, word):
    raw = raw_for(value, word)
    for candidate in (raw, raw - 1, raw + 1, raw - 2, raw + 2):
        if 0 <= candidate < 4096 and wm.calibrate(candidate, word)[0] == value:
            return candidate
    raise ValueError("no raw sample calibrates to %d" % value)


def shaped_event(channels, start, cal, values):
    return {c: contiguous(start, [exact_raw(value, cal[(c, cell)])
                                  for value, cell in zip(values, roi_cells(start, 64))])
            for c in channels}


def word_samples(channel):
    """Sample whose code completes each data word of a channel."""
    done = []
    bits = 0
    for n, (_, length) in enumerate(channel.codes):
        bits += length
        while bits >= wm.WORD_BITS * (len(done) + 1):
            done.append(n)
    return done


def check_shaped(events, late):
    """Six words on every channel, the first with sample 50 for a late
    event, and five within the first credit for an early one."""
    for event, is_late in zip(events, late):
        for channel in event["channels"]:
            done = word_samples(channel)
            assert len(channel.words) == 6 and not channel.truncated
            if is_late:
                assert done[0] == LATE_FIRST - 1
            else:
                assert done[0] == 2 and done[4] < CREDIT_FIRST


# Busy events: late events at exactly 2:1 in which channel 0 sends 8 or 9
# data words in the last 13 samples, and channels 5 and 9 send fewer. Umax
# of 26 makes an escape 40 bits, enough for 9 words after sample 50. The
# calibration of the busy ROI is flat, so every sample value is reachable.
BUSY_CODER = wm.CoderParams(8, 0, 9, 26)
BUSY_ROI   = 600
BUSY_PAIRS = 16
BUSY_WORDS = {
    "late":  {},
    "busy8": {0: 8, 5: 5, 9: 5},
    "busy9": {0: 9, 5: 5, 9: 4},
}
BUSY_ESCAPES = {4: 3, 5: 5, 6: 7, 8: 10, 9: 12}


def flat_cal(channels, start, length=64):
    return {(c, cell): wm.cal_word(2048, 2048, 100 + c)
            for c in channels for cell in roi_cells(start, length)}


def steered_values(params, kinds):
    """Samples after a first 0 whose codes are escapes or the shortest code,
    one kind a sample. Each residual is chosen to bring the sample nearest
    to 0, so that the samples stay close to the pedestal."""
    values = [0]
    accumulator, counter = wm.coder_start(params)
    for n, kind in enumerate(kinds, start=1):
        k = wm.code_parameter(accumulator, counter)
        if kind == "escape":
            deltas = [params.umax << k, (params.umax << k) + 1]
        else:
            deltas = range(1 << k)
        predicted = wm.prediction(values, n)
        value, delta = min(((wm.unmap_residual(d, predicted), d) for d in deltas),
                           key=lambda choice: abs(choice[0]))
        values.append(value)
        if n < len(kinds):
            accumulator, counter = wm.coder_update(accumulator, counter, delta, params)
    return values


def busy_event(channels, kind):
    schedules = {}
    for c in channels:
        escapes = BUSY_ESCAPES[BUSY_WORDS[kind].get(c, 6)]
        values = steered_values(BUSY_CODER, ["short"] * (63 - escapes) + ["escape"] * escapes)
        schedules[c] = contiguous(BUSY_ROI, [2048 + value for value in values])
    return schedules


def check_busy(events, kinds):
    """96 data words in every event, each channel's first word with sample
    50 and its count as BUSY_WORDS gives."""
    for event, kind in zip(events, kinds):
        assert data_words(event) == 96
        for c, channel in enumerate(event["channels"]):
            assert not channel.truncated
            assert len(channel.words) == BUSY_WORDS[kind].get(c, 6)
            assert word_samples(channel)[0] == LATE_FIRST - 1


def camera_event(rng, channels, start, length, cal, hit_rate=0.4, level=2):
    return {c: contiguous(start, camera_raw(rng, c, start, camera_signal(rng, length, hit_rate),
                                            cal, level))
            for c in channels}


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def run_workload(case):
    rng = case.rng
    coder = wm.CoderParams(2, 1, 6, 16)
    channels = range(16)
    cal = camera_cal(rng, channels, range(200, 268))
    start(case, coder, template_taps(), cal)

    # Noise and pulse rate set the window's compression at 2.00 to 2.05.
    # The window ends with events whose pulses come as late as 2:1 allows.
    case.op("STALL", 0)
    case.op("FIGSTART")
    for _ in range(20):
        roi = 200 + rng.randint(0, 4)
        case.evt(roi, 64, camera_event(rng, channels, roi, 64, cal, WORKLOAD_HITS, WORKLOAD_NOISE))
    case.op("MARK", "late_pulses")
    for _ in range(WORKLOAD_LATE):
        roi = 200 + rng.randint(0, 4)
        case.evt(roi, 64, late_event(channels, roi, cal))
    case.op("FIGSTOP")
    case.op("DRAIN")

    # Back-to-back starts of unequal length
    case.op("MARK", "lengths")
    for length in (64, 5, 33, 1, 64, 0, 0, 0, 17, T, 64, 0):
        roi = 200 + rng.randint(0, 4)
        case.evt(roi, length, camera_event(rng, channels, roi, length, cal) if length else {})
    case.op("WAITADC")
    case.op("DRAIN")
    read_counters(case, 32 + WORKLOAD_LATE, 0, [0, 0, 0, 0])


# Events at exactly 2:1 with the latest first data word on every channel,
# back to back, and the coder setting that codes a quiet sample to one bit
# from the first sample on. Busy events follow outside the figure window.
def run_late_pulse(case):
    coder = wm.CoderParams(2, 0, 6, 16)
    channels = range(16)
    cal = camera_cal(case.rng, channels, range(300, 368))
    cal.update(flat_cal(channels, BUSY_ROI))
    start(case, coder, template_taps(), cal)

    case.op("STALL", 0)
    case.op("FIGSTART")
    for _ in range(12):
        case.evt(300, 64, late_event(channels, 300, cal))
    case.op("FIGSTOP")
    case.op("DRAIN")
    read_counters(case, 12, 0, [0, 0, 0, 0])
    check_shaped(case.system.events, [True] * 12)

    # Busy events in turn with late ones, back to back. The spacing of each
    # stretch is read from its MARK lines.
    enter_load_mode(case)
    load(case, BUSY_CODER)
    case.wr(CTRL, 0, 0)
    kinds = []
    for name, busy in (("busy8_late", "busy8"), ("busy9_late", "busy9")):
        case.op("MARK", name)
        for kind in [busy, "late"] * BUSY_PAIRS:
            case.evt(BUSY_ROI, 64, busy_event(channels, kind))
            kinds.append(kind)
    case.op("MARK", "busy_end")
    case.op("DRAIN")
    read_counters(case, 12 + len(kinds), 0, [0, 0, 0, 0])
    check_busy(case.system.events[12:], kinds)


# Late and early events back to back at exactly 2:1. The first 100 are
# drawn late or early with equal chance, and the figure window holds the
# next 100, in stretches in which a stream that falls behind the starts can
# stay behind: late and early in turn, one late and two early events, and a
# long run of early events followed by late ones.
LATE_EARLY_WARMUP = 100
LATE_EARLY_WINDOW = [
    ("alternating", [True, False] * 10),
    ("late_early_early", [True, False, False] * 12),
    ("early_then_late", [False] * 30 + [True] * 14),
]


def run_late_early(case):
    rng = case.rng
    channels = range(16)
    roi = 400
    cal = camera_cal(rng, channels, roi_cells(roi, 64))
    start(case, SHAPED_CODER, template_taps(), cal)
    schedules = {True: shaped_event(channels, roi, cal, LATE_VALUES),
                 False: shaped_event(channels, roi, cal, EARLY_VALUES)}

    late = [rng.random() < 0.5 for _ in range(LATE_EARLY_WARMUP)]
    case.op("STALL", 0)
    case.op("MARK", "mixed")
    for is_late in late:
        case.evt(roi, 64, schedules[is_late])
    case.op("FIGSTART")
    for name, pattern in LATE_EARLY_WINDOW:
        case.op("MARK", name)
        for is_late in pattern:
            case.evt(roi, 64, schedules[is_late])
        late += pattern
    case.op("FIGSTOP")
    case.op("MARK", "window_end")
    case.op("DRAIN")
    read_counters(case, len(late), 0, [0, 0, 0, 0])
    check_shaped(case.system.events, late)
    assert len(window_events(case)) == 100


# One stall of the stream between late events
SHORT_STALL_CYCLES = 28
SHORT_STALL_BEFORE = 4
SHORT_STALL_AFTER  = 12


def run_stall_gaps(case):
    rng = case.rng
    channels = range(16)
    roi = 600
    cal = camera_cal(rng, channels, roi_cells(roi, 64))
    start(case, wm.CoderParams(3, 5, 7, 20), template_taps(), cal)

    for index, stall in enumerate([1, 1, 1, 3, 3, 3, 2, 1, 1, 0]):
        case.op("STALL", stall)
        schedules = {}
        for c in channels:
            raws = camera_raw(rng, c, roi, camera_signal(rng, 64), cal)
            schedules[c] = ragged(rng, roi, raws, gap_rate=0.12, long_rate=0.015,
                                  stray_rate=0.06, lead=rng.choice([0, 0, 3, 40, 100]))
        case.evt(roi, 64, schedules)
        if index == 6:
            case.op("IDLE", 200)
    case.op("WAITADC")
    case.op("DRAIN")
    case.op("STALL", 0)
    read_counters(case, 10, 0)

    # One sample every other cycle, so that the coder state holds across a gap
    # after every sample, also at a rescale (gamma* 4) and with the counter
    # above 127 (gamma0 7, gamma* 8)
    case.op("MARK", "gap_after_every_sample")
    for coder in (wm.CoderParams(1, 2, 4, 18), wm.CoderParams(7, 3, 8, 20)):
        enter_load_mode(case)
        load(case, coder)
        case.wr(CTRL, 0, 0)
        schedules = {}
        for c in channels:
            raws = camera_raw(rng, c, roi, camera_signal(rng, 64, 0.7), cal, 3)
            schedules[c] = [entry for sample in contiguous(roi, raws)
                            for entry in (sample, junk(rng))][:-1]
        case.evt(roi, 64, schedules)
    case.op("DRAIN")
    case.rd(EVENTS, 12)

    # Late and alternating events at 2:1 under back-pressure. The stream
    # stops for 400 cycles at a time and then toggles, and later for 300
    # cycles after every start, so that both banks fill while the channels
    # still send their bursts.
    case.op("MARK", "late_pulses_stalled")
    enter_load_mode(case)
    load(case, SHAPED_CODER)
    case.wr(CTRL, 0, 0)
    late = [True, True, True] + [False, True] * 4 + [False]
    case.op("STALL", 4)
    for index, is_late in enumerate(late):
        case.evt(roi, 64, shaped_event(channels, roi, cal, LATE_VALUES if is_late else EARLY_VALUES))
        if index >= 5:
            case.op("STALL", 2)
    case.op("DRAIN")
    case.op("STALL", 0)
    read_counters(case, 12 + len(late), 0)

    # Late events back to back with one short stall of the stream after the
    # fourth start, while it still sends an earlier event. The window gives
    # the spacing after the stall.
    case.op("MARK", "late_pulses_short_stall")
    pulses = [True] * (SHORT_STALL_BEFORE + SHORT_STALL_AFTER)
    for index in range(len(pulses)):
        if index == SHORT_STALL_BEFORE:
            case.op("STALL", 5, SHORT_STALL_CYCLES)
            case.op("FIGSTART")
        case.evt(roi, 64, shaped_event(channels, roi, cal, LATE_VALUES))
    case.op("FIGSTOP")
    case.op("DRAIN")
    case.op("STALL", 0)
    read_counters(case, 12 + len(late) + len(pulses), 0)
    check_shaped(case.system.events[12:], late + pulses)


def run_roi_lengths(case):
    rng = case.rng
    wide = 5
    narrow = [0, 10, 15]
    cal = camera_cal(rng, [wide], range(CELLS))
    camera_cal(rng, narrow, roi_cells(990, 64), cal)
    start(case, wm.CoderParams(1, 3, 5, 18), template_taps(), cal)

    def flat(c, roi, length, level=1):
        return contiguous(roi, camera_raw(rng, c, roi, [0] * length, cal, level))

    def peaked(c, roi, length, position, amplitude=400):
        signal = [0] * length
        signal[position] = amplitude
        if position + 1 < length:
            signal[position + 1] = amplitude // 2
        if position > 0:
            signal[position - 1] = amplitude // 3
        return contiguous(roi, camera_raw(rng, c, roi, signal, cal, 1))

    # Lengths 1, T - 1 and T across the cell wrap
    case.op("MARK", "short")
    case.evt(1023, 1, {c: flat(c, 1023, 1) for c in narrow + [wide]})
    case.evt(1020, T - 1, {0: peaked(0, 1020, T - 1, 0), 5: peaked(5, 1020, T - 1, T - 2),
                           10: flat(10, 1020, T - 1), 15: flat(15, 1020, T - 1, 0)})
    case.evt(1022, T, {0: peaked(0, 1022, T, 0), 5: peaked(5, 1022, T, T - 1),
                       10: peaked(10, 1022, T, T // 2), 15: flat(15, 1022, T, 0)})
    case.evt(990, 64, {0: peaked(0, 990, 64, 0), 5: peaked(5, 990, 64, 62),
                       10: peaked(10, 990, 64, 63), 15: peaked(15, 990, 64, 1)})

    # Length 0 drops whatever arrives
    case.evt(7, 0, {wide: contiguous(7, [500, 501, 502])})
    case.op("WAITADC")

    # Empty events back to back, around a full one
    case.op("MARK", "empty")
    for _ in range(4):
        case.evt(rng.randrange(CELLS), 0)
    case.evt(990, 64, {c: flat(c, 990, 64) for c in narrow})
    case.evt(1023, 0)
    case.evt(0, 0)

    # Full length, noisy, cut at its region
    case.op("MARK", "full")
    noisy = [0] * CELLS
    noisy[700:712] = pulse(rng, 12, 1500, 3)
    schedules = {wide: contiguous(990, camera_raw(rng, wide, 990, noisy, cal, 3)),
                 0: flat(0, 990, 40)}
    case.evt(990, 1024, schedules)

    # 2047 is taken as 1024, so two more samples are dropped
    quiet = [0] * (CELLS + 2)
    quiet[300:312] = pulse(rng, 12, 700, 3)
    raws = camera_raw(rng, wide, 990, quiet[:CELLS], cal, 0)
    schedules = {wide: contiguous(990, raws + raws[:2]), 10: flat(10, 990, 64)}
    case.evt(990, 0x7FF, schedules)
    case.op("WAITADC")
    case.evt(990, 0x401, {c: flat(c, 990, 64) for c in narrow})
    case.op("WAITADC")
    case.op("DRAIN")

    # Codes of one bit fill the 15-word region exactly at 947 samples, with
    # no padded word, and a 948th sample is cut
    case.op("MARK", "region_boundary")
    enter_load_mode(case)
    load(case, wm.CoderParams(2, 0, 6, 16))
    case.wr(CTRL, 0, 0)
    for length in (947, 948):
        zeros = [exact_raw(0, cal[(wide, cell)]) for cell in roi_cells(990, length)]
        case.evt(990, length, {wide: contiguous(990, zeros)})
    case.op("DRAIN")
    for event, cut in zip(case.system.events[-2:], (False, True)):
        channel = event["channels"][wide]
        assert all(length == 1 for _, length in channel.codes[1:])
        assert channel.truncated == cut and len(channel.words) == wm.REGION_WORDS
    read_counters(case, 17, 3, [0, 5, 0, 0])


def run_reset_clk(case):
    rng = case.rng
    channels = range(16)
    roi = 300
    cal = camera_cal(rng, channels, roi_cells(roi, 32))
    start(case, wm.CoderParams(2, 2, 6, 14), template_taps(), cal)

    def stretched(offset=0):
        schedules = {}
        for c in channels:
            raws = camera_raw(rng, c, roi, camera_signal(rng, 32, 0.5), cal)
            schedules[c] = ragged(rng, roi, raws, gap_rate=0.5, lead=offset)
        return schedules

    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")
    case.wr(CAL_ADDR, (9 << 10) | 777, 0)

    # Reset in mid-ROI: the event is lost, then an access in the first pclk cycle
    case.op("MARK", "reset_mid_roi")
    case.evt(roi, 32, stretched())
    case.op("IDLE", 20)
    case.op("RSTC", 10)
    case.rd(EVENTS, 0, 0, 1)
    case.op("PIDLE", 12)
    case.rd(EVENTS, 0)
    case.rd(CODER, wm.CODER_RESET.register())
    case.rd(TAP_A, 0)
    case.rd(TAP_B + 4 * (T - 1), 0)
    case.rd(CTRL, 1)
    case.rd(STATUS, 1, 3)
    case.rd(CAL_ADDR, (9 << 10) | 777)
    reload(case, cal)

    # Late samples of the lost event meet the next one and are dropped
    late = {}
    for c in (0, 1, 6, 13):
        tail = [(1, (roi + 9 + n) % CELLS, rng.randrange(4096)) for n in range(4 + c % 3)]
        raws = camera_raw(rng, c, roi, camera_signal(rng, 32), cal)
        late[c] = tail + contiguous(roi, raws)
    schedules = camera_event(rng, channels, roi, 32, cal)
    schedules.update(late)
    case.evt(roi, 32, schedules)
    case.op("WAITADC")
    case.op("DRAIN")
    case.rd(EVENTS, 1)
    read_drops_unchecked(case)

    # Reset in mid-stream. The next start is offered in the first cycle after
    # load mode is cleared.
    case.op("MARK", "reset_mid_stream")
    case.op("STALL", 3)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal, 1.0))
    case.op("WAITADC")
    case.op("IDLE", 150)
    case.op("RSTC", 6)
    case.op("PIDLE", 12)
    reload(case, cal)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("STALL", 0)
    case.op("DRAIN")
    case.op("PIDLE", 12)

    # The reset sets load mode. With the ADC quiet for longer than the quiet
    # guard, only load mode holds evt_ready low.
    case.op("MARK", "reset_load_mode")
    case.op("RSTC", 8)
    case.op("IDLE", 300)
    case.rd(STATUS, 1, 3)
    case.rd(CTRL, 1)
    case.op("IDLE", 300)
    case.rd(STATUS, 1, 3)
    reload(case, cal)
    case.rd(CTRL, 0)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")

    # A write during a long reset fails and has no effect
    case.op("MARK", "reset_long")
    case.add("APBBG", CTRL, 0, 1)
    case.op("RSTC", 300)
    case.op("APBWAIT")
    case.op("PIDLE", 12)
    case.rd(CTRL, 1)
    case.rd(STATUS, 1, 3)

    # Pulses shorter than a pclk period while a clk-domain write waits. After
    # the last one, of 3 ns just after a pclk edge, the clk domain is out of
    # reset again before the next pclk edge, so only a flag that rst_n itself
    # clears can show the reset on the pclk side.
    case.op("MARK", "reset_short")
    enter_load_mode(case)
    case.rd(STATUS, 1, 3)
    case.add("APBBG", CODER, wm.CoderParams(4, 6, 9, 20).register(), 1)
    case.op("PIDLE", 3)
    case.op("RSTCNS", 0, 15)
    case.op("APBWAIT")
    case.op("PIDLE", 12)
    case.rd(CODER, wm.CODER_RESET.register())
    case.rd(CTRL, 1)
    case.rd(STATUS, 1, 3)
    for delay, length in ((0, 15), (22, 3)):
        case.add("APBBG", CTRL, 0, 1)
        case.op("PIDLE", 2)
        case.op("RSTCNS", delay, length)
        case.op("APBWAIT")
        case.op("PIDLE", 12)
        case.rd(CTRL, 1)
        case.rd(STATUS, 1, 3)

    # Later events are exact under reloaded settings. The calibration of the
    # next part's longer ROI is loaded with them.
    spread = [0, 1, 6, 9, 13]
    cal.update(camera_cal(rng, spread, roi_cells(roi + 32, 32)))
    reload(case, cal, wm.CoderParams(3, 4, 8, 24), template_taps())
    for _ in range(3):
        case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")
    case.rd(EVENTS, 3)

    # The lost event's late samples resume after a pause of 150 cycles, one
    # every LATE_SPACING cycles up to sample 39 and then back to back. The
    # next ROI starts at sample 40's cell, and its start is offered once 16
    # cells are reloaded, before sample 40 arrives. Load mode is then off, so
    # only the quiet guard of 256 cycles keeps the late samples out.
    case.op("MARK", "reset_late_cells")
    spread_schedules = {}
    for c in spread:
        raws = camera_raw(rng, c, roi, camera_signal(rng, 64, 0.5), cal)
        samples = contiguous(roi, raws)
        entries = samples[:12] + [junk(rng) for _ in range(150)] + samples[12:13]
        for sample in samples[13:40]:
            entries += [junk(rng) for _ in range(LATE_SPACING - 1)] + [sample]
        spread_schedules[c] = entries + samples[40:]
    case.evt(roi, 64, spread_schedules)
    case.op("IDLE", 6)
    case.op("RSTC", 4)
    case.op("PIDLE", 12)
    reload(case, cal_subset(cal, [0], roi + 40, 16))
    case.evt(roi + 40, 16, {0: contiguous(roi + 40, camera_raw(
        rng, 0, roi + 40, camera_signal(rng, 16, 1.0), cal))})
    case.op("DRAIN")
    case.op("PIDLE", 12)
    case.rd(EVENTS, 1)
    read_drops_unchecked(case)

    # A reset while the stream holds a word under back-pressure drops the
    # event, and the stream then starts with the next event's header.
    case.op("MARK", "reset_held_word")
    case.op("STALL", 2)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal, 1.0))
    case.op("WAITADC")
    case.op("IDLE", 120)
    case.op("RSTC", 5)
    case.op("PIDLE", 12)
    case.rd(EVENTS, 0)
    reload(case, cal_subset(cal, channels, roi, 32))
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")
    case.op("STALL", 0)

    # Four closed events wait for the stream, which then sends part of the
    # first one slowly. The reset drops all four, the first without its
    # m_axis_tlast, and the stream starts again with event number 0.
    case.op("MARK", "reset_held_events")
    case.op("STALL", 5, HELD_STALL)
    for _ in range(4):
        case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal, 1.0))
    case.op("WAITADC")
    case.op("IDLE", 100)
    case.op("STALL", 3)
    case.op("IDLE", 150)
    case.op("MARK", "reset_while_sending")
    case.op("RSTC", 5)
    case.op("PIDLE", 12)
    case.rd(EVENTS, 0)
    reload(case, cal_subset(cal, channels, roi, 32))
    case.op("STALL", 0)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")
    case.rd(EVENTS, 1)

    # With scan_mode high the clk domain leaves reset with rst_n itself. A
    # pulse of 2 ns between two clk edges then resets the stream output in
    # mid-event without any clock edge inside the reset.
    case.op("MARK", "scan_mode")
    case.op("SCANMODE", 1)
    case.op("RSTC", 6)
    case.rd(EVENTS, 0, 0, 1)
    case.op("PIDLE", 12)
    case.rd(EVENTS, 0)
    case.rd(CTRL, 1)
    case.rd(STATUS, 1, 3)
    reload(case, cal_subset(cal, channels, roi, 32))
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")
    case.evt(roi, 32, {c: contiguous(roi, [rng.randrange(4096) for _ in range(32)])
                       for c in channels})
    case.op("WAITADC")
    case.op("IDLE", STREAM_MIDDLE)
    case.op("RSTCNS", 1, 2)
    case.op("PIDLE", 12)
    case.rd(EVENTS, 0)
    case.rd(TRUNC, 0)
    reload(case, cal_subset(cal, channels, roi, 32))
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")

    # Such pulses around the end of the ROI, where the channels close
    case.op("MARK", "scan_pulse_at_close")
    for wait in CLOSE_WAITS:
        case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
        case.op("IDLE", wait)
        case.op("RSTCNS", 1, 2)
        case.op("PIDLE", 12)
        case.rd(EVENTS, 0)
        reload(case, cal_subset(cal, channels, roi, 32))
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")
    case.op("SCANMODE", 0)
    case.rd(EVENTS, 1)


def run_reset_apb(case):
    rng = case.rng
    channels = range(16)
    roi = 400
    cal = camera_cal(rng, channels, roi_cells(roi, 32))
    start(case, wm.CoderParams(1, 2, 5, 12), template_taps(), cal)
    case.wr(CAL_ADDR, 0x123, 0)
    case.rd(CAL_ADDR, 0x123)

    # Reset in mid-traffic, then an access in the first pclk cycle after it
    case.op("MARK", "reset_mid_traffic")
    case.op("STALL", 1)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.evt(roi, 32, {c: ragged(rng, roi, camera_raw(rng, c, roi, camera_signal(rng, 32), cal),
                                 gap_rate=0.6) for c in channels})
    case.op("RSTP", 6)
    case.rd(ws.ADDR_ID, ws.ID_VALUE)
    case.rd(CAL_ADDR, 0)
    case.op("PIDLE", 12)
    case.rd(EVENTS, 2)

    # Reset while a clk-domain write is pending
    case.op("MARK", "reset_pending")
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.add("APBBG", CTRL, 0, 0)
    case.op("PIDLE", 2)
    case.op("RSTP", 5)
    case.op("APBWAIT")
    case.rd(ws.ADDR_ID, ws.ID_VALUE)
    case.op("PIDLE", 12)
    case.rd(CTRL, 0)

    # A long reset across a slow stream
    case.op("STALL", 3)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal, 1.0))
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal, 1.0))
    case.op("WAITADC")
    case.op("RSTP", 40)
    case.rd(CAL_ADDR, 0)
    case.op("STALL", 0)
    case.op("DRAIN")
    case.op("PIDLE", 12)
    case.rd(EVENTS, 5)

    # Load mode lives in the clk domain and survives the pclk reset
    case.op("MARK", "reset_in_load_mode")
    enter_load_mode(case)
    case.wr(CAL_ADDR, (3 << 10) | (roi + 4), 0)
    case.op("RSTP", 4)
    case.rd(CAL_ADDR, 0)
    case.op("PIDLE", 12)
    case.rd(CTRL, 1)
    case.rd(STATUS, 1, 3)
    case.wr(CAL_ADDR, (3 << 10) | (roi + 4), 0)
    case.rd(CAL_DATA, cal[(3, roi + 4)])
    case.rd(CAL_DATA, cal[(3, roi + 5)])
    case.wr(CTRL, 0, 0)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")
    case.rd(EVENTS, 6)

    # presetn while a CAL_DATA write runs on the clk side, then a CODER write
    # in the first pclk cycle after it. An extra clk-domain read in every other
    # round changes which tag the cut request carries.
    case.op("MARK", "reset_apb_tags")
    enter_load_mode(case)
    spare = (5 << 10) | 1000
    rounds = [(3, 1, wm.CoderParams(3, 7, 8, 22)), (3, 1, wm.CoderParams(6, 1, 10, 30)),
              (2, 2, wm.CoderParams(2, 0, 4, 9)), (4, 1, wm.CoderParams(5, 9, 11, 15))]
    for index, (wait, hold, coder) in enumerate(rounds):
        if index % 2:
            case.rd(CTRL, 1)
        case.wr(CAL_ADDR, spare + index, 0)
        case.add("APBBG", CAL_DATA, wm.cal_word(index, 4095 - index, 7), 0)
        case.op("PIDLE", wait)
        case.op("RSTP", hold)
        case.op("APBWAIT")
        case.wr(CODER, coder.register(), 0)
        case.rd(CODER, coder.register())
        case.rd(CAL_ADDR, 0)
    case.wr(CTRL, 0, 0)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal, 0.8))
    case.op("DRAIN")
    case.rd(EVENTS, 7)


def run_load_mode(case):
    rng = case.rng
    channels = range(16)
    roi = 500
    cal = camera_cal(rng, channels, roi_cells(roi, 32))
    cal[(15, 1023)] = wm.cal_word(4095, 1, 255)
    cal[(0, 0)] = wm.cal_word(1, 4095, 0)
    cal[(2, 1023)] = wm.cal_word(2048, 2048, 128)
    cal[(3, 0)] = wm.cal_word(17, 1000, 3)
    coder = wm.CoderParams(2, 3, 6, 16)
    start(case, coder, template_taps(), cal, reset_values=True)

    # Loads outside load mode fail and change nothing
    case.op("MARK", "outside_load_mode")
    case.wr(CAL_ADDR, (4 << 10) | roi, 0)
    case.wr(CODER, wm.CoderParams(5, 5, 9, 20).register(), 1)
    case.wr(TAP_A, 0x7FF, 1)
    case.wr(TAP_B + 4 * (T - 1), 0x800, 1)
    case.wr(CAL_DATA, 0x12345678, 1)
    case.rd(CAL_DATA, 0, 0, 1)
    case.rd(CAL_ADDR, (4 << 10) | roi)
    case.rd(CODER, coder.register())

    # Unmapped addresses and read-only registers
    case.op("MARK", "decode")
    for addr in (0x018, 0x01C, 0x038, 0x03C, 0x0FC, TAP_A + 4 * T, TAP_B + 4 * T,
                 0x180, 0x200, 0x800, 0xFFC):
        case.rd(addr, 0, 0, 1)
        case.wr(addr, ALL, 1)
    for addr in (ws.ADDR_ID, STATUS, EVENTS, TRUNC, DROP, DROP + 4, DROP + 8, DROP + 12):
        case.wr(addr, 0, 1)
    for addr in tap_holes(T + 1):
        case.rd(addr, 0, 0, 1)
        case.wr(addr, ALL, 1)

    # Addresses with bits 1:0 set are not in the map
    for addr in (0x001, 0x002, 0x003, 0x005, 0x00E, 0x013, 0x031, 0x035, 0x036,
                 TAP_A + 1, TAP_B + 4 * (T - 1) + 2, 0xFFF):
        case.rd(addr, 0, 0, 1)
        case.wr(addr, ALL, 1)
    case.rd(CAL_ADDR, (4 << 10) | roi)
    taps = template_taps()
    for k in range(T):
        case.rd(TAP_A + 4 * k, signed12(taps[0][k]))
        case.rd(TAP_B + 4 * k, signed12(taps[1][k]))
    case.rd(ws.ADDR_ID, ws.ID_VALUE)
    case.rd(CTRL, 0)
    case.rd(STATUS, 2, 3)

    # Load mode set during traffic: the running event finishes under the old settings
    case.op("MARK", "set_in_traffic")
    case.op("STALL", 3)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal, 0.8))
    case.evt(roi, 32, {c: ragged(rng, roi, camera_raw(rng, c, roi, camera_signal(rng, 32), cal),
                                 gap_rate=0.3) for c in channels})
    case.add("APBBG", CTRL, 1, 0)
    case.op("WAITADC")
    case.op("APBWAIT")
    case.poll(STATUS, 1, 1)
    case.rd(STATUS, 1, 3)
    case.rd(CTRL, 1)

    # Coder fields out of range
    for params in ((0, 3, 5, 18), (9, 3, 11, 18), (1, 13, 5, 18), (1, 3, 3, 18), (1, 3, 12, 18),
                   (6, 3, 6, 18), (1, 3, 5, 7), (1, 3, 5, 33), (8, 0, 8, 8)):
        case.wr(CODER, wm.CoderParams(*params).register(), 1)
    case.rd(CODER, coder.register())

    # New coder and coefficients, read back. Bits 31:18 of a CODER write are
    # ignored, and unaligned writes change nothing even in load mode.
    coder = wm.CoderParams(8, 12, 11, 32)
    case.wr(CODER, coder.register(), 0)
    case.rd(CODER, coder.register())
    case.wr(CODER, 0xFFFC0000 | wm.CoderParams(3, 2, 7, 12).register(), 0)
    case.rd(CODER, wm.CoderParams(3, 2, 7, 12).register())
    case.wr(CODER, 0xABC40000 | wm.CoderParams(0, 2, 7, 12).register(), 1)
    for addr in (CODER + 1, CODER + 2, CODER + 3):
        case.wr(addr, coder.register(), 1)
    case.rd(CODER, wm.CoderParams(3, 2, 7, 12).register())
    case.wr(CODER, wm.CoderParams(4, 0, 5, 8).register(), 0)
    taps = ([rng.randint(-300, 700) for _ in range(T)], [rng.randint(-2048, 2047) for _ in range(T)])
    taps[0][0] = -2048
    taps[1][T - 1] = 2047
    load(case, taps=taps)
    case.wr(TAP_A + 4, 0xABCDE000 | signed12(taps[0][1]), 0)
    case.wr(TAP_B + 4 * (T - 1) + 1, 0, 1)
    for addr in tap_holes(T):
        case.wr(addr, 0x800 | (addr & 0x7F), 1)
        case.rd(addr, 0, 0, 1)
    for k in range(T):
        case.rd(TAP_A + 4 * k, signed12(taps[0][k]))
        case.rd(TAP_B + 4 * k, signed12(taps[1][k]))

    # Calibration read-back and the address increment across channels
    case.op("MARK", "cal_readback")
    case.wr(CAL_ADDR, 0xFFFFC000 | (3 << 10) | roi, 0)
    case.wr(CAL_DATA + 1, 0, 1)
    case.rd(CAL_DATA + 2, 0, 0, 1)
    for cell in range(roi, roi + 3):
        case.rd(CAL_DATA, cal[(3, cell)])
    case.rd(CAL_ADDR, (3 << 10) | (roi + 3))
    case.wr(CAL_ADDR, (2 << 10) | 1023, 0)
    case.rd(CAL_DATA, cal[(2, 1023)])
    case.rd(CAL_DATA, cal[(3, 0)])
    case.rd(CAL_ADDR, (3 << 10) | 1)
    case.wr(CAL_ADDR, 0x3FFF, 0)
    case.rd(CAL_DATA, cal[(15, 1023)])
    case.rd(CAL_DATA, cal[(0, 0)])
    case.rd(CAL_ADDR, 1)
    case.wr(CAL_ADDR, 0x3FFF, 0)
    case.wr(CAL_DATA, wm.cal_word(7, 4095, 9), 0)
    case.wr(CAL_DATA, wm.cal_word(4095, 0, 200), 0)
    case.rd(CAL_ADDR, 1)
    case.wr(CAL_ADDR, 0x3FFF, 0)
    case.rd(CAL_DATA, wm.cal_word(7, 4095, 9))
    case.rd(CAL_DATA, wm.cal_word(4095, 0, 200))

    # New calibration of channel 7 for the next events
    update = {}
    for cell in roi_cells(roi, 32):
        update[(7, cell)] = wm.cal_word(rng.randint(0, 400), rng.randint(3000, 4095),
                                        rng.randint(0, 255))
    load(case, cal=update)
    cal.update(update)

    # Cleared while the stream still sends
    case.wr(CTRL, 0, 0)
    case.rd(STATUS, 0, 1)
    case.op("STALL", 0)
    for _ in range(2):
        case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal, 0.8))
    case.op("DRAIN")

    # Set and cleared while idle, the clear with every unused bit set
    enter_load_mode(case)
    case.rd(STATUS, 1, 3)
    case.wr(CTRL, 0xFFFFFFFE, 0)
    case.rd(CTRL, 0)
    case.rd(STATUS, 2, 3)
    case.evt(roi, 32, camera_event(rng, channels, roi, 32, cal))
    case.op("DRAIN")
    read_counters(case, 5)


def run_truncation(case):
    rng = case.rng
    channels = range(16)
    roi = 700
    flat_cal = {(c, cell): wm.cal_word(2048, 2048, 100 + c)
                for c in channels for cell in roi_cells(roi, 64)}
    long_cells = roi_cells(roi, 448)
    for cell in long_cells:
        flat_cal[(3, cell)] = wm.cal_word(2048, 2048, 100)
    coder = wm.CoderParams(2, 4, 6, 18)
    start(case, coder, template_taps(), flat_cal)

    def raws(values):
        return [y + 2048 for y in values]

    # Every code after the first at 8 bits: 9 words, kept whole
    case.op("MARK", "eight_bits")
    for stall in (0, 3):
        case.op("STALL", stall)
        schedules = {c: contiguous(roi, raws(wm.shape_samples(rng, 64, 8, coder, -2000, 2000)))
                     for c in channels}
        case.evt(roi, 64, schedules)
        case.op("DRAIN")

    # Two such events at 8 bits or a little less, started as early as
    # evt_ready allows. The second start needs every queue down to three words.
    case.op("MARK", "eight_bits_back_to_back")
    case.op("STALL", 0)
    for _ in range(2):
        schedules = {c: contiguous(roi, raws(wm.shape_samples(rng, 64, [8, 8, 7, 8, 6, 8, 8, 7],
                                                              coder, -2000, 2000)))
                     for c in channels}
        case.evt(roi, 64, schedules)
    case.op("DRAIN")
    for event in case.system.events[-2:]:
        assert not any(ch.truncated for ch in event["channels"])
    case.rd(TRUNC, 0)

    # Seven bits a sample under back-pressure
    case.op("STALL", 2)
    schedules = {c: contiguous(roi, raws(wm.shape_samples(rng, 64, 7, coder, -2000, 2000)))
                 for c in channels}
    case.evt(roi, 64, schedules)

    # Incompressible: every channel cut, at any stream timing
    case.op("MARK", "incompressible")
    for stall in (1, 3, 0):
        case.op("STALL", stall)
        schedules = {c: contiguous(roi, [rng.randrange(4096) for _ in range(64)]) for c in channels}
        case.evt(roi, 64, schedules)
    case.op("STALL", 0)

    # Half of the channels cut beside quiet ones
    schedules = {}
    for c in channels:
        if c % 2:
            schedules[c] = contiguous(roi, [rng.choice([0, 4095, rng.randrange(4096)])
                                            for _ in range(64)])
        else:
            schedules[c] = contiguous(roi, raws([noise(rng, 2) for _ in range(64)]))
    case.evt(roi, 64, schedules)

    # A long ROI reaches the 15-word region. Channel 4 sends 64 samples and
    # closes by timeout, so its words sit in the region right after channel
    # 3's before channel 3 is cut.
    case.op("MARK", "region")
    values = wm.shape_samples(rng, 448, [5, 4], coder, -2000, 2000)
    neighbour = wm.shape_samples(rng, 64, 8, coder, -2000, 2000)
    case.evt(roi, 448, {3: contiguous(roi, raws(values)), 4: contiguous(roi, raws(neighbour))})
    case.op("DRAIN")
    region = case.system.events[-1]["channels"]
    assert region[3].truncated and len(region[3].words) == wm.REGION_WORDS
    assert not region[4].truncated and region[4].feature.count == 64

    # Short events back to back, quiet codes first and then escapes of 46 bits,
    # so most of a channel's words complete at the end of its ROI
    case.op("MARK", "short_escapes")
    enter_load_mode(case)
    load(case, wm.CoderParams(8, 0, 11, 32))
    case.wr(CTRL, 0, 0)
    for stall in (0, 0, 3, 3):
        case.op("STALL", stall)
        schedules = {}
        for c in channels:
            quiet = rng.randint(2, 10)
            schedules[c] = contiguous(roi, [2048] * quiet + [4095 * (n % 2) for n in range(16 - quiet)])
        case.evt(roi, 16, schedules)
    case.op("STALL", 0)
    case.op("DRAIN")
    read_counters(case, 14, None, [0, 0, 0, 0])


def run_calibration(case):
    rng = case.rng
    roi = 800
    cells = roi_cells(roi, 40)
    cal = {}
    specials = {
        0: lambda cell: wm.cal_word(0, 4095, 255),
        1: lambda cell: wm.cal_word(4095, 4095, 1),
        2: lambda cell: wm.cal_word(0, 2048, 200 if cell % 2 else 240),
        3: lambda cell: wm.cal_word(600, 2048, 128),
        4: lambda cell: wm.cal_word(512, 2048 + (cell % 5) * 100, 128),
        5: lambda cell: wm.cal_word(700 + cell % 9, 2100, 130),
        6: lambda cell: wm.cal_word(300, 2048, rng.choice([0, 1, 254, 255])),
        7: lambda cell: wm.cal_word(1000, 0, 100),
        8: lambda cell: wm.cal_word(1000, 1, 100),
        9: lambda cell: wm.cal_word(rng.randrange(4096), rng.randrange(4096), rng.randrange(256)),
        10: lambda cell: wm.cal_word(2048, 4095, 60),
        11: lambda cell: wm.cal_word(100, 1024, 200 if cell == roi + 19 else 240),
        12: lambda cell: wm.cal_word(4095, 2048, 128),
        13: lambda cell: wm.cal_word(1, 4094, 128),
    }
    for c, rule in specials.items():
        for cell in cells:
            cal[(c, cell)] = rule(cell)
    camera_cal(rng, [14, 15], cells, cal)
    start(case, wm.CoderParams(1, 3, 5, 18), template_taps(), cal)

    def offset(c, cell):
        return wm.cal_fields(cal[(c, cell)])[0]

    def at_offset(c, delta):
        return [max(0, min(4095, offset(c, cell) + delta(n))) for n, cell in enumerate(cells)]

    # Gains near 2 at both ends of the range, offsets 0 and 4095
    case.op("MARK", "extremes")
    for smooth in (False, True):
        if smooth:
            spike = pulse(rng, 40, 4095, 20)
            schedules = {
                0: contiguous(roi, [4095 - rng.randint(0, 3) for _ in cells]),
                1: contiguous(roi, [rng.randint(0, 3) for _ in cells]),
                13: contiguous(roi, spike),
            }
        else:
            schedules = {
                0: contiguous(roi, [rng.choice([4095, 4094, 4000, rng.randrange(4096)])
                                    for _ in cells]),
                1: contiguous(roi, [rng.choice([0, 1, 95, rng.randrange(4096)]) for _ in cells]),
                13: contiguous(roi, [rng.choice([0, 1, 2, 4095, 2000]) for _ in cells]),
            }
        schedules[10] = contiguous(roi, [rng.choice([0, 4095]) for _ in cells])
        schedules[12] = contiguous(roi, [rng.choice([4095, 4090, 4080]) for _ in cells])
        # Below the offset, near the pedestal
        schedules[3] = contiguous(roi, at_offset(3, lambda n: -10 + noise(rng, 2)))
        schedules[4] = contiguous(roi, at_offset(4, lambda n: rng.randint(-40, -1)))
        schedules[5] = contiguous(roi, at_offset(5, lambda n: noise(rng, 3)))
        schedules[6] = contiguous(roi, at_offset(6, lambda n: 300 * (n == 25) + noise(rng, 1)))
        schedules[7] = contiguous(roi, [rng.randrange(4096) for _ in cells])
        schedules[8] = contiguous(roi, [rng.choice([0, 4095]) for _ in cells])
        schedules[9] = contiguous(roi, [rng.randrange(4096) for _ in cells])
        schedules[14] = contiguous(roi, camera_raw(rng, 14, roi, camera_signal(rng, 40, 1.0), cal))
        schedules[15] = contiguous(roi, camera_raw(rng, 15, roi, [0] * 40, cal, 3))
        # Unequal widths: the fit falls between samples 18 and 19, widths 200 and 240
        schedules[2] = contiguous(roi, at_offset(2, lambda n: {17: 40, 18: 200, 19: 300,
                                                               20: 100}.get(n, 0)))
        schedules[11] = contiguous(roi, at_offset(11, lambda n: {18: 400, 19: 600}.get(n, 0)))
        case.evt(roi, 40, schedules)

    # Pedestal event: every sample at its offset, so every sample is 0
    case.op("MARK", "pedestal")
    case.evt(roi, 40, {c: contiguous(roi, at_offset(c, lambda n: 0)) for c in range(16)})

    # Noise-only channels
    case.op("MARK", "noise")
    for level in (1, 3, 6):
        case.evt(roi, 40, {c: contiguous(roi, at_offset(c, lambda n: noise(rng, level)))
                           for c in range(16)})

    # Half-count rounding at gain 0.5
    case.op("MARK", "rounding")
    case.evt(roi, 40, {11: contiguous(roi, at_offset(11, lambda n: (n % 7) - 3)),
                       3: contiguous(roi, at_offset(3, lambda n: -(n % 3)))})
    case.op("DRAIN")
    read_counters(case, 7, None, [0, 0, 0, 0])


def run_timeout(case):
    rng = case.rng
    channels = range(8)
    roi = 900
    cal = camera_cal(rng, channels, roi_cells(roi, 48))
    start(case, wm.CoderParams(2, 2, 6, 16), template_taps(), cal)

    def gaps(c, cuts, lead=0):
        raws = clamp_raw(camera_raw(rng, c, roi, camera_signal(rng, 48, 0.6), cal))
        entries = [junk(rng) for _ in range(lead)]
        for n, x in enumerate(raws):
            if n in cuts:
                entries += [junk(rng) for _ in range(cuts[n])]
            entries.append((1, (roi + n) % CELLS, x))
        return entries

    # Gaps of 400 close a channel, gaps of 200 do not
    case.op("MARK", "gaps")
    schedules = {
        0: gaps(0, {20: 400}),
        1: gaps(1, {20: 200}),
        2: gaps(2, {}, lead=200),
        3: gaps(3, {10: 200, 30: 200}),
        4: gaps(4, {})[:10],
        6: gaps(6, {}, lead=400),
        7: gaps(7, {}),
    }
    case.evt(roi, 48, schedules)
    case.op("WAITADC")
    case.op("DRAIN")
    read_counters(case, 1, 0, [28, 48, 0, 0])

    # Strays inside a 200-cycle gap restart nothing
    case.op("MARK", "strays_in_gap")
    schedules = {c: gaps(c, {5 + c: 180}) for c in channels}
    for c in (1, 5):
        schedules[c][12 + c:12 + c] = [(1, (roi + 40) % CELLS, 17)] * 3
    schedules[2] = gaps(2, {24: 420})
    case.evt(roi, 48, schedules)
    case.op("WAITADC")
    case.evt(roi, 48, {c: gaps(c, {}) for c in channels})
    case.op("DRAIN")
    read_counters(case, 3, 0, [55, 51, 0, 0])

    # Calibration of partition 0 for two 64-sample ROIs 52 cells apart
    quad = range(4)
    first = 100
    second = first + 52
    enter_load_mode(case)
    extra = camera_cal(rng, quad, roi_cells(first, second + 64 - first))
    load(case, cal=extra)
    case.wr(CTRL, 0, 0)

    def whole(c, roi):
        raws = camera_raw(rng, c, roi, camera_signal(rng, 64, 1.0), extra)
        return contiguous(roi, raws)

    # Channel 3 misses the valid of sample 40. Samples 41 to 63 follow with
    # their own cells and are dropped, and the channel times out with N = 40.
    case.op("MARK", "lost_valid")
    schedules = {c: whole(c, first) for c in quad}
    schedules[3] = schedules[3][:40] + [junk(rng)] + schedules[3][41:]
    case.evt(first, 64, schedules)
    case.op("DRAIN")
    read_counters(case, 4, 0, [78, 51, 0, 0])
    event = case.system.events[-1]
    decoded = wm.decode_event(event["words"])
    assert decoded.roi_length == 64 and not decoded.truncated[3]
    assert decoded.features[3].count == 40 and len(decoded.samples[3]) == 40
    assert decoded.samples[3] == event["samples"][3]

    # Channel 3 misses the valid of sample 10 and then sends samples 11 to 63,
    # one every 8 cycles, past its timeout at about cycle 265. The next ROI
    # starts at the cell of sample 52, which arrives about 350 cycles after
    # the first start. Only a partition kept busy until its channels have
    # been quiet for 256 cycles keeps the next start after sample 63.
    case.op("MARK", "late_after_timeout")
    schedules = {c: whole(c, first) for c in quad}
    late = schedules[3][:10] + [junk(rng)]
    for sample in schedules[3][11:]:
        late += [junk(rng) for _ in range(7)] + [sample]
    schedules[3] = late
    case.evt(first, 64, schedules)
    case.evt(second, 64, {c: whole(c, second) for c in quad})
    case.op("WAITADC")
    case.op("DRAIN")
    read_counters(case, 6, 0, [131, 51, 0, 0])


def run_random(case):
    rng = case.rng
    cells = roi_cells(1000, 80)
    channels = list(range(16))
    used = rng.sample(channels, 10)
    cal = {}
    for c in used:
        for cell in cells:
            if rng.random() < 0.15:
                word = wm.cal_word(rng.randrange(4096), rng.randrange(4096), rng.randrange(256))
            else:
                word = wm.cal_word(rng.randint(300, 900), rng.randint(1600, 2600), rng.randint(90, 170))
            cal[(c, cell)] = word

    def coder_params():
        gamma0 = rng.randint(1, 8)
        return wm.CoderParams(gamma0, rng.randint(0, 12), rng.randint(max(4, gamma0 + 1), 11),
                              rng.randint(8, 32))

    def random_taps():
        if rng.random() < 0.5:
            return template_taps()
        return ([rng.randint(-2048, 2047) for _ in range(T)],
                [rng.randint(-2048, 2047) for _ in range(T)])

    start(case, coder_params(), random_taps(), cal)

    for index in range(28):
        if rng.random() < 0.3:
            case.op("STALL", rng.choice([0, 1, 2, 3]))
        first = 1000 + rng.randint(0, 20)
        length = rng.choice([0, 1, T - 1, T, rng.randint(1, 60), 60])
        active = rng.sample(used, rng.randint(1, len(used)))
        schedules = {}
        for c in active:
            style = rng.randrange(5)
            if style == 0:
                signal = camera_signal(rng, length, 0.7)
                raws = camera_raw(rng, c, first, signal, cal, rng.randint(0, 4))
            elif style == 1:
                raws = [rng.randrange(4096) for _ in range(length)]
            elif style == 2:
                raws = [rng.choice([0, 4095]) for _ in range(length)]
            elif style == 3:
                raws = [wm.cal_fields(cal[(c, cell)])[0] for cell in roi_cells(first, length)]
            else:
                raws = camera_raw(rng, c, first, [0] * length, cal, 1)
            if rng.random() < 0.15 and length > 3:
                raws = raws[:rng.randint(1, length - 1)]
            if rng.random() < 0.5:
                schedules[c] = contiguous(first, raws)
            else:
                schedules[c] = ragged(rng, first, raws, 0.1, 0.01, 0.05, rng.choice([0, 2, 30]))
        if not length:
            schedules = {}
        case.evt(first, length, schedules)

        if index == 13:
            case.op("DRAIN")
        if index in (9, 19):
            case.op("WAITADC")
            case.add("APBBG", CTRL, 1, 0)
            case.op("IDLE", rng.randint(0, 300))
            case.op("APBWAIT")
            case.poll(STATUS, 1, 1)
            load(case, coder_params(), random_taps())
            case.wr(CTRL, 0, 0)
        if index == 14:
            case.op("WAITADC")
            case.op("IDLE", 60)
            case.op("RSTC", rng.randint(3, 40))
            case.op("PIDLE", 12)
            case.rd(EVENTS, 0)
            reload(case, cal, coder_params(), random_taps())
    case.op("STALL", 0)
    case.op("WAITADC")
    case.op("DRAIN")
    read_counters(case)


RUNS = [
    ("workload", 1, run_workload),
    ("stall_gaps", 2, run_stall_gaps),
    ("roi_lengths", 3, run_roi_lengths),
    ("reset_clk", 4, run_reset_clk),
    ("reset_apb", 5, run_reset_apb),
    ("load_mode", 6, run_load_mode),
    ("truncation", 7, run_truncation),
    ("calibration", 8, run_calibration),
    ("timeout", 9, run_timeout),
    ("random", 10, run_random),
    ("late_pulse", 11, run_late_pulse),
    ("late_early", 12, run_late_early),
]

# Compression of each figure window. The directed runs hold exactly 96 data
# words in every event of their windows.
WINDOW_RATIOS = {
    "workload":   (2.0, 2.05),
    "stall_gaps": (2.0, 2.0),
    "late_pulse": (2.0, 2.0),
    "late_early": (2.0, 2.0),
}


# ------------------------------------------------------------------
# Figures of a run
# ------------------------------------------------------------------

def clk_access(addr):
    register = ws.register_at(addr)
    return register is not None and register[2] == "clk"


def estimate_cycles(commands):
    """Rough clk cycles of a run, for keeping runs short."""
    rates = {0: 1.0, 1: 0.5, 2: 1.0, 3: 0.1, 4: 0.17, 5: 1.0}
    now = 0.0
    rate = 1.0
    roi_end = stream_end = 0.0
    bank_free = [0.0] * BANKS
    bank = 0
    for command in commands:
        name = command.name
        if name in ("WR", "RD", "APBBG"):
            now += 40 if clk_access(command.args[0]) else 12
        elif name == "POLL":
            now += 80
        elif name == "IDLE":
            now += command.args[0]
        elif name in ("PIDLE", "RSTP"):
            now += 4.12 * command.args[0]
        elif name in ("RSTC", "RSTCNS"):
            now += command.args[0] if name == "RSTC" else 4
            roi_end = max(roi_end, now) + ws.QUIET_CYCLES
            stream_end = now
            bank_free = [now] * BANKS
            bank = 0
        elif name == "STALL":
            rate = rates[command.args[0]]
            if command.args[0] == 2:
                stream_end = max(stream_end, now) + 300
            if command.args[0] == 5:
                stream_end = max(stream_end, now) + command.args[1]
        elif name == "EVT":
            now = max(now, roi_end, bank_free[bank]) + 1
            length = wm.roi_taken(command.args[1])
            span = 0
            for c in range(16):
                schedule = command.schedules.get(c, [])
                taken = sum(1 for entry in schedule if entry[0])
                span = max(span, len(schedule) + (260 if length and taken < length else 0))
            roi_end = now + span + 12
            words = 19 + 16 * 6
            stream_end = max(stream_end, roi_end + 10) + words / rate
            bank_free[bank] = stream_end
            bank = (bank + 1) % BANKS
        elif name == "WAITADC":
            now = max(now, roi_end)
        elif name == "DRAIN":
            now = max(now, stream_end)
    return int(max(now, stream_end) + 200)


def summary(case):
    events = case.system.events
    samples = sum(ch.feature.count for e in events for ch in e["channels"])
    data = sum(len(ch.words) for e in events for ch in e["channels"])
    cut = sum(ch.truncated for e in events for ch in e["channels"])
    ratio = 12 * samples / (64 * data) if data else 0.0
    return ("%-12s %3d events  %6d samples  %5d data words  ratio %5.2f  %3d cut  ~%6d cycles"
            % (case.name, len(events), samples, data, ratio, cut, estimate_cycles(case.commands)))


def window_events(case):
    names = [command.name for command in case.commands]
    start_index = names.index("FIGSTART")
    stop_index = names.index("FIGSTOP")
    before = names[:start_index].count("EVT")
    inside = names[start_index:stop_index].count("EVT")
    return case.system.events[before:before + inside]


def data_words(event):
    return sum(len(ch.words) for ch in event["channels"])


def window_ratio(events):
    samples = sum(ch.feature.count for e in events for ch in e["channels"])
    data = sum(data_words(e) for e in events)
    return 12 * samples / (64 * data), max(len(e["words"]) for e in events)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    for name, seed, build in RUNS:
        case = Case(name, seed)
        build(case)
        commands, expected = case.text()
        for event in case.system.events:
            decoded = wm.decode_event(event["words"])
            for c in range(16):
                got = decoded.samples[c]
                assert got == event["samples"][c][:len(got)]
        with open(os.path.join(options.out, name + ".cmd"), "w", newline="\n") as target:
            target.write(commands)
        with open(os.path.join(options.out, name + ".exp"), "w", newline="\n") as target:
            target.write(expected)
        print(summary(case))
        if name in WINDOW_RATIOS:
            events = window_events(case)
            ratio, longest = window_ratio(events)
            print("%-12s window ratio %.3f, %d events, longest %d words"
                  % ("", ratio, len(events), longest))
            low, high = WINDOW_RATIOS[name]
            assert low <= ratio <= high
            if low == high:
                assert all(data_words(event) == 96 for event in events)
    return 0


if __name__ == "__main__":
    sys.exit(main())
