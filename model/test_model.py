# ------------------------------------------------------------------
# test_model.py    Unit tests of the reference model
# ------------------------------------------------------------------

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wfc_model as wm
import wfc_system as ws

T = wm.FIT_TAPS
CENTROID_A = [1] * T
CENTROID_B = list(range(T))


def bits_word(text):
    assert len(text) <= 64
    return int(text.ljust(64, "0"), 2)


def round_trip(samples, params=wm.CODER_RESET, widths=None):
    widths = widths or [100] * len(samples)
    words, channels = wm.code_event(7, 3, len(samples), [samples] * 16, [widths] * 16,
                                    params, CENTROID_A, CENTROID_B)
    decoded = wm.decode_event(words)
    for c in range(16):
        assert decoded.samples[c] == samples[:len(decoded.samples[c])]
        assert decoded.truncated[c] == channels[c].truncated
        assert decoded.features[c] == channels[c].feature
    return channels[0], decoded


# ------------------------------------------------------------------
# Calibration
# ------------------------------------------------------------------

def test_calibration_rounding():
    assert wm.calibrate(101, wm.cal_word(100, 1024, 7)) == (1, 7)
    assert wm.calibrate(99, wm.cal_word(100, 1024, 7)) == (0, 7)
    assert wm.calibrate(97, wm.cal_word(100, 1024, 7)) == (-1, 7)
    assert wm.calibrate(90, wm.cal_word(100, 2048, 0)) == (-10, 0)
    assert wm.calibrate(4095, wm.cal_word(0, 4095, 255)) == (8188, 255)
    assert wm.calibrate(0, wm.cal_word(4095, 4095, 0)) == (-8188, 0)
    assert wm.calibrate(4095, wm.cal_word(4095, 4095, 0)) == (0, 0)
    assert wm.calibrate(1234, wm.cal_word(17, 0, 0)) == (0, 0)


def test_calibration_range_lossless():
    # DR-03: below offset and gains near 2 stay exact through the coder
    rng = random.Random(3)
    cases = [(0, 4095), (4095, 4095), (2048, 4095), (500, 4094), (300, 2458)]
    for offset, gain in cases:
        raw = [rng.choice([0, 4095, offset, max(0, offset - 10), rng.randrange(4096)])
               for _ in range(64)]
        ys = [wm.calibrate(x, wm.cal_word(offset, gain, 10))[0] for x in raw]
        assert all(-8188 <= y <= 8188 for y in ys)
        channel, decoded = round_trip(ys)
        if not channel.truncated:
            assert decoded.samples[0] == ys
    below = [wm.calibrate(x, wm.cal_word(400, 2048, 1))[0] for x in range(380, 420)]
    assert below[0] == -20
    channel, decoded = round_trip(below)
    assert not channel.truncated and decoded.samples[0] == below


# ------------------------------------------------------------------
# Predictor and mapper
# ------------------------------------------------------------------

def test_mapping_edges():
    assert wm.prediction([5], 1) == 5
    assert wm.prediction([8188, 0], 2) == -8188
    assert wm.prediction([0, 8188], 2) == 8191
    assert wm.map_residual(8188, 8191) == 3
    assert wm.unmap_residual(3, 8191) == 8188
    assert wm.map_residual(-8188, -8192) == 4
    assert wm.unmap_residual(4, -8192) == -8188
    assert wm.map_residual(3, 0) == 6
    assert wm.map_residual(-3, 0) == 5
    for predicted in (-8192, -8000, -1, 0, 1, 4000, 8191):
        seen = set()
        for value in range(-8192, 8192, 7):
            delta = wm.map_residual(value, predicted)
            assert 0 <= delta <= 16383
            assert wm.unmap_residual(delta, predicted) == value
            seen.add(delta)
        assert len(seen) == len(range(-8192, 8192, 7))


# ------------------------------------------------------------------
# Coder
# ------------------------------------------------------------------

def test_coder_start():
    assert wm.coder_start(wm.CoderParams(1, 3, 5, 18)) == (23, 2)
    assert wm.coder_start(wm.CoderParams(1, 0, 4, 8)) == (2, 2)
    assert wm.coder_start(wm.CoderParams(8, 12, 11, 32)) == ((3 * 2 ** 18 - 49) * 2, 256)
    assert wm.code_parameter(23, 2) == 3
    assert wm.code_parameter(2, 2) == 0
    assert wm.code_parameter(10 ** 9, 1) == 12
    assert wm.CODER_RESET.register() == 0x0001_2531


