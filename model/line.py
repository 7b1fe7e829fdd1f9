import dataclasses
import math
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


# FRONT END AHEAD OF THE ADC

SAMPLE_MHZ = 5.0


def bessel_response(order, cutoff_mhz):
    """H(f) of an analogue Bessel low-pass, -3 dB at cutoff_mhz, f in MHz."""
    a = [math.factorial(2 * order - k) / (2 ** (order - k) * math.factorial(k) * math.factorial(order - k))
         for k in range(order + 1)]

    def normalized(w):
        s = 1j * np.asarray(w, dtype=np.float64)
        return a[0] / sum(a[k] * s ** k for k in range(order + 1))

    low, high = 0.01, 10.0
    for _ in range(100):
        middle = 0.5 * (low + high)
        if abs(normalized(middle)) > 2 ** -0.5:
            low = middle
        else:
            high = middle
    return lambda f_mhz: normalized(np.asarray(f_mhz, dtype=np.float64) / cutoff_mhz * low)


@dataclasses.dataclass
class FrontEnd:
    """Low-pass on the whole ADC input. The far end's pulse passes it as a waveform; the echo
    and the noise, given per sample, are held from half a sample before to half a sample after."""
    order: int = 6
    cutoff_mhz: float = 1.0
    step: float = 1.0 / 256                    # table step, ADC samples
    span: tuple = (-14.0, 50.0)                # table range, ADC samples

    def response(self, f_mhz):
        return bessel_response(self.order, self.cutoff_mhz)(f_mhz)

    def filter_table(self, t, values):
        size = 1 << int(np.ceil(np.log2(4 * len(t))))
        f_mhz = np.fft.rfftfreq(size, self.step) * SAMPLE_MHZ
        return np.fft.irfft(np.fft.rfft(values, size) * self.response(f_mhz), size)[:len(t)]

    def pulse_table(self, bit_period, channel):
        t = np.arange(self.span[0], self.span[1], self.step)
        return t, self.filter_table(t, pulse(t, bit_period, channel))

    def held_kernel(self, length=64):
        """Response at sample k to one sample's value held over (-1/2, +1/2]."""
        t = np.arange(self.span[0], self.span[1], self.step)
        held = ((t > -0.5) & (t <= 0.5)).astype(np.float64)
        response = self.filter_table(t, held)
        return np.interp(np.arange(length), t, response)

    def apply_held(self, values):
        return np.convolve(values, self.held_kernel())[:len(values)]


@dataclasses.dataclass
class Channel:
    amplitude: float = 128.0                   # ADC codes at the middle of a long run
    edge: float = 0.7                          # transition width in bits
    isi: tuple = ((-1, 0.04), (1, 0.20), (2, 0.08), (3, 0.03))
    noise: float = 2.0                         # ADC codes rms
    offset: float = 12.0                       # ADC codes
    echo_taps: dict = dataclasses.field(default_factory=dict)
    front_end: FrontEnd = None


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
    if channel.front_end is not None:
        t_table, p_table = channel.front_end.pulse_table(period, channel)
        reach = (int(-t_table[0] / period) + 1, int(t_table[-1] / period) + 1)
        shape = lambda tau: np.interp(tau, t_table, p_table, left=0.0, right=0.0)
    else:
        reach = (6, 6)
        shape = lambda tau: pulse(tau, period, channel)
    for burst in bursts:
        bits = np.array(burst.bits(), dtype=np.float64) * 2.0 - 1.0
        first = far_end.phase + burst.start_slot * period
        low = max(0, int(first - (reach[0] + 2) * period))
        high = min(samples, int(first + (len(bits) + reach[1] + 2) * period) + 1)
        if low >= high:
            continue
        m = np.arange(low, high, dtype=np.float64)
        nearest = np.floor((m - first) / period).astype(np.int64)
        for offset in range(-reach[1], reach[0] + 1):
            index = nearest + offset
            valid = (index >= 0) & (index < len(bits))
            centre = first + (index + 0.5) * period
            contribution = np.where(valid, bits[np.clip(index, 0, len(bits) - 1)], 0.0)
            signal[low:high] += contribution * shape(m - centre)
    return channel.amplitude * signal


def adc_codes(samples, levels, bursts, far_end, channel, seed, quiet=8, extra=None):
    rng = np.random.RandomState(seed)
    held = np.zeros(samples)
    if channel.echo_taps:
        held += echo(levels, samples, channel.echo_taps)
    held += rng.normal(0.0, channel.noise, samples) if channel.noise else 0.0
    if extra is not None:
        held += extra
    if channel.front_end is not None:
        held = channel.front_end.apply_held(held)
    line = channel.offset + upstream(samples, bursts, far_end, channel) + held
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
