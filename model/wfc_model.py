# ------------------------------------------------------------------
# wfc_model.py    Bit-exact event model and event decoder
# ------------------------------------------------------------------

import os
import re
from collections import namedtuple

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                            os.pardir, "rtl", "wfc_pkg.sv")


def package_fit_taps(path=PACKAGE_PATH):
    with open(path) as source:
        text = source.read()
    found = re.search(r"localparam\s+int\s+FIT_TAPS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError("FIT_TAPS not found in %s" % path)
    taps = int(found.group(1))
    if not 4 <= taps <= 8:
        raise ValueError("FIT_TAPS = %d is outside 4 to 8" % taps)
    return taps


FIT_TAPS      = package_fit_taps()

CHANNELS      = 16
CELLS         = 1024
ROI_MAX       = 1024
ROI_TIMEOUT   = 256
DYN_BITS      = 14
SAMPLE_MIN    = -(1 << (DYN_BITS - 1))
SAMPLE_MAX    = (1 << (DYN_BITS - 1)) - 1
K_MAX         = DYN_BITS - 2
WORD_BITS     = 64
REGION_WORDS  = 15
CREDIT_BURST  = 5
CREDIT_SHIFT  = 4
HEADER_WORDS  = 3
FEATURE_BASE  = 3
MARKER        = 0xA5

# Format revision in header word 1, 0 in the events of release 1.0
FORMAT_REVISION  = 1
FORMAT_REVISIONS = (0, 1)

# Bank layout in the output buffer
BANKS         = 4
BANK_WORDS    = 256
BANK_FEATURES = CHANNELS * REGION_WORDS

Feature = namedtuple("Feature", "amplitude time peak count nofit")
Channel = namedtuple("Channel", "words truncated feature codes")


# ------------------------------------------------------------------
# Calibration
# ------------------------------------------------------------------

def cal_word(offset, gain, width):
    assert 0 <= offset < 4096 and 0 <= gain < 4096 and 0 <= width < 256
    return (offset << 20) | (gain << 8) | width


def cal_fields(word):
    return (word >> 20) & 0xFFF, (word >> 8) & 0xFFF, word & 0xFF


def calibrate(raw, word):
    offset, gain, width = cal_fields(word)
    return ((raw - offset) * gain + 1024) >> 11, width


# ------------------------------------------------------------------
# Time base, peak and template fit
# ------------------------------------------------------------------

def time_base(widths):
    times = []
    total = 0
    for width in widths:
        times.append(total)
        total += width
    return times


def peak_index(samples):
    peak = 0
    for n, value in enumerate(samples):
        if value > samples[peak]:
            peak = n
    return peak


def window_start(peak, count, taps=FIT_TAPS):
    return min(max(peak - (taps - 1) // 2, 0), count - taps)


def fit_sums(samples, taps_a, taps_b):
    count = len(samples)
    taps = len(taps_a)
    first = window_start(peak_index(samples), count, taps)
    window = samples[first:first + taps]
    sum_a = sum(a * y for a, y in zip(taps_a, window))
    sum_b = sum(b * y for b, y in zip(taps_b, window))
    return first, sum_a, sum_b


def template_fit(samples, widths, taps_a, taps_b):
    count = len(samples)
    taps = len(taps_a)
    peak = peak_index(samples) if count else 0
    if count < taps:
        return Feature(0, 0, peak, count, 1)

    first, sum_a, sum_b = fit_sums(samples, taps_a, taps_b)
    if not (sum_a > 0 and 0 <= sum_b < taps * sum_a):
        return Feature(0, 0, peak, count, 1)

    quotient = (256 * sum_b) // sum_a
    m = first + (quotient >> 8)
    fraction = quotient & 0xFF
    times = time_base(widths)
    time = 64 * times[m] + ((fraction * widths[m]) >> 2)
    return Feature(sum_a >> 11, time, peak, count, 0)


# ------------------------------------------------------------------
# Predictor and mapper
# ------------------------------------------------------------------

def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def prediction(samples, n):
    if n == 0:
        return 0
    if n == 1:
        return samples[0]
    return clip(2 * samples[n - 1] - samples[n - 2])


def map_residual(value, predicted):
    residual = value - predicted
    theta = min(predicted - SAMPLE_MIN, SAMPLE_MAX - predicted)
    if abs(residual) > theta:
        return abs(residual) + theta
    if residual >= 0:
        return 2 * residual
    return 2 * -residual - 1


def unmap_residual(delta, predicted):
    theta = min(predicted - SAMPLE_MIN, SAMPLE_MAX - predicted)
    if delta > 2 * theta:
        # Only one sign keeps the sample in range beyond theta
        if theta == predicted - SAMPLE_MIN:
            return predicted + delta - theta
        return predicted - (delta - theta)
    if delta & 1:
        return predicted - (delta + 1) // 2
    return predicted + delta // 2


def mapped_residuals(samples):
    return [map_residual(y, prediction(samples, n)) for n, y in enumerate(samples)]


# ------------------------------------------------------------------
# Adaptive coder
# ------------------------------------------------------------------

class CoderParams(namedtuple("CoderParams", "gamma0 k gamma_star umax")):

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0xF,
                   (value >> 12) & 0x3F)

    def register(self):
        return self.gamma0 | (self.k << 4) | (self.gamma_star << 8) | (self.umax << 12)

    def valid(self):
        return (1 <= self.gamma0 <= 8 and 0 <= self.k <= 12
                and max(4, self.gamma0 + 1) <= self.gamma_star <= 11
                and 8 <= self.umax <= 32)


CODER_RESET = CoderParams(1, 3, 5, 18)


def coder_start(params):
    counter = 1 << params.gamma0
    accumulator = ((3 * (1 << (params.k + 6)) - 49) * counter) >> 7
    return accumulator, counter


def code_parameter(accumulator, counter):
    limit = accumulator + ((49 * counter) >> 7)
    if 2 * counter > limit:
        return 0
    k = 1
    while k < K_MAX and (counter << (k + 1)) <= limit:
        k += 1
    return k


def coder_update(accumulator, counter, delta, params):
    if counter < (1 << params.gamma_star) - 1:
        return accumulator + delta, counter + 1
    return (accumulator + delta + 1) >> 1, (counter + 1) >> 1


def encode(deltas, params):
    """Codes as (value, length) pairs, value right-aligned."""
    if not deltas:
        return []
    codes = [(deltas[0], DYN_BITS)]
    accumulator, counter = coder_start(params)
    for n in range(1, len(deltas)):
        delta = deltas[n]
        k = code_parameter(accumulator, counter)
        unary = delta >> k
        if unary < params.umax:
            codes.append(((1 << k) | (delta & ((1 << k) - 1)), unary + 1 + k))
        else:
            codes.append((delta, params.umax + DYN_BITS))
        if n <= len(deltas) - 2:
            accumulator, counter = coder_update(accumulator, counter, delta, params)
    return codes


# ------------------------------------------------------------------
# Packer with credit and truncation
# ------------------------------------------------------------------

def allowed_words(sample):
    return min(REGION_WORDS, CREDIT_BURST + ((sample + 1) >> CREDIT_SHIFT))


def pack(codes):
    words = []
    buffer = 0
    bits = 0
    for i, (value, length) in enumerate(codes):
        buffer = (buffer << length) | value
        bits += length
        if bits >= WORD_BITS:
            bits -= WORD_BITS
            if len(words) + 1 > allowed_words(i):
                return words, True
            words.append(buffer >> bits)
            buffer &= (1 << bits) - 1
    if bits:
        if len(words) + 1 > allowed_words(len(codes) - 1):
            return words, True
        words.append(buffer << (WORD_BITS - bits))
    return words, False


# ------------------------------------------------------------------
# Channel and event
# ------------------------------------------------------------------

def code_channel(samples, widths, params, taps_a, taps_b):
    for y in samples:
        assert SAMPLE_MIN <= y <= SAMPLE_MAX
    codes = encode(mapped_residuals(samples), params)
    words, truncated = pack(codes)
    feature = template_fit(samples, widths, taps_a, taps_b)
    return Channel(words, truncated, feature, codes)


def feature_word(feature):
    return (((feature.amplitude & 0x3FFFF) << 46) | (feature.time << 22)
            | (feature.peak << 12) | (feature.count << 1) | feature.nofit)


def header_words(number, roi_start, roi_length, params, counts, truncated):
    mask = sum(1 << c for c in range(CHANNELS) if truncated[c])
    word0 = ((MARKER << 56) | ((number & 0xFFFF) << 40) | (roi_start << 30)
             | (roi_length << 19) | (params.gamma0 << 15) | (params.k << 11)
             | (params.gamma_star << 7) | (params.umax << 1))
    word1 = (mask << 48) | FORMAT_REVISION
    for c in range(8):
        word1 |= counts[c] << (43 - 5 * c)
    word2 = (HEADER_WORDS + CHANNELS + sum(counts)) << 15
    for c in range(8):
        word2 |= counts[8 + c] << (59 - 5 * c)
    return [word0, word1, word2]


def roi_taken(roi_length):
    return min(roi_length, ROI_MAX)


def build_event(number, roi_start, roi_length, channels, params):
    counts = [len(ch.words) for ch in channels]
    truncated = [ch.truncated for ch in channels]
    words = header_words(number, roi_start, roi_taken(roi_length), params,
                         counts, truncated)
    words += [feature_word(ch.feature) for ch in channels]
    for ch in channels:
        words += ch.words
    return words


def code_event(number, roi_start, roi_length, samples, widths, params, taps_a, taps_b):
    """samples[c] and widths[c] hold the calibrated samples taken on channel c."""
    channels = [code_channel(samples[c], widths[c], params, taps_a, taps_b)
                for c in range(CHANNELS)]
    return build_event(number, roi_start, roi_length, channels, params), channels


def bank_address(kind, channel=0, index=0):
    """Word address inside a bank. The header lives in the bank's registers."""
    assert 0 <= channel < CHANNELS
    if kind == "feature":
        return BANK_FEATURES + channel
    assert kind == "data" and 0 <= index < REGION_WORDS
    return REGION_WORDS * channel + index


def sram_location(bank, address):
    """(SRAM, SRAM address) of a bank word. Bit 0 of the address picks the
    SRAM, so consecutive words of a bank alternate between the two."""
    assert 0 <= bank < BANKS and 0 <= address < BANK_WORDS
    return address & 1, (bank << 7) | (address >> 1)


def shape_samples(rng, count, code_length, params, low, high):
    """Samples in [low, high] whose codes after the first have code_length
    bits (or the lengths of a list in turn) wherever the code parameter
    allows it, steered back towards zero."""
    lengths = code_length if isinstance(code_length, list) else [code_length]
    samples = [rng.randint(low // 2, high // 2)] if count else []
    accumulator, counter = coder_start(params)
    for n in range(1, count):
        k = code_parameter(accumulator, counter)
        unary = max(0, min(lengths[n % len(lengths)] - 1 - k, params.umax - 1))
        predicted = prediction(samples, n)
        choices = []
        for low_bits in range(1 << k):
            delta = (unary << k) | low_bits
            value = unmap_residual(delta, predicted)
            if low <= value <= high:
                choices.append((abs(2 * value - samples[-1]), value, delta))
        if not choices:
            raise ValueError("no sample in range for code %d" % n)
        choices.sort()
        _, value, delta = rng.choice(choices[:max(1, len(choices) // 3)])
        samples.append(value)
        if n <= count - 2:
            accumulator, counter = coder_update(accumulator, counter, delta, params)
    return samples


# ------------------------------------------------------------------
# Decoder
# ------------------------------------------------------------------

class DecodeError(Exception):
    pass


Decoded = namedtuple("Decoded", "number roi_start roi_length params truncated counts "
                                "features samples revision")


class BitReader:

    def __init__(self, words):
        self.value = 0
        for word in words:
            self.value = (self.value << WORD_BITS) | word
        self.total = WORD_BITS * len(words)
        self.position = 0

    def left(self):
        return self.total - self.position

    def read(self, length):
        if length > self.left():
            raise EOFError
        self.position += length
        return (self.value >> (self.total - self.position)) & ((1 << length) - 1)


def decode_channel(words, count, params, truncated):
    reader = BitReader(words)
    deltas = []
    samples = []
    accumulator, counter = coder_start(params)
    try:
        while len(samples) < count:
            n = len(samples)
            if n == 0:
                delta = reader.read(DYN_BITS)
            else:
                k = code_parameter(accumulator, counter)
                unary = 0
                while unary < params.umax and reader.read(1) == 0:
                    unary += 1
                if unary == params.umax:
                    delta = reader.read(DYN_BITS)
                else:
                    delta = (unary << k) | reader.read(k)
                if n <= count - 2:
                    accumulator, counter = coder_update(accumulator, counter, delta, params)
            deltas.append(delta)
            samples.append(unmap_residual(delta, prediction(samples, n)))
    except EOFError:
        if not truncated:
            raise DecodeError("channel ends after %d of %d samples" % (len(samples), count))
        return samples

    if truncated:
        raise DecodeError("a cut channel holds all %d samples" % count)
    padding = reader.left()
    if padding >= WORD_BITS or (padding and reader.read(padding)):
        raise DecodeError("padding is not a partial word of zeros")
    return samples


def decode_event(words):
    if len(words) < HEADER_WORDS + CHANNELS:
        raise DecodeError("event of %d words" % len(words))
    word0, word1, word2 = words[:3]
    if word0 >> 56 != MARKER or word0 & 1 or word2 & 0x7FFF:
        raise DecodeError("bad header marker or reserved bits")

    # Revisions 0 and 1 share one layout
    revision = word1 & 0xFF
    if revision not in FORMAT_REVISIONS:
        raise DecodeError("unknown event format revision %d" % revision)

    number = (word0 >> 40) & 0xFFFF
    roi_start = (word0 >> 30) & 0x3FF
    roi_length = (word0 >> 19) & 0x7FF
    params = CoderParams((word0 >> 15) & 0xF, (word0 >> 11) & 0xF,
                         (word0 >> 7) & 0xF, (word0 >> 1) & 0x3F)
    mask = word1 >> 48
    truncated = [(mask >> c) & 1 for c in range(CHANNELS)]
    counts = [(word1 >> (43 - 5 * c)) & 0x1F for c in range(8)]
    counts += [(word2 >> (59 - 5 * c)) & 0x1F for c in range(8)]
    total = (word2 >> 15) & 0x1FF
    if total != len(words) or total != HEADER_WORDS + CHANNELS + sum(counts):
        raise DecodeError("event length %d, header says %d" % (len(words), total))
    if roi_length > ROI_MAX or not params.valid() or max(counts) > REGION_WORDS:
        raise DecodeError("header field out of range")

    features = []
    for c in range(CHANNELS):
        word = words[FEATURE_BASE + c]
        amplitude = word >> 46
        if amplitude >= 1 << 17:
            amplitude -= 1 << 18
        features.append(Feature(amplitude, (word >> 22) & 0xFFFFFF, (word >> 12) & 0x3FF,
                                (word >> 1) & 0x7FF, word & 1))

    samples = []
    position = HEADER_WORDS + CHANNELS
    for c in range(CHANNELS):
        feature = features[c]
        if feature.count > roi_length:
            raise DecodeError("channel %d holds more samples than the ROI" % c)
        data = words[position:position + counts[c]]
        position += counts[c]
        ys = decode_channel(data, feature.count, params, truncated[c])
        if not truncated[c] and ys and peak_index(ys) != feature.peak:
            raise DecodeError("channel %d peak index disagrees" % c)
        if feature.nofit and (feature.amplitude or feature.time):
            raise DecodeError("channel %d has no fit but nonzero fields" % c)
        samples.append(ys)
    return Decoded(number, roi_start, roi_length, params, truncated, counts, features, samples,
                   revision)