def test_coder_hand_worked():
    # Reset parameters: S = 23, G = 2, so k = 3, 3 and then 2
    codes = wm.encode(wm.mapped_residuals([5, 5, 7, 4]), wm.CODER_RESET)
    assert codes == [(10, 14), (0b1000, 4), (0b1100, 4), (0b101, 5)]
    words, truncated = wm.pack(codes)
    assert not truncated
    assert words == [bits_word("00000000001010" "1000" "1100" "00101")]

    # Escape at Umax = 8, then k = 6 from S = 202, G = 3
    params = wm.CoderParams(1, 0, 4, 8)
    codes = wm.encode(wm.mapped_residuals([0, 100, 100]), params)
    assert codes == [(0, 14), (200, 22), (0b1000111, 10)]
    words, _ = wm.pack(codes)
    assert words == [bits_word("0" * 14 + "0" * 8 + "00000011001000" + "0001" + "000111")]

    # Rescaling at G = 2^gamma* - 1 halves both
    params = wm.CoderParams(1, 0, 4, 8)
    accumulator, counter = 40, 15
    assert wm.coder_update(accumulator, counter, 5, params) == (23, 8)
    assert wm.coder_update(accumulator, 14, 5, params) == (45, 15)


def test_coder_last_delta_unused():
    params = wm.CoderParams(2, 4, 6, 16)
    first = wm.encode([3, 9, 1, 0], params)
    second = wm.encode([3, 9, 1, 900], params)
    assert first[:3] == second[:3]


def test_code_lengths():
    rng = random.Random(5)
    for _ in range(200):
        params = wm.CoderParams(rng.randint(1, 8), rng.randint(0, 12), 0, rng.randint(8, 32))
        params = params._replace(gamma_star=rng.randint(max(4, params.gamma0 + 1), 11))
        deltas = [rng.choice([0, 1, rng.randrange(16384), 16383]) for _ in range(40)]
        codes = wm.encode(deltas, params)
        assert codes[0][1] == 14
        for value, length in codes[1:]:
            assert 1 <= length <= params.umax + 14
            assert value < 1 << length


# ------------------------------------------------------------------
# Packer, credit and truncation
# ------------------------------------------------------------------

def test_credit():
    assert [wm.allowed_words(i) for i in (0, 14, 15, 30, 31, 63, 158, 159, 399, 1023)] == \
        [5, 5, 6, 6, 7, 9, 14, 15, 15, 15]


def test_pack_eight_bits_kept():
    codes = [(0, 14)] + [(0x80, 8)] * 63
    words, truncated = wm.pack(codes)
    assert not truncated and len(words) == 9

    # Nine bits a sample fills word 9 at sample 63 and then has no credit left for the padding
    codes = [(0, 14)] + [(0x100, 9)] * 63
    words, truncated = wm.pack(codes)
    assert truncated and len(words) == 9


def test_eight_bits_end_to_end():
    rng = random.Random(8)
    for params in (wm.CODER_RESET, wm.CoderParams(2, 1, 6, 16), wm.CoderParams(4, 4, 9, 32)):
        ys = wm.shape_samples(rng, 64, 8, params, -2000, 2000)
        channel, decoded = round_trip(ys, params)
        assert all(length == 8 for _, length in channel.codes[1:])
        assert not channel.truncated and len(channel.words) == 9
        assert decoded.samples[0] == ys


def test_incompressible_cut():
    rng = random.Random(9)
    ys = [rng.randint(-8188, 8188) for _ in range(64)]
    channel, decoded = round_trip(ys)
    assert channel.truncated and len(channel.words) == 6
    assert 0 < len(decoded.samples[0]) < 64
    bits = sum(length for _, length in channel.codes[:len(decoded.samples[0])])
    assert bits <= 6 * 64
    assert bits + channel.codes[len(decoded.samples[0])][1] > 6 * 64


def test_region_limit():
    rng = random.Random(10)
    ys = wm.shape_samples(rng, 1024, 4, wm.CODER_RESET, -2000, 2000)
    channel, decoded = round_trip(ys)
    assert channel.truncated and len(channel.words) == 15
    assert 230 < len(decoded.samples[0]) < 240
    ys = [0] * 1024
    channel, decoded = round_trip(ys)
    assert channel.truncated and len(channel.words) == 15


