#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import random

import numpy as np

import bcr_model
import line
import make_cases
from latency_study import front_end, front_end_figures

ROUNDINGS = ("floor", "zero", "nearest", "exact")
ITEMS = ["frame", "trigger", "frame", "long", "frame", "short"]
TAP_NAMES = ["f%d" % i for i in range(8)] + ["b%d" % i for i in range(1, 13)]
CASES = {"workload": "workload", "filtered": "workload_filtered"}


# SCALED ERROR

def scaled(error, shift, rounding):
    if rounding == "floor":
        return error >> shift
    if rounding == "zero":
        return -((-error) >> shift) if error < 0 else error >> shift
    if rounding == "nearest":
        magnitude = (abs(error) + (1 << (shift - 1))) >> shift
        return magnitude if error >= 0 else -magnitude
    return error / (1 << shift)


# EQUALIZERS
# Recorder leaves the released arithmetic as it is and only records it. Variant repeats it
# with another rounding, and its "exact" rounding keeps fractional taps.

class Recorder(bcr_model.Equalizer):

    def __init__(self, settings):
        super().__init__(settings)
        self.history = []

    def keep(self, burst, result):
        decision, z, error = result
        self.history.append((burst, decision, z, error, *self.ffe, *self.dfe))
        return result

    def decide(self, burst):
        return self.keep(burst, super().decide(burst))


class Variant(Recorder):

    def __init__(self, settings, rounding):
        super().__init__(settings)
        self.rounding = rounding

    def decide(self, burst):
        cfg = self.settings
        total = sum(f * u for f, u in zip(self.ffe, self.line))
        zf = bcr_model.sat(math.floor(total / 16384) if self.rounding == "exact" else total >> 14, 16)
        z = bcr_model.sat(zf - sum(d * b for d, b in zip(self.decisions, self.dfe)), 16)
        decision = 1 if z >= 0 else -1
        error = bcr_model.sat(z - decision * cfg.ref, 16)
        if burst and cfg.eq_adapt:
            step = scaled(error, cfg.ffe_step, self.rounding)
            self.ffe = [bcr_model.sat(f - bcr_model.sgn(u) * step, 16) for f, u in zip(self.ffe, self.line)]
            step = scaled(error, cfg.dfe_step, self.rounding)
            self.dfe = [bcr_model.sat(b + d * step, 16) for b, d in zip(self.dfe, self.decisions)]
        self.decisions = [decision] + self.decisions[:-1]
        return self.keep(burst, (decision, z, error))


# LINES
# The front-end line has no forward data, as the bench's front-end sweep.

