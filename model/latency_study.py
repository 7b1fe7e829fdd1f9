#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import random

import numpy as np

import bcr_model
import line

SAMPLE_NS = 200.0
LATENCY = 144                                  # cycles from the trigger reference of the last bit
BITS_SKIPPED = 2000                            # preamble and pull-in


# INTERPOLATORS
# Each takes the cancelled samples (ADC sample m is e[m + 1]) and the instant first + mu.

def cubic(e, first, mu, wave):
    # The released 4-point Lagrange interpolator
    rm1, r0, r1, r2 = [int(e[first + 1 + i]) for i in (-1, 0, 1, 2)]
    m = int(mu * 65536)
    c3 = (r2 - rm1) + 3 * (r0 - r1)
    c2 = 3 * (r1 + rm1) - 6 * r0
    c1 = -2 * rm1 - 3 * r0 + 6 * r1 - r2
    v2 = c2 + ((m * c3) >> 16)
    v1 = c1 + ((m * v2) >> 16)
    v0 = (m * v1) >> 16
    return bcr_model.sat(r0 + ((v0 * 10923 + 32768) >> 16), 16)


def design(e, first, mu, wave):
    return bcr_model.farrow([int(e[first + 1 + i]) for i in range(-2, 4)], int(mu * 65536))


def least_squares_farrow(taps, band):
    """Cubic Farrow weights over `taps` samples, least squares over 0 to `band` of the sample rate."""
    nodes = np.arange(-(taps // 2) + 1, taps // 2 + 1)
    rows = []
    wanted = []
    for f in np.linspace(0.0, band, 60):
        for mu in np.linspace(0.0, 1.0, 41):
            rows.append(np.outer(mu ** np.arange(4), np.exp(2j * np.pi * f * nodes)).ravel())
            wanted.append(np.exp(2j * np.pi * f * mu))
    a = np.array(rows)
    b = np.array(wanted)
    weights, *_ = np.linalg.lstsq(np.vstack([a.real, a.imag]), np.concatenate([b.real, b.imag]), rcond=None)
    return nodes, weights.reshape(4, taps)


LS6_NODES, LS6_WEIGHTS = least_squares_farrow(6, 0.35)


def ls6(e, first, mu, wave):
    x = e.take(first + 1 + LS6_NODES, mode="clip").astype(np.float64)
    c = LS6_WEIGHTS @ x
    return bcr_model.sat(int(round(((c[3] * mu + c[2]) * mu + c[1]) * mu + c[0])), 16)


SINC_NODES = np.arange(-15, 17)


def sinc(e, first, mu, wave):
    # 32 samples of a Hann-windowed sinc, as near an ideal interpolator as the study needs
    x = e.take(first + 1 + SINC_NODES, mode="clip").astype(np.float64)
    distance = mu - SINC_NODES
    weights = np.sinc(distance) * (0.5 + 0.5 * np.cos(np.pi * distance / 16.0))
    return bcr_model.sat(int(round(float(weights @ x))), 16)


def waveform(e, first, mu, wave):
    # The line itself at the instant, with the noise of the nearest sample.
    return bcr_model.sat(int(round(wave(first + mu))), 16)


INTERPOLATORS = {"cubic": cubic, "design": design, "ls6": ls6, "sinc": sinc, "waveform": waveform}


# FRONT END AHEAD OF THE ADC

def bessel_response(order, cutoff_mhz):
    """H(f) of an analogue Bessel low-pass of the given order, -3 dB at cutoff_mhz; f in MHz."""
    a = np.array([math.factorial(2 * order - k) / (2 ** (order - k) * math.factorial(k) * math.factorial(order - k))
                  for k in range(order + 1)])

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


def gaussian_response(cutoff_mhz):
    """Zero-phase Gaussian low-pass, -3 dB at cutoff_mhz (the third attempt's filter, not realizable)."""
    return lambda f_mhz: np.exp(-0.5 * np.log(2.0) * (np.asarray(f_mhz, dtype=np.float64) / cutoff_mhz) ** 2)


def front_end(spec):
    """'none', 'gauss:FC' or 'bessel:ORDER:FC' (FC in MHz): H(f) with f in MHz, or None."""
    if spec in ("", "none"):
        return None
    kind, *values = spec.split(":")
    if kind == "gauss":
        return gaussian_response(float(values[0]))
    if kind == "bessel":
        return bessel_response(int(values[0]), float(values[1]))
    raise ValueError("unknown front end %r" % spec)


def front_end_figures(response):
    """Attenuation at 2.5 MHz, group delay at DC, its variation up to 1.25 MHz (ns)."""
    f = np.linspace(1e-4, 1.25, 501)
    phase = np.unwrap(np.angle(response(f)))
    delay = -np.gradient(phase, 2 * np.pi * f) * 1000.0
    return -20 * np.log10(abs(response(2.5))), delay[0], delay.max() - delay.min()


# LINE

STEP = 1.0 / 256                               # pulse table step, ADC samples


def pulse_table(response, channel, bit_period):
    """The cases' pulse, through the front end if one is given, on a grid of 1/256 sample."""
    t = np.arange(-14.0, 50.0, STEP)
    p = line.pulse(t, bit_period, channel)
    if response is not None:
        size = 1 << 15
        spectrum = np.fft.rfft(p, size)
        f_mhz = np.fft.rfftfreq(size, STEP) * 1000.0 / SAMPLE_NS
        p = np.fft.irfft(spectrum * response(f_mhz), size)[:len(t)]
    return t, p


def filtered_noise(response, rms, count, seed):
    """Noise white up to half the sample rate at `rms` ADC codes, through the front end."""
    noise = np.random.RandomState(seed).normal(0.0, rms, count)
    if response is None:
        return noise
    f_mhz = np.fft.fftfreq(count, 1.0) * 1000.0 / SAMPLE_NS
    h = response(np.abs(f_mhz))
    h = np.where(f_mhz < 0, np.conj(h), h)
    return np.real(np.fft.ifft(np.fft.fft(noise) * h))


def make_line(phase, response, ppm, seed, codes_in_burst=600):
    rng = random.Random(seed)
    far_end = line.FarEnd(ppm, phase)
    channel = line.Channel()
    burst = line.Burst(100, rng)
    burst.comma(160)
    while len(burst.codes) < codes_in_burst:
        burst.frame()
        burst.comma(2)
    samples = int(phase + (100 + burst.slots + 40) * far_end.bit_period)
    t_table, p_table = pulse_table(response, channel, far_end.bit_period)
    bits = np.array(burst.bits(), dtype=np.float64) * 2.0 - 1.0
    first = far_end.phase + burst.start_slot * far_end.bit_period

    def upstream(t):
        t = np.atleast_1d(np.asarray(t, dtype=np.float64))
        nearest = np.floor((t - first) / far_end.bit_period).astype(np.int64)
        total = np.zeros(len(t))
        for offset in range(-25, 8):
            index = nearest + offset
            valid = (index >= 0) & (index < len(bits))
            centre = first + (index + 0.5) * far_end.bit_period
            level = np.where(valid, bits[np.clip(index, 0, len(bits) - 1)], 0.0)
            total += level * np.interp(t - centre, t_table, p_table, left=0.0, right=0.0)
        return channel.amplitude * total

    noise = filtered_noise(response, channel.noise, samples + 8, seed)
    codes = np.clip(np.round(512.0 + channel.offset + upstream(np.arange(samples)) + noise[:samples]), 0, 1023)
    codes = codes.astype(np.int64)
    codes[:8] = 512

    # The interpolator's input is four times the ADC code less the offset.
    def wave(t):
        return 4.0 * (upstream(t)[0] + noise[int(np.floor(t + 0.5))])

    return far_end, burst, codes, wave


# ONE FAR-END PHASE
# The trigger reference is either the loop's own recovered instant of the deciding bit or
# that instant smoothed: each on-time instant X (NCO units, one sample = 2^24) is predicted
# from the last smoothed one and the period the loop's integrator holds, and the smoothed
# instant moves 2^-A of the way from the prediction to X.

def run_phase(job):
    interpolator, front, ppm, phase, seed, smoothing, codes_in_burst, skipped, symmetric = job
    response = front_end(front)
    far_end, burst, codes, wave = make_line(phase, response, ppm, seed, codes_in_burst)
    pick = INTERPOLATORS[interpolator]
    receiver = bcr_model.Receiver()
    smoothed = []

    class Recovery(bcr_model.TimingRecovery):
        own_reference = None

        def interpolate(self, first):
            if interpolator == "design" and smoothing == bcr_model.REFERENCE_GAIN:
                x = first * bcr_model.ONE + self.phase_register
                on_time = self.count & 1
                result = super().interpolate(first)
                if on_time:
                    smoothed.append(x + self.reference_offset)
                return result
            mu = (self.phase_register >> 8) & 0xFFFF
            y = pick(receiver.e, first, mu / 65536.0, wave)
            on_time = self.count & 1
            if on_time:
                x = first * bcr_model.ONE + self.phase_register
                if self.own_reference is None or not smoothing:
                    self.own_reference = x
                else:
                    predicted = self.own_reference + 2 * (bcr_model.ONE - (self.integrator >> 8))
                    self.own_reference = predicted + ((x - predicted) >> smoothing)
                smoothed.append(self.own_reference)
            self.phase_register += bcr_model.ONE - self.loop_output
            self.count += 1
            instant = 256 * (16 * first + 8) + (mu >> 4)
            return instant // 256 + 72, y, on_time, mu, instant

        def on_time(self, y):
            if not symmetric:
                return super().on_time(y)
            cfg = self.settings
            self.level = self.level + ((abs(y) - self.level) >> 4)
            self.burst = int(self.level >= cfg.threshold)
            ted = 0
            if self.burst and cfg.tr_enable:
                ted = bcr_model.sat((self.mid * (y - self.previous_on_time)) >> cfg.ted_shift, 24)
            held = self.integrator >> 8
            step = max(-65536, min(65535, ted >> cfg.kp))
            self.loop_output = max(-65536, min(65535, step + held))
            self.integrator = bcr_model.sat(self.integrator + ((self.loop_output - held) >> cfg.ki), 32)
            self.previous_on_time = y
            return ted

    receiver.timing = Recovery(receiver.settings)
    levels = np.zeros(16 * len(codes) + 64, dtype=np.int64)
    receiver.run(levels, codes)

    # Recovered and reference instants and the far-end bit middle as sent, in clk_core cycles.
    # A bit is matched to the instant that follows its middle by the front end's delay.
    delay = front_end_figures(response)[1] / 12.5 if response is not None else 0.0
    recovered = []
    reference = []
    sent = []
    burst = []
    for on_time, x in zip(receiver.on_times, smoothed):
        t = on_time.instant / 256.0
        bit = np.floor(((t - 8 - delay) / 16 - far_end.phase) / far_end.bit_period)
        recovered.append(t)
        reference.append(x / 2.0 ** 20 + 8.0)
        sent.append(16 * far_end.centre(bit) + 8)
        burst.append(on_time.burst)
    recovered = np.array(recovered)
    reference = np.array(reference)
    sent = np.array(sent)
    burst = np.array(burst, dtype=bool)
    measured = np.zeros(len(burst), dtype=bool)
    measured[skipped:-1] = burst[skipped:-1] & burst[skipped + 1:]
    eps = (recovered - sent)[measured] / 16.0

    # The deciding bit (one after the K28.1's last bit) places the pulse.
    following = np.roll(reference, -1)[measured]
    lead = following - 32.0 * far_end.bit_period / 2.0 - sent[measured]
    pulse = np.floor(following) + LATENCY - 32
    counts = np.ceil(pulse - sent[measured] - 1e-9).astype(np.int64)
    return phase, eps.mean(), eps.std(), eps.min(), eps.max(), counts, lead


# TRAFFIC PATTERNS
# One line from a core reset: the first preamble, frames, a run of idle K28.5, frames, then
# after a gap a second burst with the short preamble. The reference of every bit is taken
# against the middle of that bit as sent, segment by segment, from the end of each preamble
# on (bit 600 of the first, which the loop needs to pull in).

SEGMENTS = ("preamble", "frames", "idle", "frames again", "second burst")


def run_patterns(job):
    front, ppm, phase, seed, smoothing = job
    response = front_end(front)
    far_end = line.FarEnd(ppm, phase)
    channel = line.Channel()
    rng = random.Random(seed)
    first = line.Burst(100, rng)
    first.comma(160)
    marks = [(600, 1600)]
    while len(first.codes) < 400:
        first.frame()
        first.comma(2)
    marks.append((1600, 10 * len(first.codes)))
    start = 10 * len(first.codes)
    first.comma(100)
    marks.append((start, 10 * len(first.codes)))
    start = 10 * len(first.codes)
    while len(first.codes) < 700:
        first.frame()
        first.comma(2)
    marks.append((start, 10 * len(first.codes)))
    second = line.Burst(first.start_slot + first.slots + int(300 / far_end.bit_period), rng)
    second.comma(32)
    while len(second.codes) < 120:
        second.frame()
        second.comma(2)
    samples = int(phase + (second.start_slot + second.slots + 40) * far_end.bit_period)
    if response is not None:
        channel.front_end = line.FrontEnd(*[int(v) if i == 0 else float(v) for i, v in enumerate(front.split(":")[1:])])
    codes = line.adc_codes(samples, np.zeros(8, dtype=np.int64), [first, second], far_end, channel, seed)

    references = []

    class Recovery(bcr_model.TimingRecovery):
        def interpolate(self, first_sample):
            x = first_sample * bcr_model.ONE + self.phase_register
            on_time = self.count & 1
            result = super().interpolate(first_sample)
            if on_time:
                references.append((x + (self.reference_offset if smoothing else 0)) / 2.0 ** 20 + 8.0)
            return result

    receiver = bcr_model.Receiver()
    receiver.timing = Recovery(receiver.settings)
    receiver.run(np.zeros(16 * len(codes) + 64, dtype=np.int64), np.concatenate((codes, np.full(64, 512))))

    delay = front_end_figures(response)[1] / 12.5 if response is not None else 0.0
    found = {name: [] for name in SEGMENTS}
    for t in references:
        slot = int(np.floor(((t - 8 - delay) / 16 - far_end.phase) / far_end.bit_period))
        lead = t - (16 * far_end.centre(slot) + 8)
        for name, (low, high) in zip(SEGMENTS, marks):
            if low <= slot - first.start_slot < high:
                found[name].append(lead)
        if 320 <= slot - second.start_slot < second.slots:
            found["second burst"].append(lead)
    return found


def patterns(args, front):
    jobs = [(front, args.ppm, (16.0 * args.span * k / args.phases + args.offset) / 16.0, seed, args.smoothing)
            for seed in args.seeds for k in range(args.phases)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_patterns, jobs)
    print("design interpolant, line %s, %+g ppm, seeds %s, %d phases over %g samples, reference %s, "
          "integrator acquisition %d: reference after the bit middle as sent, every bit"
          % (front, args.ppm, ",".join(map(str, args.seeds)), args.phases, args.span,
             "smoothed 2^-%d" % bcr_model.REFERENCE_GAIN if args.smoothing else "the loop's instant",
             bcr_model.ACQUIRE_COUNT))
    every = []
    for name in SEGMENTS:
        leads = np.concatenate([np.array(r[name]) for r in results])
        every.append(leads)
        print("  %-13s %8.3f to %8.3f, mean %8.3f (%d bits)" % (name, leads.min(), leads.max(), leads.mean(), len(leads)))
    for label, chosen in (("all", every), ("from trigger", every[1:])):
        leads = np.concatenate(chosen)
        text = "  %-13s %8.3f to %8.3f, span %.3f cycles, centre %.3f" % (
            label, leads.min(), leads.max(), leads.max() - leads.min(), 0.5 * (leads.min() + leads.max()))
        if args.lock is not None:
            text += "; e from %+.3f to %+.3f" % (leads.min() - args.lock, leads.max() - args.lock)
        print(text)


def main():
    parser = argparse.ArgumentParser(description="Recovered phase error and trigger count over far-end phases.")
    parser.add_argument("--interpolator", choices=sorted(INTERPOLATORS), default="cubic")
    parser.add_argument("--bandwidth", type=float, default=0.0,
                        help="Gaussian low-pass ahead of the ADC, MHz (0: none); the same as --front-end gauss:MHz")
    parser.add_argument("--front-end", default="", help="none, gauss:FC or bessel:ORDER:FC, FC in MHz")
    parser.add_argument("--ppm", type=float, default=0.0, help="far-end offset")
    parser.add_argument("--smoothing", type=int, default=0,
                        help="trigger reference smoothed with a gain of 2^-A (0: the loop's own instant)")
    parser.add_argument("--offset", type=float, default=0.5, help="bit middle as sent after a clk_core edge, cycles")
    parser.add_argument("--lock", type=float, default=None,
                        help="nominal lock point after the bit middle as sent, cycles: phases are placed so that it lies "
                             "half a cycle after an edge, and the lead of the reference over it is reported")
    parser.add_argument("--codes", type=int, default=600, help="code groups in the burst")
    parser.add_argument("--skip", type=int, default=BITS_SKIPPED, help="bits left out at the start of the burst")
    parser.add_argument("--symmetric", action="store_true",
                        help="clamp the detector's step on its own before the integrator's value is added")
    parser.add_argument("--traffic", choices=("frames", "patterns"), default="frames",
                        help="one burst of frames, or every pattern of the burst format (design interpolant only)")
    parser.add_argument("--seeds", type=lambda text: [int(v) for v in text.split(",")], default=[1, 2, 3],
                        help="data seeds of --traffic patterns")
    parser.add_argument("--phases", type=int, default=16)
    parser.add_argument("--span", type=float, default=1.0,
                        help="ADC samples that the far-end phases of --traffic patterns cover (2: a whole bit)")
    parser.add_argument("--acquire", type=int, default=bcr_model.ACQUIRE_COUNT,
                        help="on-time interpolants in a burst after the core reset with the integrator's shift at 0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    bcr_model.ACQUIRE_COUNT = args.acquire
    front = args.front_end or ("gauss:%g" % args.bandwidth if args.bandwidth else "none")
    if args.traffic == "patterns":
        if not front.startswith("bessel:") or args.smoothing not in (0, bcr_model.REFERENCE_GAIN):
            parser.error("--traffic patterns takes a Bessel front end and the design's reference or none")
        patterns(args, front)
        return

    offset = args.offset
    if args.lock is not None:
        offset = (0.5 - args.lock) % 1.0
    jobs = [(args.interpolator, front, args.ppm, (16.0 * k / args.phases + offset) / 16.0, args.seed, args.smoothing,
             args.codes, args.skip, args.symmetric) for k in range(args.phases)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_phase, jobs)

    response = front_end(front)
    if response is None:
        described = "as in the cases"
    else:
        described = "%s (%.1f dB at 2.5 MHz, group delay %.1f ns, varying %.1f ns up to 1.25 MHz)" % (
            front, *front_end_figures(response))
    print("interpolator %s, line %s, %+g ppm, seed %d, reference %s, bit middle %.3f cycles after an edge"
          % (args.interpolator, described, args.ppm, args.seed,
             "smoothed 2^-%d" % args.smoothing if args.smoothing else "the loop's instant", offset))
    print("%8s %9s %8s %9s %9s %9s %9s  %s" % ("phase", "mean eps", "rms", "min", "max", "lead min", "lead max",
                                                 "counts (share of bits)"))
    leads = []
    every = []
    for phase, mean, rms, low, high, counts, lead in results:
        every.append(counts)
        leads.append(lead)
        shares = ", ".join("%d: %.1f%%" % (c, 100.0 * n / len(counts)) for c, n in zip(*np.unique(counts, return_counts=True)))
        print("%8.4f %+9.4f %8.4f %+9.4f %+9.4f %+9.3f %+9.3f  %s" % (phase, mean, rms, low, high, lead.min(),
                                                                  lead.max(), shares))
    means = [r[1] for r in results]
    lead = np.concatenate(leads)
    every = np.concatenate(every)
    shares = ", ".join("%d: %.1f%%" % (c, 100.0 * n / len(every)) for c, n in zip(*np.unique(every, return_counts=True)))
    print("spread of mean eps %.4f sample (%.2f cycles); counts over all phases: %s"
          % (max(means) - min(means), 16 * (max(means) - min(means)), shares))
    print("reference after the bit middle as sent: mean %.3f, rms %.3f, %.3f to %.3f cycles"
          % (lead.mean(), lead.std(), lead.min(), lead.max()))
    if args.lock is not None:
        error = lead - args.lock
        print("reference less the nominal lock point %.3f: %.3f to %.3f cycles, largest %.3f"
              % (args.lock, error.min(), error.max(), np.abs(error).max()))


if __name__ == "__main__":
    main()