def test_region_boundary():
    # One-bit codes: 947 samples fill the 15 words exactly, with no padded word
    params = wm.CoderParams(2, 0, 6, 16)
    for count, cut in ((946, False), (947, False), (948, True), (1024, True)):
        ys = [0] * count
        channel, decoded = round_trip(ys, params)
        assert all(length == 1 for _, length in channel.codes[1:])
        assert channel.truncated == cut, count
        assert len(channel.words) == 15
        assert decoded.samples[0] == ys[:len(decoded.samples[0])]
        assert len(decoded.samples[0]) == min(count, 947)
    # Its last bit is the code of sample 946, not padding
    channel, _ = round_trip([0] * 947, params)
    assert sum(length for _, length in channel.codes) == 960 and channel.words[-1] & 1


def test_word_boundary_padding():
    codes = [(1, 14)] + [(1, 1)] * 50
    words, truncated = wm.pack(codes)
    assert words == [(1 << 50) | ((1 << 50) - 1)] and not truncated
    words, _ = wm.pack(codes + [(1, 1)])
    assert len(words) == 2 and words[1] == 1 << 63


# ------------------------------------------------------------------
# Peak and template fit
# ------------------------------------------------------------------

def test_fit_unequal_widths():
    # DR-05: tau = -0.4 from sample j, w[j-1] = 200, w[j] = 240
    j = 10
    ys = [0] * 20
    ys[j - 1], ys[j] = 2, 3
    widths = [50 + n for n in range(20)]
    widths[j - 1], widths[j] = 200, 240
    times = wm.time_base(widths)
    feature = wm.template_fit(ys, widths, CENTROID_A, CENTROID_B)
    assert feature.peak == j and feature.nofit == 0
    assert feature.time == 64 * times[j - 1] + ((153 * 200) >> 2)
    assert feature.time != 64 * times[j] - 96 * 64
    assert abs(feature.time - (64 * times[j] - 6144)) > 15 * 64

    # The same offset after sample j uses w[j]
    ys[j - 1], ys[j], ys[j + 1] = 0, 3, 2
    feature = wm.template_fit(ys, widths, CENTROID_A, CENTROID_B)
    assert feature.time == 64 * times[j] + ((102 * 240) >> 2)


def test_fit_pedestal_and_noise():
    feature = wm.template_fit([0] * 64, [128] * 64, [409] * T, [409 * k for k in range(T)])
    assert feature == wm.Feature(0, 0, 0, 64, 1)
    rng = random.Random(12)
    fits = nofits = 0
    for _ in range(300):
        ys = [rng.randint(-3, 3) for _ in range(64)]
        taps_a = [rng.randint(-2048, 2047) for _ in range(T)]
        taps_b = [rng.randint(-2048, 2047) for _ in range(T)]
        feature = wm.template_fit(ys, [128] * 64, taps_a, taps_b)
        first, sum_a, sum_b = wm.fit_sums(ys, taps_a, taps_b)
        if sum_a > 0 and 0 <= sum_b < T * sum_a:
            fits += 1
            assert feature.nofit == 0 and feature.time >= 64 * 128 * first
        else:
            nofits += 1
            assert feature.nofit == 1 and feature.amplitude == 0 and feature.time == 0
    assert fits > 20 and nofits > 20


def test_fit_window_edges():
    widths = [100 + (n % 7) for n in range(40)]
    ys = [0] * 40
    ys[0] = 50
    first, _, _ = wm.fit_sums(ys, CENTROID_A, CENTROID_B)
    assert first == 0
    feature = wm.template_fit(ys, widths, CENTROID_A, CENTROID_B)
    assert feature.peak == 0 and feature.nofit == 0 and feature.time == 0

    ys = [0] * 40
    ys[39] = 50
    first, _, _ = wm.fit_sums(ys, CENTROID_A, CENTROID_B)
    assert first == 40 - T
    feature = wm.template_fit(ys, widths, CENTROID_A, CENTROID_B)
    assert feature.peak == 39 and feature.time == 64 * wm.time_base(widths)[39]

    # Flat top: the first of equal maxima is the peak
    ys = [1, 4, 9, 9, 9, 2] + [0] * 10
    assert wm.peak_index(ys) == 2
    assert wm.peak_index([-5, -3, -3, -9]) == 1


def test_short_roi_no_fit():
    for count in (0, 1, T - 1):
        ys = [100 + n for n in range(count)]
        feature = wm.template_fit(ys, [10] * count, [1000] * T, [0] * T)
        assert feature.nofit == 1 and feature.amplitude == 0 and feature.time == 0
        assert feature.count == count
    ys = [5, 9, 7, 3, 2, 1, 1, 1][:T]
    feature = wm.template_fit(ys, [10] * T, [1000] * T, [0] * T)
    assert feature.nofit == 0 and feature.amplitude == (1000 * sum(ys)) >> 11


