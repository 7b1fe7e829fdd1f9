import dataclasses
import random

import numpy as np

import code8b10b
from bcr_model import crc16_byte, replica, word_level

SOF = code8b10b.K27_7
EOF = code8b10b.K29_7


class Encoder:

    def __init__(self, rd=-1):
        self.rd = rd

    def __call__(self, byte, is_k=False):
        code, self.rd = code8b10b.encode(byte, is_k, self.rd)
        return code


def code_bits(code):
    return [(code >> (9 - i)) & 1 for i in range(10)]


# FORWARD STREAM

def forward_period(words, seed, comma_every=64):
    """Random 8b/10b words that repeat end to end without a disparity error."""
    rng = random.Random(seed)
    encoder = Encoder(-1)
    groups = []
    for index in range(4 * words - 1):
        if index % comma_every == 0:
            groups.append(encoder(code8b10b.K28_5, True))
        else:
            groups.append(encoder(rng.randrange(256)))

    # The last code group brings the running disparity back to where the period began.
    while True:
        code, rd = code8b10b.encode(rng.randrange(256), False, encoder.rd)
        if rd == -1:
            groups.append(code)
            break

    result = []
    for w in range(words):
        word = 0
        for i in range(4):
            for k, bit in enumerate(code_bits(groups[4 * w + i])):
                word |= bit << (10 * i + k)
        result.append(word)
    return result


def forward_levels(period_words, count):
    """Word level per global cycle: word n is sampled in cycle 8 + n."""
    levels = np.zeros(8 + count, dtype=np.int64)
    period = len(period_words)
    table = np.array([word_level(w, True) for w in period_words], dtype=np.int64)
    levels[8:] = table[np.arange(count) % period]
    return levels


def echo(levels, samples, taps):
    """Echo in ADC codes: tap k weights the unsaturated reference x(m + 1 - k)."""
    _, comb = replica(levels, samples + 1)
    reference = 4.0 * comb
    response = np.zeros(max(taps) + 1)
    for k, weight in taps.items():
        response[k] = weight
    full = np.convolve(reference, response)[:samples + 1]
    return full[1:samples + 1]


# UPSTREAM BURSTS

class Burst:

    def __init__(self, start_slot, rng):
        self.start_slot = start_slot
        self.rng = rng
        self.codes = []
        self.frames = []                       # expected frame words
        self.trigger_groups = []               # code-group index of each K28.1
        self.encoder = Encoder(-1)

    def comma(self, count=1):
        for _ in range(count):
            self.codes.append(self.encoder(code8b10b.K28_5, True))

    def trigger(self):
        self.trigger_groups.append(len(self.codes))
        self.codes.append(self.encoder(code8b10b.K28_1, True))

    def frame(self, payload=None, corrupt=False):
        if payload is None:
            payload = [self.rng.randrange(256) for _ in range(4 * self.rng.randint(1, 8))]
        crc = 0xFFFF
        for byte in payload:
            crc = crc16_byte(crc, byte)
        sent = list(payload) + [crc >> 8, crc & 0xFF]
        if corrupt:
            sent[0] ^= 0x01
            payload = sent[:len(payload)]
        self.codes.append(self.encoder(SOF, True))
        for byte in sent:
            self.codes.append(self.encoder(byte))
        self.codes.append(self.encoder(EOF, True))
        words = [payload[i] | payload[i + 1] << 8 | payload[i + 2] << 16 | payload[i + 3] << 24
                 for i in range(0, len(payload), 4)]
        for index, word in enumerate(words):
            last = int(index == len(words) - 1)
            self.frames.append((word, last, last & int(corrupt)))

    def code_error(self, count=1):
        # Invalid at either disparity, and both sub-block disparities cancel,
        # so the running disparity after it is the same whichever rule a decoder uses.
        for _ in range(count):
            self.codes.append(0b1111100001 if self.encoder.rd < 0 else 0b0000011110)

    def bits(self):
        result = []
        for code in self.codes:
            result.extend(code_bits(code))
        return result

    @property
    def slots(self):
        return 10 * len(self.codes)


@dataclasses.dataclass
class FarEnd:
    ppm: float = 0.0
    phase: float = 0.25                        # ADC samples from sample 0 to the start of slot 0

    @property
    def bit_period(self):
        return 2.0 / (1.0 + self.ppm * 1e-6)

    def centre(self, slot):
        return self.phase + (slot + 0.5) * self.bit_period


@dataclasses.dataclass
class Channel:
    amplitude: float = 128.0                   # ADC codes at the middle of a long run
    edge: float = 0.7                          # transition width in bits
    isi: tuple = ((-1, 0.04), (1, 0.20), (2, 0.08), (3, 0.03))
    noise: float = 2.0                         # ADC codes rms
    offset: float = 12.0                       # ADC codes
    echo_taps: dict = dataclasses.field(default_factory=dict)


def edge_step(t, width):
    inside = np.clip(t / width, -0.5, 0.5)
    return 0.5 * (1.0 + np.sin(np.pi * inside))


def pulse(tau, bit_period, channel):
    def rectangle(t):
        width = channel.edge * bit_period
        return edge_step(t + bit_period / 2, width) - edge_step(t - bit_period / 2, width)
    shape = rectangle(tau)
    for delay, weight in channel.isi:
        shape = shape + weight * rectangle(tau - delay * bit_period)
    return shape


def upstream(samples, bursts, far_end, channel):
    signal = np.zeros(samples)
    period = far_end.bit_period
    for burst in bursts:
        bits = np.array(burst.bits(), dtype=np.float64) * 2.0 - 1.0
        first = far_end.phase + burst.start_slot * period
        low = max(0, int(first - 8 * period))
        high = min(samples, int(first + (len(bits) + 8) * period) + 1)
        if low >= high:
            continue
        m = np.arange(low, high, dtype=np.float64)
        nearest = np.floor((m - first) / period).astype(np.int64)
        for offset in range(-6, 7):
            index = nearest + offset
            valid = (index >= 0) & (index < len(bits))
            centre = first + (index + 0.5) * period
            contribution = np.where(valid, bits[np.clip(index, 0, len(bits) - 1)], 0.0)
            signal[low:high] += contribution * pulse(m - centre, period, channel)
    return channel.amplitude * signal


def adc_codes(samples, levels, bursts, far_end, channel, seed, quiet=8, extra=None):
    rng = np.random.RandomState(seed)
    line = channel.offset + upstream(samples, bursts, far_end, channel)
    if channel.echo_taps:
        line += echo(levels, samples, channel.echo_taps)
    line += rng.normal(0.0, channel.noise, samples) if channel.noise else 0.0
    if extra is not None:
        line += extra
    codes = np.clip(np.round(512.0 + line), 0, 1023).astype(np.int64)

    # The first samples may be taken while the ADC domain is still in reset.
    codes[:quiet] = 512
    return codes


def trigger_centres(bursts, far_end):
    """Middle of the last bit of every K28.1, in ADC samples."""
    return [far_end.centre(burst.start_slot + 10 * group + 9)
            for burst in bursts for group in burst.trigger_groups]


def expected_triggers(bursts, far_end):
    """ADC sample nearest the middle of the last bit of every K28.1, and its fraction."""
    return [(int(np.floor(centre + 0.5)), centre - np.floor(centre))
            for centre in trigger_centres(bursts, far_end)]