def long_burst(kind, seed, codes):
    echo = kind != "front-end"
    filtered = kind != "workload"
    window = make_cases.FRONT_END_WINDOW if filtered else make_cases.ECHO_WINDOW
    far_end = line.FarEnd(0.0, sum(window) / 2)
    channel = line.Channel(echo_taps=make_cases.echo_taps() if echo else {},
                           front_end=line.FrontEnd() if filtered else None)
    case = make_cases.Case(kind, far_end, channel, seed=seed, flags=3)
    schedule = make_cases.Schedule(far_end, random.Random(seed), window)
    schedule.wait(2 * make_cases.CONVERGENCE if filtered and echo else make_cases.CONVERGENCE)
    schedule.burst(make_cases.FIRST_PREAMBLE, ITEMS * (codes // 40 + 1), until=10 * codes)
    case.bursts = schedule.bursts
    case.samples = schedule.sample + 260
    if echo:
        case.words = 16 * (schedule.sample + 50)
        case.period = line.forward_period(make_cases.FORWARD_PERIOD, seed)
    return case


def workload_case(kind):
    if kind == "workload":
        return make_cases.workload()
    return make_cases.workload(CASES[kind], line.FrontEnd(), make_cases.FRONT_END_WINDOW, 2 * make_cases.CONVERGENCE)


# ONE RUN

def run_case(case, rounding):
    levels, codes = make_cases.stimulus(case)
    forward = levels.copy()
    forward[:8] = 0
    stretch = np.concatenate((codes, np.full(make_cases.TAIL, 512, dtype=np.int64)))
    receiver = bcr_model.Receiver(bcr_model.Settings())
    settings = receiver.settings
    receiver.equalizer = Recorder(settings) if rounding == "floor" else Variant(settings, rounding)
    return receiver.run(forward, stretch)


def bit_slots(case, receiver):
    """Slot of the bit sent that each on-time interpolant samples, through the front end's delay."""
    delay = 0.0
    if case.channel.front_end is not None:
        delay = front_end_figures(front_end("bessel:%d:%g" % (case.channel.front_end.order,
                                                              case.channel.front_end.cutoff_mhz)))[1] / 12.5
    instants = np.array([o.instant / 256.0 for o in receiver.on_times])
    return np.floor(((instants - 8.0 - delay) / 16.0 - case.far_end.phase) / case.far_end.bit_period).astype(np.int64)


def run_line(job):
    kind, seed, codes, settle, rounding = job
    case = long_burst(kind, seed, codes)
    receiver = run_case(case, rounding)
    history = np.array(receiver.equalizer.history, dtype=np.float64)

    # Steady state: the burst from `settle` bits after its start to 100 bits before its end
    burst = case.bursts[0]
    slots = bit_slots(case, receiver)
    chosen = (slots >= burst.start_slot + settle) & (slots < burst.start_slot + burst.slots - 100)
    index = np.nonzero(chosen)[0]

    # The decision on a bit comes with the next on-time interpolant, so a small lag is searched.
    sent = np.array(burst.bits()) * 2 - 1
    decisions = history[:, 1].astype(np.int64)
    wrong = min(int(np.count_nonzero(decisions[index + lag] != sent[slots[index] - burst.start_slot]))
                for lag in range(-1, 4))

    taps = history[chosen, 4:]
    half = len(taps) // 2
    errors = history[chosen, 3]
    triggers = make_cases.expected_triggers(case)
    counts = make_cases.latencies(receiver, triggers) if len(receiver.framer.triggers) == len(triggers) else []
    return dict(kind=kind, seed=seed, rounding=rounding, bits=len(taps), mean=taps.mean(axis=0),
                spread=taps.std(axis=0), drift=taps[half:].mean(axis=0) - taps[:half].mean(axis=0),
                error_mean=errors.mean(), error_rms=math.sqrt((errors ** 2).mean()),
                negative=float((errors < 0).mean()), eye=float(np.abs(history[chosen, 2]).min()), wrong=wrong,
                counters=dict(receiver.framer.counters), trigger_cycles=list(receiver.framer.triggers),
                sent_triggers=len(triggers), counts=counts)


def run_workload_case(job):
    kind, rounding = job
    case = workload_case(kind)
    receiver = run_case(case, rounding)
    triggers = make_cases.expected_triggers(case)
    counts = make_cases.latencies(receiver, triggers) if len(receiver.framer.triggers) == len(triggers) else []
    return dict(kind=kind, rounding=rounding, taps=receiver.equalizer.ffe + receiver.equalizer.dfe,
                words=[word[:3] for word in receiver.framer.words], trigger_cycles=list(receiver.framer.triggers),
                counts=counts, counters=dict(receiver.framer.counters))


# REPORT

def case_taps(kind):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", CASES[kind], "taps.hex")
    with open(path) as handle:
        words = [int(text, 16) for text in handle.read().splitlines() if not text.startswith("//")]
    return [w - 0x10000 if w & 0x8000 else w for w in words[bcr_model.TAPS:]]


def counter_text(counters):
    return "frames good %d bad %d, code errors %d, alignment losses %d, triggers %d" % (
        counters["frames_good"], counters["frames_bad"], counters["code_errors"], counters["align_losses"],
        counters["triggers"])


def report_cases(results, roundings):
    for kind in CASES:
        chosen = {r["rounding"]: r for r in results if r["kind"] == kind}
        released = chosen["floor"]
        print("case %s: released taps %s taps.hex, trigger counts %s" % (
            CASES[kind], "equal to" if released["taps"] == case_taps(kind) else "DIFFER from",
            sorted(set(released["counts"]))))
        print("  %-8s" % "tap" + "".join(" %6s" % name for name in TAP_NAMES))
        for rounding in roundings:
            print("  %-8s" % rounding + "".join(" %6.0f" % t for t in chosen[rounding]["taps"]))
        for rounding in roundings:
            result = chosen[rounding]
            print("  %-8s frames as released: %s, trigger cycles as released: %s; %s" % (
                rounding, "yes" if result["words"] == released["words"] else "no",
                "yes" if result["trigger_cycles"] == released["trigger_cycles"] else "no",
                counter_text(result["counters"])))


def report_line(kind, results, roundings, seeds):
    chosen = {(r["rounding"], r["seed"]): r for r in results if r["kind"] == kind}
    print("line %s, seeds %s, taps averaged over %d bits of the burst" % (
        kind, ",".join(map(str, seeds)), chosen[("floor", seeds[0])]["bits"]))
    others = roundings[1:]
    print("  %-4s" % "tap" + "".join(" %9s" % r for r in roundings)
          + "".join(" %23s" % ("floor - %s" % r) for r in others) + " %8s" % "rms")
    for index, name in enumerate(TAP_NAMES):
        means = {r: np.array([chosen[(r, s)]["mean"][index] for s in seeds]) for r in roundings}
        text = "  %-4s" % name + "".join(" %9.1f" % means[r].mean() for r in roundings)
        magnitude = abs(means["floor"].mean())
        for r in others:
            offset = means["floor"] - means[r]
            relative = "%+7.1f%%" % (100.0 * offset.mean() / magnitude) if magnitude >= 1.0 else "       -"
            text += " %+7.1f (%+6.0f) %s" % (offset.mean(), offset[np.argmax(np.abs(offset))], relative)
        spread = np.mean([chosen[("floor", s)]["spread"][index] for s in seeds])
        print(text + " %8.1f" % spread)

    for r in roundings:
        runs = [chosen[(r, s)] for s in seeds]
        released = [chosen[("floor", s)] for s in seeds]
        drift = np.array([a["drift"] for a in runs])
        same = sum(len(set(a["trigger_cycles"]) & set(b["trigger_cycles"])) for a, b in zip(runs, released))
        counters = {key: sum(a["counters"][key] for a in runs) for key in released[0]["counters"]}
        print("  %-8s slicer error mean %+6.1f rms %6.1f, %.1f%% negative, smallest |z| %4.0f, wrong decisions %s, "
              "largest drift between halves FFE %.0f DFE %.1f" % (
                  r, np.mean([a["error_mean"] for a in runs]), np.mean([a["error_rms"] for a in runs]),
                  100.0 * np.mean([a["negative"] for a in runs]), min(a["eye"] for a in runs),
                  "+".join(str(a["wrong"]) for a in runs), np.abs(drift[:, :8]).max(), np.abs(drift[:, 8:]).max()))
        print("  %8s %d triggers of %d sent, %d at a cycle of the released run, counts %s; %s" % (
            "", sum(len(a["trigger_cycles"]) for a in runs), sum(a["sent_triggers"] for a in runs), same,
            sorted({c for a in runs for c in a["counts"]}), counter_text(counters)))


def main():
    parser = argparse.ArgumentParser(description="Equalizer taps, slicer and triggers with other roundings of the scaled LMS error.")
    parser.add_argument("--lines", type=lambda text: [kind for kind in text.split(",") if kind],
                        default=["workload", "filtered", "front-end"],
                        help="workload, filtered (the workload behind the front end), front-end (no echo); empty for none")
    parser.add_argument("--rounding", type=lambda text: text.split(","), default=["floor", "zero"],
                        help="floor (the released arithmetic shift), zero, nearest or exact")
    parser.add_argument("--seeds", type=lambda text: [int(v) for v in text.split(",")], default=[1, 2, 3, 4, 5, 6, 7, 8])
    parser.add_argument("--codes", type=int, default=1000, help="code groups in the burst")
    parser.add_argument("--settle", type=int, default=3000, help="bits of the burst left out before the taps are averaged")
    parser.add_argument("--cases", action="store_true", help="also run the workload cases as make_cases.py builds them")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    roundings = ["floor"] + [r for r in args.rounding if r != "floor"]
    for r in roundings:
        if r not in ROUNDINGS:
            parser.error("unknown rounding %r" % r)

    case_jobs = [(kind, r) for kind in CASES for r in roundings] if args.cases else []
    line_jobs = [(kind, seed, args.codes, args.settle, r) for kind in args.lines for seed in args.seeds for r in roundings]
    with multiprocessing.Pool(args.jobs) as pool:
        case_results = pool.map(run_workload_case, case_jobs)
        line_results = pool.map(run_line, line_jobs)
    if case_results:
        report_cases(case_results, roundings)
    for kind in args.lines:
        report_line(kind, line_results, roundings, args.seeds)


if __name__ == "__main__":
    main()