def test_feature_fields():
    ys = [0] * 1024
    ys[1023] = 8188
    widths = [255] * 1024
    level = 2047 // (T - 1)
    feature = wm.template_fit(ys, widths, [level] * T, [level * k for k in range(T)])
    assert feature == wm.Feature((level * 8188) >> 11, 64 * 255 * 1023, 1023, 1024, 0)

    # B = T A is outside the window, one count less is its last fraction
    feature = wm.template_fit(ys, widths, [100] * T, [0] * (T - 1) + [100 * T])
    assert feature.nofit == 1
    feature = wm.template_fit(ys, widths, [100] * T, [0] * (T - 1) + [100 * T - 1])
    assert feature.nofit == 0
    assert feature.time == 64 * 255 * 1023 + ((253 * 255) >> 2) < 1 << 24
    word = wm.feature_word(wm.Feature(-5, 12345, 1023, 1024, 0))
    assert word >> 46 == (1 << 18) - 5 and (word >> 1) & 0x7FF == 1024


# ------------------------------------------------------------------
# Event format and decoder
# ------------------------------------------------------------------

def test_header_layout():
    params = wm.CoderParams(8, 12, 11, 32)
    counts = list(range(16))
    truncated = [c % 3 == 0 for c in range(16)]
    word0, word1, word2 = wm.header_words(0x1234, 0x3FF, 1024, params, counts, truncated)
    assert word0 == (0xA5 << 56) | (0x1234 << 40) | (0x3FF << 30) | (1024 << 19) | \
        (8 << 15) | (12 << 11) | (11 << 7) | (32 << 1)
    assert word1 >> 48 == 0b1001001001001001
    assert (word1 >> 43) & 0x1F == 0 and (word1 >> 8) & 0x1F == 7 and word1 & 0xFF == 1
    assert word2 >> 59 == 8 and (word2 >> 24) & 0x1F == 15
    assert (word2 >> 15) & 0x1FF == 19 + sum(counts)
    assert wm.bank_address("data", 15, 14) == 239
    assert wm.bank_address("feature", 0) == 240
    assert wm.bank_address("feature", 15) == 255 < wm.BANK_WORDS


def test_bank_placement():
    places = {wm.sram_location(b, a) for b in range(wm.BANKS) for a in range(wm.BANK_WORDS)}
    assert places == {(s, a) for s in range(2) for a in range(512)}
    assert wm.sram_location(0, 0) == (0, 0) and wm.sram_location(0, 1) == (1, 0)
    assert wm.sram_location(3, wm.bank_address("feature", 15)) == (1, 511)
    assert wm.sram_location(2, wm.bank_address("data", 1, 0)) == (1, 263)


def test_round_trip_random():
    rng = random.Random(14)
    for trial in range(60):
        params = wm.CoderParams(rng.randint(1, 8), rng.randint(0, 12), 0, rng.randint(8, 32))
        params = params._replace(gamma_star=rng.randint(max(4, params.gamma0 + 1), 11))
        samples, widths = [], []
        for c in range(16):
            count = rng.choice([0, 1, T - 1, T, 17, 64, rng.randint(0, 300)])
            style = rng.randrange(4)
            if style == 0:
                ys = [rng.randint(-8188, 8188) for _ in range(count)]
            elif style == 1:
                ys = [rng.randint(-2, 2) for _ in range(count)]
            elif style == 2:
                ys = [rng.choice([-8188, 8188]) for _ in range(count)]
            else:
                ys = [int(300 * (n % 9 == 4)) + rng.randint(-1, 1) for n in range(count)]
            samples.append(ys)
            widths.append([rng.randint(0, 255) for _ in range(count)])
        taps_a = [rng.randint(-2048, 2047) for _ in range(T)]
        taps_b = [rng.randint(-2048, 2047) for _ in range(T)]
        roi = max(len(s) for s in samples)
        words, channels = wm.code_event(trial, rng.randrange(1024), roi, samples, widths,
                                        params, taps_a, taps_b)
        decoded = wm.decode_event(words)
        assert decoded.number == trial and decoded.params == params
        for c in range(16):
            got = decoded.samples[c]
            assert got == samples[c][:len(got)]
            assert (len(got) < len(samples[c])) == channels[c].truncated
            assert decoded.features[c].count == len(samples[c])


def test_decoder_rejects():
    words, _ = wm.code_event(1, 2, 8, [[1, 2, 3, 4, 5, 6, 7, 8]] * 16, [[1] * 8] * 16,
                             wm.CODER_RESET, CENTROID_A, CENTROID_B)
    for bad in (words[:-1], [words[0] ^ 1 << 60] + words[1:], words + [0]):
        try:
            wm.decode_event(bad)
        except wm.DecodeError:
            continue
        raise AssertionError("decoder took a damaged event")


