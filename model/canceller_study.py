#!/usr/bin/env python3
import argparse
import dataclasses
import multiprocessing
import os
import random

# One BLAS thread a process, so that --jobs bounds the cores in use.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

import bcr_model
import line
import make_cases

TAPS = bcr_model.TAPS
RELEASED = bcr_model.echo_canceller
WINDOW = 1000                                  # passes in one residual figure
GROWTH_CEILING = 10.0                          # dB, taps near the rails above this
DATA_SHIFT = 5                                 # extra shift of e * x, so that full LMS converges about as fast
ITEMS = ["frame", "trigger", "frame", "long", "frame", "short"]


# VARIANTS
# A variant is written as key=value pairs joined by "+", for example "mu=5+period=262144".
# "released" is the block at its register defaults on the cases' line.

@dataclasses.dataclass
class Variant:
    name: str = "released"
    mu: int = 3
    leak: int = 10
    offset_enable: int = 1
    noise: float = 2.0                         # ADC codes rms
    offset: float = 12.0                       # ADC codes
    period: int = make_cases.FORWARD_PERIOD    # forward words before the stream repeats
    regressor: str = "sign"                    # sign, data (full LMS) or sign2 (zero counts as +1)
    rounding: str = "floor"                    # floor (e >>> MU) or exact (fractional taps)
    tap_bits: int = 16                         # 0 for taps that never saturate
    freeze: int = 0                            # pass at which EC_ADAPT is cleared, 0 for never

    @property
    def released_canceller(self):
        return (self.regressor, self.rounding, self.tap_bits, self.freeze) == ("sign", "floor", 16, 0)


def parse_variant(text):
    variant = Variant(name=text)
    if text == "released":
        return variant
    for pair in text.split("+"):
        key, value = pair.split("=")
        kind = type(getattr(variant, key))
        setattr(variant, key, int(float(value)) if kind is int else kind(value))
    return variant


# CANCELLER
# The released arithmetic of bcr_model.echo_canceller with the regressor, the rounding of the
# scaled error, the tap width and the adaptation time open to change.

def regressor_of(values, variant):
    if variant.regressor == "sign":
        return np.sign(values)
    if variant.regressor == "sign2":
        return np.where(values >= 0, 1, -1).astype(values.dtype)
    return values


def cancel(x, a, variant):
    passes = len(x)
    history = np.zeros(passes + TAPS + 2, dtype=np.int64)
    history[TAPS + 2:] = x
    regressor = regressor_of(history, variant)
    shift = variant.mu + (DATA_SHIFT if variant.regressor == "data" else 0)
    exact = variant.rounding == "exact"
    taps = np.zeros(TAPS, dtype=np.float64 if exact else np.int64)
    limit = (1 << (variant.tap_bits - 1)) if variant.tap_bits else None
    adapt_until = variant.freeze or passes

    e = np.zeros(passes, dtype=np.int64)
    for p in range(passes):
        base = p + 3
        total = np.dot(taps, history[base:base + TAPS])
        estimate = int(np.floor((total + 2048) / 4096)) if exact else (int(total) + 2048) >> 12
        e[p] = bcr_model.sat(int(a[p]) - estimate, 16)
        if p < 4 or p >= adapt_until:
            continue
        window = regressor[base - 2:base - 2 + TAPS]
        error = int(e[p - 2])
        if exact:
            taps += window * (error / (1 << shift))
        elif variant.regressor == "data":
            taps += (window * error) >> shift
        else:
            taps += window * (error >> shift)
        if limit:
            np.clip(taps, -limit, limit - 1, out=taps)
    return e, taps[::-1].copy()


def check_copy():
    """The copy must give the released canceller's samples and taps before any variant is trusted."""
    variant = Variant()
    stream = build_line(1, variant, 0, 5000)
    released = RELEASED(stream["x"], stream["a"], bcr_model.Settings())
    copied = cancel(stream["x"], stream["a"], variant)
    if not (np.array_equal(released[0], copied[0]) and np.array_equal(released[1], copied[1])):
        raise SystemExit("the study's canceller differs from bcr_model.echo_canceller")


# LINE
# The workload's channel, echo and far-end phase, with the forward data of the seed.

