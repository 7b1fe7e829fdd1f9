import dataclasses

import numpy as np

import code8b10b

TAPS = 192
ONE = 1 << 24                                  # 1.0 in the NCO's phase register
K28_5_PATTERNS = (code8b10b.COMMA_MINUS, code8b10b.COMMA_PLUS)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sgn(value):
    return (value > 0) - (value < 0)


@dataclasses.dataclass
class Settings:
    ec_adapt: int = 1
    eq_adapt: int = 1
    tr_enable: int = 1
    frm_enable: int = 1
    mu: int = 3
    leak: int = 10
    offset_enable: int = 1
    ted_shift: int = 0
    kp: int = 0
    ki: int = 5
    threshold: int = 256
    ref: int = 512
    ffe_step: int = 8
    dfe_step: int = 9
    align_n: int = 4
    loss_n: int = 4


# REPLICA FRONT END

def word_level(word, valid):
    return 2 * bin(word).count("1") - 40 if valid else 0


def replica(levels, passes):
    """Reference samples x(p) and the unsaturated comb outputs C2(p).

    levels[g] is the level of the forward word sampled in global cycle g.
    """
    cycles = 16 * passes
    s = np.zeros(cycles, dtype=np.int64)
    count = min(len(levels), cycles)
    s[:count] = levels[:count]
    integrator1 = np.cumsum(s) & 0xFFFF
    integrator2 = np.cumsum(integrator1) & 0xFFFF

    # Decimation for pass p takes I2 after the word of phase 15 of pass p - 2.
    taken = np.zeros(passes, dtype=np.int64)
    taken[2:] = integrator2[16 * np.arange(passes - 2) + 15]
    comb1 = (taken - np.concatenate(([0], taken[:-1]))) & 0xFFFF
    comb2 = (comb1 - np.concatenate(([0], comb1[:-1]))) & 0xFFFF
    comb2 = np.where(comb2 >= 0x8000, comb2 - 0x10000, comb2)
    x = np.clip(4 * comb2, -128, 127)

    # The banks are zeroed in passes 0 and 1, so x(0) and x(1) never reach a tap.
    x[:2] = 0
    return x, comb2


# ADC CAPTURE

def offset_removal(codes, leak, enable):
    out = np.zeros(len(codes), dtype=np.int64)
    accumulator = 0
    for m, code in enumerate(codes):
        v = int(code) - 512
        if enable:
            y = sat(4 * v - (accumulator >> leak), 12)
            accumulator = (accumulator + y) & 0xFFFFFFF
            if accumulator >= 1 << 27:
                accumulator -= 1 << 28
        else:
            y = 4 * v
            accumulator = 0
        out[m] = y
    return out


# ECHO CANCELLER

def echo_canceller(x, a, settings):
    """Cancelled samples e(p), and the taps at the end of the run."""
    passes = len(x)
    history = np.zeros(passes + TAPS + 2, dtype=np.int64)
    history[TAPS + 2:] = x
    signs = np.sign(history)

    # Taps are held in reverse order so that a window of the history lines up.
    reversed_taps = np.zeros(TAPS, dtype=np.int64)
    e = np.zeros(passes, dtype=np.int64)
    adapt = settings.ec_adapt
    mu = settings.mu
    for p in range(passes):
        base = p + 3
        total = int(np.dot(reversed_taps, history[base:base + TAPS]))
        estimate = (total + 2048) >> 12
        e[p] = sat(int(a[p]) - estimate, 16)
        if adapt and p >= 4:
            step = int(e[p - 2]) >> mu
            if step:
                reversed_taps += signs[base - 2:base - 2 + TAPS] * step
                np.clip(reversed_taps, -32768, 32767, out=reversed_taps)
    return e, reversed_taps[::-1].copy()


def freeze_pass(x):
    """Pass after which no canceller tap can change."""
    nonzero = np.nonzero(x)[0]
    if len(nonzero) == 0:
        return 0
    return int(nonzero[-1]) + TAPS + 1


# TIMING RECOVERY