def test_format_revision():
    samples = [[3 * n - 40 for n in range(24)]] * 16
    words, _ = wm.code_event(5, 700, 24, samples, [[128] * 24] * 16,
                             wm.CODER_RESET, CENTROID_A, CENTROID_B)
    assert wm.FORMAT_REVISION == 1 and words[1] & 0xFF == 1
    decoded = wm.decode_event(words)
    assert decoded.revision == 1 and decoded.samples == samples

    # A release 1.0 event differs only in the field, which is 0
    old = [words[0], words[1] & ~0xFF] + words[2:]
    decoded = wm.decode_event(old)
    assert decoded.revision == 0 and decoded.samples == samples and decoded.number == 5

    for revision in (2, 0x80, 0xFF):
        try:
            wm.decode_event([words[0], (words[1] & ~0xFF) | revision] + words[2:])
        except wm.DecodeError as error:
            assert "revision %d" % revision in str(error)
            continue
        raise AssertionError("decoder took format revision %d" % revision)


def test_decoder_stops_at_count():
    # Channel 3 closed by timeout after 40 of 64 samples
    rng = random.Random(40)
    full = [rng.randint(-40, 40) for _ in range(64)]
    samples = [full] * 16
    samples[3] = full[:40]
    words, channels = wm.code_event(2, 100, 64, samples, [[128] * 64] * 16,
                                    wm.CODER_RESET, CENTROID_A, CENTROID_B)
    decoded = wm.decode_event(words)
    assert decoded.roi_length == 64 and decoded.features[3].count == 40
    assert decoded.samples[3] == full[:40] and not decoded.truncated[3]
    assert decoded.samples[2] == full

    # Words of 64 samples under a count of 40 leave more than padding
    position = 19 + sum(decoded.counts[:3])
    long_words = channels[2].words
    try:
        wm.decode_channel(long_words, 40, wm.CODER_RESET, False)
    except wm.DecodeError:
        pass
    else:
        raise AssertionError("decoder read past the samples taken")
    assert wm.decode_channel(words[position:position + decoded.counts[3]], 40,
                             wm.CODER_RESET, False) == full[:40]


def test_pedestal_event():
    words, channels = wm.code_event(0, 0, 64, [[0] * 64] * 16, [[128] * 64] * 16,
                                    wm.CODER_RESET, [409] * T, [409 * k for k in range(T)])
    decoded = wm.decode_event(words)
    assert all(f == wm.Feature(0, 0, 0, 64, 1) for f in decoded.features)
    assert all(s == [0] * 64 for s in decoded.samples)
    assert not any(decoded.truncated)


# ------------------------------------------------------------------
# Input stage and system
# ------------------------------------------------------------------

def test_input_stage():
    schedule = [(1, 1022, 5), (0, 0, 0), (1, 7, 1), (1, 1023, 6), (1, 0, 7), (1, 1, 8)]
    taken, dropped, _, trailing = ws.input_stage(schedule, 1022, 3)
    assert taken == [(1022, 5), (1023, 6), (0, 7)] and dropped == 2 and trailing
    taken, dropped, _, trailing = ws.input_stage(schedule[:5], 1022, 3)
    assert dropped == 1 and not trailing

    gap = [(0, 0, 0)] * 200
    taken, dropped, _, _ = ws.input_stage([(1, 5, 1)] + gap + [(1, 6, 2)], 5, 2)
    assert len(taken) == 2 and dropped == 0
    gap = [(0, 0, 0)] * 400
    taken, dropped, _, trailing = ws.input_stage([(1, 5, 1)] + gap + [(1, 6, 2)], 5, 2)
    assert len(taken) == 1 and dropped == 1 and trailing
    try:
        ws.input_stage([(1, 5, 1)] + [(0, 0, 0)] * 256 + [(1, 6, 2)], 5, 2)
    except ws.Undetermined:
        pass
    else:
        raise AssertionError("a gap at the timeout was decided")

    taken, dropped, _, trailing = ws.input_stage([(1, 5, 1), (1, 6, 1)], 5, 0)
    assert taken == [] and dropped == 2 and trailing
    cells = [(1, (100 + n) % 1024, 0) for n in range(1026)]
    taken, dropped, _, _ = ws.input_stage(cells, 100, 2047)
    assert len(taken) == 1024 and dropped == 2


