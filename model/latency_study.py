#!/usr/bin/env python3
import argparse
import multiprocessing
import random

import numpy as np

import bcr_model
import line

SAMPLE_NS = 200.0
LATENCY = 124                                  # cycles from the recovered instant of the last bit
BITS_SKIPPED = 2000                            # preamble and pull-in


# INTERPOLATORS
# Each takes the cancelled samples (ADC sample m is e[m + 1]) and the instant first + mu.

def cubic(e, first, mu, wave):
    r = [int(e[first + 1 + i]) for i in (-1, 0, 1, 2)]
    return bcr_model.farrow(r, int(mu * 65536))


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


INTERPOLATORS = {"cubic": cubic, "ls6": ls6, "sinc": sinc, "waveform": waveform}


# LINE

def pulse_table(bandwidth_mhz, channel, bit_period):
    """The cases' pulse, optionally through a Gaussian low-pass with its -3 dB point at bandwidth_mhz."""
    step = 1.0 / 256
    t = np.arange(-14.0, 14.0, step)
    p = line.pulse(t, bit_period, channel)
    if bandwidth_mhz:
        sigma = np.sqrt(np.log(2.0)) / (2 * np.pi * bandwidth_mhz * 1e-3 * SAMPLE_NS)
        k = np.arange(-np.ceil(6 * sigma / step), np.ceil(6 * sigma / step) + 1) * step
        g = np.exp(-0.5 * (k / sigma) ** 2)
        p = np.convolve(p, g / g.sum(), mode="same")
    return t, p


def make_line(phase, bandwidth_mhz, seed):
    rng = random.Random(seed)
    far_end = line.FarEnd(0.0, phase)
    channel = line.Channel()
    burst = line.Burst(100, rng)
    burst.comma(160)
    while len(burst.codes) < 600:
        burst.frame()
        burst.comma(2)
    samples = int(phase + (100 + burst.slots + 40) * far_end.bit_period)
    t_table, p_table = pulse_table(bandwidth_mhz, channel, far_end.bit_period)
    bits = np.array(burst.bits(), dtype=np.float64) * 2.0 - 1.0
    first = far_end.phase + burst.start_slot * far_end.bit_period

    def upstream(t):
        t = np.atleast_1d(np.asarray(t, dtype=np.float64))
        nearest = np.floor((t - first) / far_end.bit_period).astype(np.int64)
        total = np.zeros(len(t))
        for offset in range(-7, 8):
            index = nearest + offset
            valid = (index >= 0) & (index < len(bits))
            centre = first + (index + 0.5) * far_end.bit_period
            level = np.where(valid, bits[np.clip(index, 0, len(bits) - 1)], 0.0)
            total += level * np.interp(t - centre, t_table, p_table, left=0.0, right=0.0)
        return channel.amplitude * total

    noise = np.random.RandomState(seed).normal(0.0, channel.noise, samples + 8)
    codes = np.clip(np.round(512.0 + channel.offset + upstream(np.arange(samples)) + noise[:samples]), 0, 1023)
    codes = codes.astype(np.int64)
    codes[:8] = 512

    # The interpolator's input is four times the ADC code less the offset.
    def wave(t):
        return 4.0 * (upstream(t)[0] + noise[int(np.floor(t + 0.5))])

    return far_end, burst, codes, wave


# ONE FAR-END PHASE

def run_phase(job):
    interpolator, bandwidth_mhz, phase, seed = job
    far_end, burst, codes, wave = make_line(phase, bandwidth_mhz, seed)
    pick = INTERPOLATORS[interpolator]
    receiver = bcr_model.Receiver()

    class Recovery(bcr_model.TimingRecovery):
        def interpolate(self, first):
            mu = (self.phase_register >> 8) & 0xFFFF
            y = pick(receiver.e, first, mu / 65536.0, wave)
            self.phase_register += bcr_model.ONE - self.loop_output
            on_time = self.count & 1
            self.count += 1
            instant = 256 * (16 * first + 8) + (mu >> 4)
            return instant // 256 + 72, y, on_time, mu, instant

    receiver.timing = Recovery(receiver.settings)
    levels = np.zeros(16 * len(codes) + 64, dtype=np.int64)
    receiver.run(levels, codes)

    # Recovered instant and far-end bit middle, in clk_core cycles of the global count
    recovered = []
    sent = []
    for on_time in receiver.on_times:
        if not on_time.burst:
            continue
        t = on_time.instant / 256.0
        bit = np.floor(((t - 8) / 16 - far_end.phase) / far_end.bit_period)
        recovered.append(t)
        sent.append(16 * far_end.centre(bit) + 8)
    recovered = np.array(recovered[BITS_SKIPPED:])
    sent = np.array(sent[BITS_SKIPPED:])
    eps = (recovered - sent) / 16.0

    # A K28.1 ending on bit n is decided at bit n + 1, whose strobe places the pulse.
    pulse = np.floor(recovered[1:]) + LATENCY - 32
    counts = np.ceil(pulse - sent[:-1] - 1e-9).astype(np.int64)
    return phase, eps.mean(), eps.std(), eps.min(), eps.max(), np.bincount(counts, minlength=200)


def main():
    parser = argparse.ArgumentParser(description="Recovered phase error and trigger count over far-end phases, at 0 ppm.")
    parser.add_argument("--interpolator", choices=sorted(INTERPOLATORS), default="cubic")
    parser.add_argument("--bandwidth", type=float, default=0.0, help="Gaussian low-pass ahead of the ADC, MHz (0: none)")
    parser.add_argument("--offset", type=float, default=0.5, help="bit middle after a clk_core edge, cycles")
    parser.add_argument("--phases", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    jobs = [(args.interpolator, args.bandwidth, (16.0 * k / args.phases + args.offset) / 16.0, args.seed)
            for k in range(args.phases)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_phase, jobs)

    print("interpolator %s, line %s, bit middle %.2f cycles after an edge, 0 ppm"
          % (args.interpolator, "band-limited to %.2f MHz (Gaussian)" % args.bandwidth if args.bandwidth else "as in the cases",
             args.offset))
    print("%8s %9s %8s %9s %9s  %s" % ("phase", "mean eps", "rms", "min", "max", "counts (share of bits)"))
    total = np.zeros(200, dtype=np.int64)
    for phase, mean, rms, low, high, counts in results:
        total += counts
        shares = ", ".join("%d: %.1f%%" % (c, 100.0 * n / counts.sum()) for c, n in enumerate(counts) if n)
        print("%8.4f %+9.4f %8.4f %+9.4f %+9.4f  %s" % (phase, mean, rms, low, high, shares))
    means = [r[1] for r in results]
    shares = ", ".join("%d: %.1f%%" % (c, 100.0 * n / total.sum()) for c, n in enumerate(total) if n)
    print("spread of mean eps %.4f sample (%.2f cycles); counts over all phases: %s"
          % (max(means) - min(means), 16 * (max(means) - min(means)), shares))


if __name__ == "__main__":
    main()