# Farrow weights over r[-2] to r[3] in 1/256, for c1, c2 and c3 (c0 is r[0])
FARROW_WEIGHTS = (
    (52, -207, -29, 258, -110, 36),
    (-67, 304, -452, 223, 13, -21),
    (15, -97, 225, -225, 97, -15),
)
FARROW_SCALE = 256
REFERENCE_GAIN = 5                             # the trigger reference moves 2^-5 of its error a bit
REFERENCE_LIMIT = 1 << 22                      # four clk_core cycles in NCO units
TRIGGER_DELAY = 4                              # cycles added to trig_fsync when the reference is on the instant
ACQUIRE_COUNT = 1536                           # on-time interpolants in a burst after reset with a fast integrator
ACQUIRE_RESTART = 512                          # acquisition's interpolants after which a burst end restarts it


def farrow(r, mu):
    c1, c2, c3 = (sum(w * x for w, x in zip(weights, r)) for weights in FARROW_WEIGHTS)
    v2 = c2 + ((mu * c3) >> 16)
    v1 = c1 + ((mu * v2) >> 16)
    v0 = (mu * v1) >> 16
    return sat(r[2] + ((v0 * FARROW_SCALE + 32768) >> 16), 16)


class TimingRecovery:

    def __init__(self, settings):
        self.settings = settings
        self.r = [0] * 6                       # r[-2] to r[3]
        self.phase_register = ONE
        self.loop_output = 0
        self.integrator = 0
        self.level = 0
        self.burst = 0
        self.count = 0
        self.mid = 0
        self.previous_on_time = 0
        self.slot_b_due = False
        self.step_sum = 0                      # loop outputs of the steps since the last on-time interpolant
        self.reference_offset = 0              # trigger reference less the recovered instant, NCO units
        self.trigger_delay = TRIGGER_DELAY
        self.acquire_count = 0                 # on-time interpolants in a burst since the core reset

    def reference(self):
        """Trigger reference of an on-time interpolant: the last one advanced by the period that
        the integrator holds, then moved 2^-REFERENCE_GAIN of the way to the recovered instant."""
        held = self.integrator >> 8
        error = 2 * held - self.step_sum - self.reference_offset
        offset = (error >> REFERENCE_GAIN) - error
        self.reference_offset = max(-REFERENCE_LIMIT, min(REFERENCE_LIMIT - 1, offset))
        self.trigger_delay = TRIGGER_DELAY + (((self.phase_register & 0xFFFFF) + self.reference_offset) >> 20)

    def interpolate(self, first):
        """One interpolant between ADC samples first and first + 1.

        Its instant, in 1/256 of a clk_core cycle, lies mu of a sample after the clk_adc
        edge that took sample first, and its strobe comes 88 cycles after the last
        clk_core edge at or before that instant.
        """
        mu = (self.phase_register >> 8) & 0xFFFF
        y = farrow(self.r, mu)
        on_time = self.count & 1
        if on_time:
            self.reference()
            self.step_sum = self.loop_output
        else:
            self.step_sum += self.loop_output
        self.phase_register += ONE - self.loop_output
        self.count += 1
        instant = 256 * (16 * first + 8) + (mu >> 4)
        return instant // 256 + 88, y, on_time, mu, instant

    def pass_step(self, q, sample):
        """Interpolants of pass q, with sample e(q - 1) from the strobe in pass q.

        Each interpolant is handled by the caller before the next one is made,
        so that slot A sees the loop output left by slot B of the same pass.
        """
        # r[0] is ADC sample q - 6 before the shift and q - 5 after it.
        if self.slot_b_due:
            yield self.interpolate(q - 6)
        self.r = self.r[1:] + [sample]
        self.phase_register -= ONE
        assert self.phase_register >= 0
        if self.phase_register < ONE:
            yield self.interpolate(q - 5)
        self.slot_b_due = self.phase_register < ONE

    def on_time(self, y):
        cfg = self.settings
        self.level = self.level + ((abs(y) - self.level) >> 4)
        self.burst = int(self.level >= cfg.threshold)
        ted = 0
        if self.burst and cfg.tr_enable:
            ted = sat((self.mid * (y - self.previous_on_time)) >> cfg.ted_shift, 24)

        # The integrator takes the step that the clamp let through, not ted.
        held = self.integrator >> 8
        self.loop_output = max(-65536, min(65535, (ted >> cfg.kp) + held))
        # A burst that ends late in the acquisition restarts it.
        acquiring = self.acquire_count != ACQUIRE_COUNT
        shift = 0 if acquiring else cfg.ki
        if acquiring and self.acquire_count >= ACQUIRE_RESTART and not self.burst:
            self.acquire_count = 0
            self.integrator = 0
        else:
            self.integrator = sat(self.integrator + ((self.loop_output - held) >> shift), 32)
            if acquiring and self.burst and cfg.tr_enable:
                self.acquire_count += 1
        self.previous_on_time = y
        return ted