def system_after_start():
    system = ws.System()
    system.apply(ws.Command("POLL", 0x008, 1, 3))
    system.apply(ws.Command("WR", 0x004, 0, None))
    return system


def outcome(system, name, *args):
    command = ws.Command(name, *args)
    system.apply(command)
    return command.args


def test_registers():
    system = system_after_start()
    assert outcome(system, "RD", 0x000, None, 0xFFFFFFFF, None) == [0, ws.ID_VALUE, 0xFFFFFFFF, 0]
    assert outcome(system, "RD", 0x00C, None, 0xFFFFFFFF, None)[1] == 0x12531
    assert outcome(system, "WR", 0x00C, 0x12531, None)[2] == 1
    assert outcome(system, "WR", 0x034, 0, None)[2] == 1
    assert outcome(system, "RD", 0x034, None, None, None)[3] == 1
    assert outcome(system, "WR", 0x008, 0, None)[2] == 1
    assert outcome(system, "RD", 0x018, None, None, None)[3] == 1
    assert outcome(system, "RD", 0x100 + 4 * T, None, None, None)[3] == 1
    assert outcome(system, "WR", 0x030, 0x3FFF, None)[2] == 0

    outcome(system, "WR", 0x004, 1, None)
    system.apply(ws.Command("POLL", 0x008, 1, 1))
    for value in (0x12530, 0x12B39, 0x125D1, 0x12331, 0x12C31, 0x12636, 0x07531, 0x21531):
        assert outcome(system, "WR", 0x00C, value, None)[2] == 1, hex(value)
        assert system.coder == wm.CODER_RESET
    assert outcome(system, "WR", 0x00C, 0x20BC8, None)[2] == 0
    assert system.coder == wm.CoderParams(8, 12, 11, 32)

    # Coefficient addresses beyond FIT_TAPS, in load mode
    for addr in (0x100 + 4 * T, 0x120, 0x13C, 0x140 + 4 * T, 0x160, 0x17C):
        assert outcome(system, "WR", addr, 0x7FF, None)[2] == 1, hex(addr)
        assert outcome(system, "RD", addr, None, None, None)[3] == 1, hex(addr)
    assert system.taps_a == [0] * T and system.taps_b == [0] * T

    assert outcome(system, "WR", 0x034, 0xDEADBEEF, None)[2] == 0
    assert system.cal_addr == 0 and system.cal[15][1023] == 0xDEADBEEF
    outcome(system, "WR", 0x140 + 4 * (T - 1), 0xFFFFF800, None)
    assert system.taps_b[T - 1] == -2048
    assert outcome(system, "RD", 0x140 + 4 * (T - 1), None, 0xFFFFFFFF, None)[1] == 0x800


def test_reset_rules():
    system = system_after_start()
    outcome(system, "WR", 0x004, 1, None)
    system.apply(ws.Command("POLL", 0x008, 1, 1))
    outcome(system, "WR", 0x00C, 0x10432, None)
    outcome(system, "WR", 0x030, 0x55, None)
    system.apply(ws.Command("RSTC", 20))
    assert outcome(system, "RD", 0x010, None, None, None)[3] == 1
    assert outcome(system, "RD", 0x030, None, 0xFFFFFFFF, None)[1] == 0x55
    try:
        outcome(system, "RD", 0x004, None, None, None)
    except ws.Undetermined:
        pass
    else:
        raise AssertionError("an access soon after reset was decided")
    system.apply(ws.Command("PIDLE", 12))
    assert outcome(system, "RD", 0x004, None, 0xFFFFFFFF, None)[1] == 1
    assert outcome(system, "RD", 0x008, None, 3, None)[1] == 1
    assert outcome(system, "RD", 0x00C, None, 0xFFFFFFFF, None)[1] == 0x12531
    system.apply(ws.Command("RSTP", 4))
    assert outcome(system, "RD", 0x030, None, 0xFFFFFFFF, None)[1] == 0


def test_scan_mode_after_clk_reset():
    system = system_after_start()
    system.apply(ws.Command("SCANMODE", 1))
    system.apply(ws.Command("RSTC", 6))
    assert undetermined(system, ws.Command("SCANMODE", 0))
    assert system.scan_mode == 1
    system.apply(ws.Command("IDLE", ws.SCAN_SETTLE))
    system.apply(ws.Command("SCANMODE", 0))
    assert system.scan_mode == 0
    system.apply(ws.Command("RSTCNS", 1, 2))
    system.apply(ws.Command("PIDLE", 1))
    assert undetermined(system, ws.Command("SCANMODE", 1))