def build_line(seed, variant, bursts, passes, codes=300, gap=3000):
    far_end = line.FarEnd(0.0, sum(make_cases.ECHO_WINDOW) / 2)
    channel = line.Channel(noise=variant.noise, offset=variant.offset, echo_taps=make_cases.echo_taps())
    schedule = make_cases.Schedule(far_end, random.Random(seed), make_cases.ECHO_WINDOW)
    schedule.wait(make_cases.CONVERGENCE)
    for index in range(bursts):
        preamble = make_cases.FIRST_PREAMBLE if index == 0 else make_cases.PREAMBLE
        schedule.burst(preamble, ITEMS * (codes // 40 + 1), until=10 * codes)
        schedule.wait(gap)
    samples = max(passes, schedule.sample + 260) if bursts else passes

    period = line.forward_period(variant.period, seed)
    levels = line.forward_levels(period, 16 * (samples + 50))
    adc = line.adc_codes(samples, levels, schedule.bursts, far_end, channel, seed)
    forward = levels.copy()
    forward[:8] = 0
    x, _ = bcr_model.replica(forward, samples)

    # Samples 0 and 1 come before the ADC domain leaves reset.
    captured = adc.copy()
    captured[:2] = 512
    y = bcr_model.offset_removal(captured, variant.leak, variant.offset_enable)
    a = np.zeros(samples, dtype=np.int64)
    a[1:] = y[:-1]

    echo = line.echo(levels, samples, channel.echo_taps)
    target = np.zeros(samples)
    target[1:] = 4.0 * echo[:-1]
    starts = [int(far_end.phase + b.start_slot * far_end.bit_period) for b in schedule.bursts]
    return dict(x=x, a=a, adc=adc, forward=forward, target=target, bursts=schedule.bursts, starts=starts)


# FIGURES

def residual(stream, e, end, length=WINDOW):
    """Residual echo in LSB of a(p) and in dB against the echo, over the passes before end."""
    window = slice(end - length, end)
    left = stream["target"][window] - (stream["a"][window] - e[window])
    power = np.mean(left ** 2)
    return np.sqrt(power), 10.0 * np.log10(power / np.mean(stream["target"][window] ** 2))


def course(stream, e):
    ends = np.arange(WINDOW, len(e) + 1, WINDOW)
    return ends, np.array([residual(stream, e, end)[1] for end in ends])


def growth(ends, figures, start):
    """Fitted growth of the residual in dB per 10,000 passes, while the taps are off the rails."""
    chosen = ends > start
    ends, figures = ends[chosen], figures[chosen]
    above = np.nonzero(figures > GROWTH_CEILING)[0]
    if len(above):
        ends, figures = ends[:above[0]], figures[:above[0]]
    if len(ends) < 3:
        return float("nan")
    return 10000.0 * np.polyfit(ends, figures, 1)[0]


def crossing(ends, figures):
    """First pass at which the residual over the previous 1,000 passes exceeds the echo."""
    above = np.nonzero(figures > 0.0)[0]
    return int(ends[above[0]]) if len(above) else None


def residual_spectrum(stream, e, end, length=4096):
    """Strongest line of the residual echo and its share below 0.05 cycles a pass."""
    end = max(end, length)
    left = stream["target"][end - length:end] - (stream["a"][end - length:end] - e[end - length:end])
    power = np.abs(np.fft.rfft(left)) ** 2
    frequency = np.fft.rfftfreq(length)
    return float(frequency[np.argmax(power)]), float(power[frequency < 0.05].sum() / power.sum())


def slowest_mode(x, variant, length=20000, skip=1000):
    """Eigenvalue of the mean update matrix E[r x^T] with the smallest real part.

    The taps' error moves by -(r x^T v) / (4096 * 2^shift) a pass, so a mode whose eigenvalue has
    a negative real part grows by that much times |Re| a pass. A repeating forward stream is
    averaged over whole periods.
    """
    period = max(1, variant.period // 16)
    length = period * max(1, int(round(length / period)))
    reference = x[skip:skip + length + TAPS - 1].astype(np.float64)
    rows = sliding_window_view(reference, TAPS)[:, ::-1]
    values = np.linalg.eigvals(regressor_of(rows, variant).T @ rows / len(rows))
    slowest = values[np.argmin(values.real)]
    shift = variant.mu + (DATA_SHIFT if variant.regressor == "data" else 0)
    rate = -slowest.real / (4096.0 * (1 << shift))

    # Lines of one period at which the regressor and the reference are out of phase
    one = reference[:period]
    cross = (np.conj(np.fft.rfft(regressor_of(one, variant))) * np.fft.rfft(one)).real
    power = np.abs(np.fft.rfft(one)) ** 2
    negative = cross < 0
    return dict(slowest=slowest, negatives=int(np.sum(values.real < 0)),
                predicted=10000.0 * 20.0 * np.log10(np.e) * rate,
                lines=(int(np.sum(negative)), len(cross)), share=float(power[negative].sum() / power.sum()))


# RUNS

def run(job):
    seed, variant, bursts, passes, codes, gap, checkpoints, fit_from, receiver = job
    stream = build_line(seed, variant, bursts, passes, codes, gap)
    settings = bcr_model.Settings(mu=variant.mu, leak=variant.leak, offset_enable=variant.offset_enable)
    counters = None
    if receiver:
        # The receiver calls the canceller by its module name, so a variant is put in its place.
        # A worker runs many jobs, so the released one is put back for every other job.
        bcr_model.echo_canceller = RELEASED
        if not variant.released_canceller:
            bcr_model.echo_canceller = lambda x, a, ignored: cancel(x, a, variant)
        codes_in = np.concatenate((stream["adc"], np.full(make_cases.TAIL, 512, dtype=np.int64)))
        rx = bcr_model.Receiver(settings).run(stream["forward"], codes_in)
        e, taps = rx.e[:len(stream["x"])], rx.ec_taps
        counters = dict(rx.framer.counters, frames_sent=sum(1 for b in stream["bursts"] for w in b.frames if w[1]),
                        triggers_sent=sum(len(b.trigger_groups) for b in stream["bursts"]))
    elif variant.released_canceller:
        e, taps = RELEASED(stream["x"], stream["a"], settings)
    else:
        e, taps = cancel(stream["x"], stream["a"], variant)

    result = dict(seed=seed, variant=variant.name, bursts=bursts, passes=len(e), receiver=counters,
                  checkpoints=[(end, *residual(stream, e, end)) for end in checkpoints if end <= len(e)],
                  before=[residual(stream, e, start, 500)[1] for start in stream["starts"]],
                  largest_tap=int(np.abs(taps).max()),
                  railed=int(np.sum(np.abs(taps) >= 32767)))
    ends, figures = course(stream, e)
    result["growth"] = growth(ends, figures, fit_from)
    result["crossing"] = crossing(ends, figures)
    result["spectrum"] = residual_spectrum(stream, e, result["crossing"] or len(e))
    result["mode"] = slowest_mode(stream["x"], variant)
    return result


def report(results, checkpoints, eigen):
    head = "%-34s %4s %6s" % ("variant", "seed", "bursts")
    head += "".join(" %8s" % ("p%dk" % (end // 1000)) for end in checkpoints)
    head += " %8s %8s %8s %7s %7s %6s" % ("dB/10k", "0 dB at", "peak f", "low f", "tap max", "railed")
    if eigen:
        head += " %16s %4s %9s %10s %6s" % ("slowest mode", "neg", "predicted", "neg lines", "power")
    print(head)
    for r in results:
        text = "%-34s %4d %6d" % (r["variant"], r["seed"], r["bursts"])
        figures = {end: db for end, _, db in r["checkpoints"]}
        text += "".join(" %8s" % ("%.1f" % figures[end] if end in figures else "-") for end in checkpoints)
        peak, low = r["spectrum"]
        text += " %8.1f %8s %8.3f %6.1f%% %7d %6d" % (r["growth"], r["crossing"] or "-", peak, 100.0 * low,
                                                     r["largest_tap"], r["railed"])
        if eigen:
            mode = r["mode"]
            text += " %16s %4d %9.1f %10s %5.1f%%" % (
                "%.2f%+.2fj" % (mode["slowest"].real, mode["slowest"].imag), mode["negatives"], mode["predicted"],
                "%d/%d" % mode["lines"], 100.0 * mode["share"])
        print(text)
        print("%46s LSB:%s" % ("", "".join(" %8.1f" % lsb for _, lsb, _ in r["checkpoints"])))
        if r["before"]:
            print("%46s residual before each burst, dB: %s" % ("", " ".join("%.1f" % db for db in r["before"])))
        if r["receiver"]:
            c = r["receiver"]
            print("%46s frames good %d bad %d of %d sent, code errors %d, alignment losses %d, triggers %d of %d"
                  % ("", c["frames_good"], c["frames_bad"], c["frames_sent"], c["code_errors"],
                     c["align_losses"], c["triggers"], c["triggers_sent"]))


def main():
    parser = argparse.ArgumentParser(description="Residual echo of the canceller over passes, by forward-data seed and variant.")
    parser.add_argument("--seeds", type=lambda text: [int(v) for v in text.split(",")], default=[1, 5, 6, 11])
    parser.add_argument("--variants", type=lambda text: text.split(","), default=["released"],
                        help="comma-separated; each is 'released' or key=value pairs joined by '+' "
                             "(mu, leak, offset_enable, noise, offset, period, regressor, rounding, tap_bits, freeze)")
    parser.add_argument("--passes", type=int, default=40000, help="passes from the core reset (longer if the bursts need it)")
    parser.add_argument("--bursts", type=int, default=0, help="bursts, the first starting 3,000 passes after the reset")
    parser.add_argument("--codes", type=int, default=300, help="code groups in a burst")
    parser.add_argument("--gap", type=int, default=3000, help="passes between bursts")
    parser.add_argument("--checkpoints", type=lambda text: [int(v) for v in text.split(",")],
                        default=[3000, 6000, 10000, 20000, 30000, 40000],
                        help="passes at which the residual over the previous 1,000 is given")
    parser.add_argument("--fit-from", type=int, default=10000, help="first pass of the growth fit")
    parser.add_argument("--eigen", action="store_true", help="add the slowest mode of the mean update and its growth")
    parser.add_argument("--receiver", action="store_true", help="also run the receiver over the bursts")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    check_copy()
    variants = [parse_variant(text) for text in args.variants]
    jobs = [(seed, variant, args.bursts, args.passes, args.codes, args.gap, args.checkpoints, args.fit_from,
             args.receiver)
            for variant in variants for seed in args.seeds]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run, jobs)
    report(results, args.checkpoints, args.eigen)


if __name__ == "__main__":
    main()