# EQUALIZER

class Equalizer:

    def __init__(self, settings):
        self.settings = settings
        self.ffe = [0] * 8
        self.ffe[2] = 16384
        self.dfe = [0] * 12
        self.line = [0] * 8
        self.decisions = [-1] * 12

    def shift(self, y):
        self.line = [y] + self.line[:-1]

    def decide(self, burst):
        cfg = self.settings
        zf = sat(sum(f * u for f, u in zip(self.ffe, self.line)) >> 14, 16)
        z = sat(zf - sum(d * b for d, b in zip(self.decisions, self.dfe)), 16)
        decision = 1 if z >= 0 else -1
        error = sat(z - decision * cfg.ref, 16)
        if burst and cfg.eq_adapt:
            step = error >> cfg.ffe_step
            self.ffe = [sat(f - sgn(u) * step, 16) for f, u in zip(self.ffe, self.line)]
            step = error >> cfg.dfe_step
            self.dfe = [sat(b + d * step, 16) for b, d in zip(self.dfe, self.decisions)]
        self.decisions = [decision] + self.decisions[:-1]
        return decision, z, error


# BURST FRAMER

HUNT, CHECK, ALIGNED = "HUNT", "CHECK", "ALIGNED"


def crc16_byte(crc, byte):
    crc ^= byte << 8
    for _ in range(8):
        crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
        crc &= 0xFFFF
    return crc


class Framer:

    FIFO_WORDS = 16

    def __init__(self, settings, ready_from=None):
        self.settings = settings
        self.ready_from = ready_from           # None: frm_ready always high
        self.state = HUNT
        self.window = 0
        self.countdown = 10
        self.rd = -1
        self.check_count = 0
        self.error_count = 0
        self.in_frame = False
        self.dropping = False
        self.bad = False
        self.crc = 0xFFFF
        self.assembly = []
        self.held = None
        self.frame_words = 0
        self.fifo_count = 0
        self.words = []                        # (data, last, error, cycle)
        self.triggers = []                     # trig_fsync cycles
        self.alignments = []                   # (cycle, state) on every change
        self.counters = dict(frames_good=0, frames_bad=0, frames_dropped=0,
                             code_errors=0, align_losses=0, triggers=0)

    def set_state(self, state, cycle):
        if state != self.state:
            self.state = state
            self.alignments.append((cycle, state))

    # FIFO

    def write(self, data, last, error, cycle):
        if self.ready_from is None or cycle >= self.ready_from:
            self.fifo_count = 0
        self.fifo_count += 1
        self.words.append((data, last, error, cycle))
        if last:
            self.counters["frames_bad" if error else "frames_good"] += 1

    def free_entries(self, cycle):
        if self.ready_from is None or cycle >= self.ready_from:
            return self.FIFO_WORDS
        return self.FIFO_WORDS - self.fifo_count

    # FRAMES

    def start_frame(self, cycle):
        self.in_frame = True
        self.dropping = self.free_entries(cycle) < 8
        if self.dropping:
            self.counters["frames_dropped"] += 1
        self.bad = False
        self.crc = 0xFFFF
        self.assembly = []
        self.held = None
        self.frame_words = 0

    def add_byte(self, byte, cycle):
        # A 35th byte means more than 32 payload bytes.
        if self.frame_words == 8 and len(self.assembly) == 2:
            self.cut_frame(cycle)
            return
        self.crc = crc16_byte(self.crc, byte)
        self.assembly.append(byte)
        if len(self.assembly) == 4:
            word = self.assembly[0] | self.assembly[1] << 8 | self.assembly[2] << 16 | self.assembly[3] << 24
            if self.held is not None and not self.dropping:
                self.write(self.held, 0, 0, cycle)
            self.held = word
            self.frame_words += 1
            self.assembly = []

    def end_frame(self, cycle):
        self.in_frame = False
        if self.dropping:
            return
        good = self.crc == 0 and len(self.assembly) == 2 and not self.bad and self.held is not None
        self.write(self.held if self.held is not None else 0, 1, int(not good), cycle)

    def cut_frame(self, cycle):
        # The zero word takes the place of the held one, so that an accepted
        # frame never writes more than 8 entries.
        self.in_frame = False
        if self.dropping:
            return
        self.write(0, 1, 1, cycle)

    def leave_alignment(self, cycle):
        if self.in_frame:
            self.cut_frame(cycle)
        self.set_state(HUNT, cycle)

    # BITS

    def bit(self, cycle, value, burst, trigger_delay=TRIGGER_DELAY):
        cfg = self.settings
        self.window = ((self.window << 1) | value) & 0x3FF
        if (not burst or not cfg.frm_enable) and self.state != HUNT:
            self.leave_alignment(cycle)
        self.countdown -= 1
        if self.countdown:
            return
        self.countdown = 10
        window = self.window

        if self.state == HUNT:
            if window in K28_5_PATTERNS and burst and cfg.frm_enable:
                self.rd = code8b10b.rd_after(window, self.rd)
                self.check_count = 1
                self.set_state(ALIGNED if self.check_count >= cfg.align_n else CHECK, cycle)
                self.error_count = 0
            else:
                self.countdown = 11
            return

        byte, is_k, status, self.rd = code8b10b.decode(window, self.rd)

        if self.state == CHECK:
            if window in K28_5_PATTERNS:
                self.rd = code8b10b.rd_after(window, self.rd)
                self.check_count += 1
                if self.check_count >= cfg.align_n:
                    self.set_state(ALIGNED, cycle)
                    self.error_count = 0
            elif status != "ok":
                self.set_state(HUNT, cycle)
            return

        if status != "ok":
            self.counters["code_errors"] += 1
            self.error_count += 1
            if self.in_frame:
                self.bad = True
            if self.error_count >= cfg.loss_n:
                self.counters["align_losses"] += 1
                self.leave_alignment(cycle)
            return

        if not is_k:
            if self.in_frame:
                self.add_byte(byte, cycle)
            return
        if byte == code8b10b.K29_7:
            if self.in_frame:
                self.end_frame(cycle)
            return
        if self.in_frame:
            self.cut_frame(cycle)
        if byte == code8b10b.K28_5:
            self.error_count = 0
        elif byte == code8b10b.K28_1:
            self.triggers.append(cycle + 4 + trigger_delay)
            self.counters["triggers"] += 1
        elif byte == code8b10b.K27_7:
            self.start_frame(cycle)