def test_lost_and_cut_events():
    system = system_after_start()
    outcome(system, "WR", 0x004, 1, None)
    system.apply(ws.Command("POLL", 0x008, 1, 1))
    outcome(system, "WR", 0x030, 0, None)
    for cell in range(40):
        outcome(system, "WR", 0x034, wm.cal_word(100, 2048, 9), None)
    outcome(system, "WR", 0x004, 0, None)
    schedule = {0: [(1, n, 100 + n) for n in range(40)]}
    system.apply(ws.Command("EVT", 0, 40, schedules=schedule))
    system.apply(ws.Command("IDLE", 10))
    system.apply(ws.Command("RSTC", 5))
    assert system.events == []
    clear_load_mode(system)
    system.apply(ws.Command("EVT", 0, 40, schedules=schedule))
    system.apply(ws.Command("WAITADC"))
    system.apply(ws.Command("RSTC", 5))
    assert len(system.events) == 1 and system.events[0]["flag"] == 1
    clear_load_mode(system)
    system.apply(ws.Command("EVT", 0, 40, schedules=schedule))
    system.apply(ws.Command("DRAIN"))
    assert system.events[1]["number"] == 0 and system.events[1]["flag"] == 0


def clear_load_mode(system):
    system.apply(ws.Command("PIDLE", 12))
    outcome(system, "WR", 0x004, 0, None)


def undetermined(system, command):
    try:
        system.apply(command)
    except ws.Undetermined:
        return True
    return False


def loaded_system(cells=40):
    system = system_after_start()
    outcome(system, "WR", 0x004, 1, None)
    system.apply(ws.Command("POLL", 0x008, 1, 1))
    outcome(system, "WR", 0x030, 0, None)
    for cell in range(cells):
        outcome(system, "WR", 0x034, wm.cal_word(100, 2048, 9), None)
    outcome(system, "WR", 0x004, 0, None)
    return system


def test_schedule_across_clk_reset():
    # The ADC plays on through rst_n, so its late drops are not decided
    system = loaded_system()
    schedule = {0: [(1, n, 100 + n) for n in range(40)], 3: [(1, 5, 1)]}
    system.apply(ws.Command("EVT", 0, 40, schedules=schedule))
    system.apply(ws.Command("IDLE", 10))
    system.apply(ws.Command("RSTC", 5))
    system.apply(ws.Command("PIDLE", 12))
    assert undetermined(system, ws.Command("RD", 0x020, None, 0xFFFF, None))
    assert outcome(system, "RD", 0x020, 0, 0, None)[3] == 0
    outcome(system, "WR", 0x004, 0, None)
    system.apply(ws.Command("EVT", 0, 40, schedules=schedule))
    system.apply(ws.Command("WAITADC"))
    assert undetermined(system, ws.Command("RD", 0x024, None, 0xFFFF, None))

    # A reset that meets no schedule makes them known again
    system.apply(ws.Command("RSTC", 5))
    system.apply(ws.Command("PIDLE", 12))
    assert outcome(system, "RD", 0x020, None, 0xFFFF, None)[1] == 0
    outcome(system, "WR", 0x004, 0, None)

    # A quiet stretch inside a schedule could let the next start in early
    gap = [(0, 0, 0)] * ws.QUIET_SAFE
    quiet = {0: [(1, n, 100) for n in range(10)] + gap + [(1, 500, 100)]}
    system.apply(ws.Command("EVT", 0, 40, schedules=quiet))
    system.apply(ws.Command("IDLE", 3))
    assert undetermined(system, ws.Command("RSTC", 5))
    system = loaded_system()
    short_gap = {0: [(1, n, 100) for n in range(10)] + gap[1:] + [(1, 500, 100)]}
    system.apply(ws.Command("EVT", 0, 40, schedules=short_gap))
    system.apply(ws.Command("IDLE", 3))
    system.apply(ws.Command("RSTC", 5))
    assert system.events == []


def test_load_mode_after_clk_reset():
    system = loaded_system()
    system.apply(ws.Command("RSTC", 5))
    system.apply(ws.Command("IDLE", 300))
    assert outcome(system, "RD", 0x008, None, 3, None)[1:] == [1, 3, 0]
    assert outcome(system, "RD", 0x004, None, 0xFFFFFFFF, None)[1] == 1
    assert undetermined(system, ws.Command("EVT", 0, 40, schedules={}))
    outcome(system, "WR", 0x004, 0, None)
    assert outcome(system, "RD", 0x008, None, 3, None)[1] == 2
    system.apply(ws.Command("EVT", 0, 40, schedules={}))
    assert system.events[-1]["number"] == 0


def test_timeout_tail_guard():
    # A schedule that outlasts a timeout holds the partition busy while it plays
    lost = [(1, n, 100) for n in range(10)] + [(0, 0, 0)]
    late = [entry for n in range(11, 40) for entry in [(0, 0, 0)] * 7 + [(1, n, 100)]]
    system = loaded_system()
    system.apply(ws.Command("EVT", 0, 40, schedules={0: lost + late}))
    assert system.adc_trailing and system.adc_guarded
    system.apply(ws.Command("EVT", 0, 40, schedules={0: [(1, n, 100) for n in range(40)]}))
    assert system.events[0]["channels"][0].feature.count == 10

    # Not when the partition falls quiet for the guard's length
    quiet = lost + [(0, 0, 0)] * ws.QUIET_SAFE + [(1, 11, 100)]
    system = loaded_system()
    system.apply(ws.Command("EVT", 0, 40, schedules={0: quiet}))
    assert not system.adc_guarded
    assert undetermined(system, ws.Command("EVT", 0, 40, schedules={}))

    # Nor for samples that meet no open channel
    system = loaded_system()
    system.apply(ws.Command("EVT", 0, 0, schedules={0: [(1, n, 100) for n in range(6)]}))
    assert system.adc_trailing and not system.adc_guarded


def test_clk_reset_cuts_background_write():
    for wait, delay, decided in ((0, None, True), (3, None, True), (4, None, False),
                                 (2, 0, True), (3, 0, True), (2, 22, True), (3, 11, False),
                                 (1, 0, False), (1, 39, False), (1, 40, True), (4, 0, False)):
        system = system_after_start()
        outcome(system, "RD", 0x004, None, None, None)
        command = ws.Command("APBBG", 0x004, 0, None)
        system.apply(command)
        if wait:
            system.apply(ws.Command("PIDLE", wait))
        reset = ws.Command("RSTC", 8) if delay is None else ws.Command("RSTCNS", delay, 15)
        assert undetermined(system, reset) != decided, (wait, delay)
        if decided:
            system.apply(ws.Command("APBWAIT"))
            assert command.args[2] == 1 and system.load_mode == 1

    # Without a pclk edge to start from, one more cycle may pass
    system = system_after_start()
    system.apply(ws.Command("IDLE", 1))
    system.apply(ws.Command("APBBG", 0x004, 1, None))
    system.apply(ws.Command("PIDLE", 3))
    assert undetermined(system, ws.Command("RSTCNS", 0, 15))


def test_pclk_reset_cuts_calibration_write():
    system = loaded_system()
    outcome(system, "WR", 0x004, 1, None)
    system.apply(ws.Command("POLL", 0x008, 1, 1))
    outcome(system, "WR", 0x030, (5 << 10) | 1000, None)
    system.apply(ws.Command("APBBG", 0x034, 0x12345678, 0))
    assert undetermined(system, ws.Command("RSTP", 1))
    system = loaded_system()
    outcome(system, "WR", 0x004, 1, None)
    system.apply(ws.Command("POLL", 0x008, 1, 1))
    outcome(system, "WR", 0x030, (5 << 10) | 1000, None)
    system.apply(ws.Command("APBBG", 0x034, 0x12345678, 0))
    system.apply(ws.Command("PIDLE", 3))
    system.apply(ws.Command("RSTP", 1))
    system.apply(ws.Command("APBWAIT"))
    assert system.cal[5][1000] is None and system.cal_addr == 0
    # A clk-domain access right after presetn is decided
    assert outcome(system, "WR", 0x00C, 0x10432, None)[2] == 0
    assert outcome(system, "RD", 0x00C, None, 0xFFFFFFFF, None)[1] == 0x10432
    outcome(system, "WR", 0x030, (5 << 10) | 1000, None)
    assert undetermined(system, ws.Command("RD", 0x034, None, 0xFFFFFFFF, None))


def test_coder_write_ignores_upper_bits():
    system = system_after_start()
    outcome(system, "WR", 0x004, 1, None)
    system.apply(ws.Command("POLL", 0x008, 1, 1))
    assert outcome(system, "WR", 0x00C, 0xFFFC0000 | 0x10432, None)[2] == 0
    assert outcome(system, "RD", 0x00C, None, 0xFFFFFFFF, None)[1] == 0x10432
    for addr in (0x00D, 0x00E, 0x00F, 0x001, 0x035):
        assert outcome(system, "WR", addr, 0x10432, None)[2] == 1
        assert outcome(system, "RD", addr, None, None, None)[3] == 1


# ------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc()
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