# RECEIVER

@dataclasses.dataclass
class OnTime:
    cycle: int
    mu: int
    instant: int                               # 1/256 clk_core cycle
    y: int
    level: int
    burst: int
    ted: int
    loop_output: int
    integrator: int
    decision: int
    z: int
    error: int


class Receiver:
    """The block from one core reset on, at transaction level."""

    def __init__(self, settings=None, ready_from=None):
        self.settings = settings or Settings()
        self.timing = TimingRecovery(self.settings)
        self.equalizer = Equalizer(self.settings)
        self.framer = Framer(self.settings, ready_from)
        self.on_times = []
        self.bits = []

    def run(self, levels, adc_codes):
        cfg = self.settings
        passes = len(adc_codes)
        self.x, self.comb = replica(levels, passes)

        # Samples 0 and 1 come before the ADC domain leaves reset.
        codes = np.array(adc_codes, dtype=np.int64)
        codes[:2] = 512
        self.y = offset_removal(codes, cfg.leak, cfg.offset_enable)
        a = np.zeros(passes, dtype=np.int64)
        a[1:] = self.y[:-1]
        self.e, self.ec_taps = echo_canceller(self.x, a, cfg)
        self.freeze = freeze_pass(self.x)

        # The strobe with e(p) comes in phase 7 of pass p + 1, from e(3) on.
        for q in range(4, passes + 1):
            for cycle, y, on_time, mu, instant in self.timing.pass_step(q, int(self.e[q - 1])):
                self.equalizer.shift(y)
                if not on_time:
                    self.timing.mid = y
                    continue
                ted = self.timing.on_time(y)
                burst = self.timing.burst
                decision, z, error = self.equalizer.decide(burst)
                bit_cycle = cycle + 16
                value = int(decision > 0)
                self.bits.append((bit_cycle, value, burst))
                self.framer.bit(bit_cycle, value, burst, self.timing.trigger_delay)
                self.on_times.append(OnTime(cycle, mu, instant, y, self.timing.level, burst, ted,
                                            self.timing.loop_output, self.timing.integrator,
                                            decision, z, error))
        return self

    def taps(self):
        return list(self.ec_taps), list(self.equalizer.ffe), list(self.equalizer.dfe)
