#!/usr/bin/env python3
import argparse
import multiprocessing
import random

import numpy as np

import bcr_model
import line
from latency_study import front_end, front_end_figures

PREAMBLE = 160                                 # K28.5 code groups of the first burst
START_SLOT = 1500                              # 3,000 passes after the core reset, as the workload case
SETTLE_WINDOW = 0.5                            # cycles either side of the settled reference
TAIL_BITS = 2000                               # end of the burst that gives the settled reference


# ONE START POINT
# A start point is where the middle of the burst's first bit lies after the first clk_adc
# edge, in cycles modulo one bit, as the testbench names its points. Sample m is taken in
# global cycle 16 m + 8, so that edge is cycle 8.

def far_end_phase(start, ppm):
    period = line.FarEnd(ppm).bit_period
    return (start / 16.0 - (START_SLOT + 0.5) * period) % 2.0


def settle(elapsed, track, target):
    """Bits from the burst's start after which the reference stays within the window of target."""
    outside = np.nonzero(np.abs(track - target) > SETTLE_WINDOW)[0]
    if len(outside) == 0:
        return elapsed[0]
    if outside[-1] + 1 < len(track):
        return elapsed[outside[-1] + 1]
    return None


def run_point(job):
    front, ppm, start, seed, acquire, codes, centre = job
    bcr_model.ACQUIRE_COUNT = acquire
    response = front_end(front)
    order, cutoff = front.split(":")[1:]
    far_end = line.FarEnd(ppm, far_end_phase(start, ppm))
    channel = line.Channel()
    channel.front_end = line.FrontEnd(int(order), float(cutoff))

    # Preamble, a trigger as early as the format allows, then frames
    rng = random.Random(seed)
    burst = line.Burst(START_SLOT, rng)
    burst.comma(PREAMBLE)
    burst.trigger()
    burst.comma(2)
    while len(burst.codes) < codes:
        burst.frame()
        burst.comma(2)
    samples = int(far_end.phase + (START_SLOT + burst.slots + 40) * far_end.bit_period)
    adc = line.adc_codes(samples, np.zeros(8, dtype=np.int64), [burst], far_end, channel, seed)

    references = []

    class Recovery(bcr_model.TimingRecovery):
        def interpolate(self, first_sample):
            x = first_sample * bcr_model.ONE + self.phase_register
            on_time = self.count & 1
            result = super().interpolate(first_sample)
            if on_time:
                references.append((x + self.reference_offset) / 2.0 ** 20 + 8.0)
            return result

    receiver = bcr_model.Receiver()
    receiver.timing = Recovery(receiver.settings)
    receiver.run(np.zeros(16 * len(adc) + 64, dtype=np.int64), np.concatenate((adc, np.full(64, 512))))

    # Bits of the burst as sent, matched to on-time instants through the front end's delay
    delay = front_end_figures(response)[1] / 12.5
    first = far_end.phase + START_SLOT * far_end.bit_period
    instants = np.array([o.instant / 256.0 for o in receiver.on_times])
    elapsed = ((instants - 8.0 - delay) / 16.0 - first) / far_end.bit_period
    slots = np.floor(elapsed).astype(np.int64)
    reference = np.array(references)
    lead = reference - (16.0 * far_end.centre(START_SLOT + slots) + 8.0)
    burst_flags = np.array([o.burst for o in receiver.on_times], dtype=bool)
    inside = (slots >= 0) & (slots < burst.slots - 20)

    # Burst detector
    asserted = np.nonzero(burst_flags & (slots >= 0))[0]
    if len(asserted) == 0:
        return dict(ppm=ppm, start=start, seed=seed, acquire=acquire, detected=None, aligned=None, settled=None, held=None,
                    initial=None, travel=None, integrator=None, trigger=None, losses=0, lock=None)
    k0 = asserted[0]
    detected = elapsed[k0]

    # Framer alignment
    bit_cycles = {o.cycle + 16: k for k, o in enumerate(receiver.on_times)}
    aligned = None
    for cycle, state in receiver.framer.alignments:
        if state == bcr_model.ALIGNED:
            aligned = elapsed[bit_cycles[cycle]]
            break

    # Trigger reference against its settled place
    chosen = np.nonzero(inside)[0]
    chosen = chosen[chosen >= k0]
    track = np.unwrap(lead[chosen], period=32.0)
    own = float(np.median(track[elapsed[chosen] >= burst.slots - 20 - TAIL_BITS]))
    settled = settle(elapsed[chosen], track, own)
    held = None
    if centre is not None:
        held = settle(elapsed[chosen], track, own + (centre - own + 16.0) % 32.0 - 16.0)

    # Start against the lock point, and the way the loop went
    initial = (track[0] - own + 16.0) % 32.0 - 16.0
    travel = own - track[0]

    # Integrator at the end of the preamble
    at_end = min(len(elapsed) - 1, int(np.searchsorted(elapsed, 10 * PREAMBLE)))
    integrator = receiver.on_times[at_end].integrator / 2.0 ** 32 * 1e6

    # First trigger, right behind the preamble
    # Only a trigger within 400 cycles after the K28.1's last bit is taken, because a far end
    # far off frequency can slip bits into a false K28.1.
    trigger = None
    middle = 16.0 * far_end.centre(START_SLOT + 10 * burst.trigger_groups[0] + 9) + 8.0
    for cycle in receiver.framer.triggers:
        if 0 < cycle - middle < 400:
            trigger = int(np.ceil(cycle - middle - 1e-9))
            break

    return dict(ppm=ppm, start=start, seed=seed, acquire=acquire, detected=detected, aligned=aligned,
                settled=settled, held=held, initial=initial, travel=travel, integrator=integrator, trigger=trigger,
                losses=receiver.framer.counters["align_losses"], lock=(own - 18.0) % 32.0 + 18.0)


# SUMMARY

def latest(values):
    return max(np.inf if v is None else v for v in values)


def bits(value):
    return "never" if value is None or not np.isfinite(value) else "%.0f" % value


def summary(results, preamble_bits):
    detected = [r["detected"] for r in results]
    aligned = [r["aligned"] for r in results]
    settled = [r["settled"] for r in results]
    late = [r for r in results if r["aligned"] is None or r["aligned"] > preamble_bits]
    unsettled = [r for r in results if r["settled"] is None or r["settled"] > preamble_bits]
    found = [a for a in aligned if a is not None]
    print("  runs %d, detector asserted at %s to %s bits" % (
        len(results), bits(min(d for d in detected if d is not None) if any(d is not None for d in detected) else None),
        bits(latest(detected))))
    print("  aligned: median %s, 99%% %s, latest %s bits; %d not aligned by bit %d, %d never (%d losses)" % (
        bits(np.median(found)) if found else "never", bits(np.percentile(found, 99)) if found else "never",
        bits(latest(aligned)), len(late), preamble_bits, sum(a is None for a in aligned),
        sum(r["losses"] for r in results)))
    found = [s for s in settled if s is not None]
    print("  reference within %.1f cycle: median %s, latest %s bits; %d not by bit %d, %d never" % (
        SETTLE_WINDOW, bits(np.median(found)) if found else "never", bits(latest(settled)),
        len(unsettled), preamble_bits, sum(s is None for s in settled)))
    if any(r["held"] is not None for r in results):
        held = [r["held"] for r in results]
        found = [h for h in held if h is not None]
        print("  reference within %.1f cycle of the centre: median %s, latest %s bits; %d not by bit %d, %d never" % (
            SETTLE_WINDOW, bits(np.median(found)) if found else "never", bits(latest(held)),
            sum(h is None or h > preamble_bits for h in held), preamble_bits, sum(h is None for h in held)))
    integrators = [r["integrator"] for r in results if r["integrator"] is not None]
    locks = [r["lock"] for r in results if r["lock"] is not None]
    print("  integrator at bit %d: %+.1f to %+.1f ppm; settled reference %.3f to %.3f cycles" % (
        preamble_bits, min(integrators), max(integrators), min(locks), max(locks)))
    counts = [r["trigger"] for r in results]
    shares = ", ".join("%d: %d" % (c, n) for c, n in zip(*np.unique([c for c in counts if c is not None],
                                                                       return_counts=True)))
    print("  first trigger after the preamble: %d delivered (%s), %d missed" % (
        sum(c is not None for c in counts), shares or "none", sum(c is None for c in counts)))
    for r in sorted(late, key=lambda r: -latest([r["aligned"]]))[:8]:
        print("    late: start %5.2f seed %2d  detected %s  aligned %s  settled %s  start %+6.2f cycles from lock, "
              "moved %+6.2f" % (r["start"], r["seed"], bits(r["detected"]), bits(r["aligned"]), bits(r["settled"]),
                                r["initial"] or 0.0, r["travel"] or 0.0))


def by_start(results, preamble_bits):
    print("  %6s %8s %9s %9s %8s %8s %6s" % ("start", "phase", "from lock", "moved", "aligned", "settled", "late"))
    for start in sorted({r["start"] for r in results}):
        chosen = [r for r in results if r["start"] == start]
        initial = [r["initial"] for r in chosen if r["initial"] is not None]
        travel = [r["travel"] for r in chosen if r["travel"] is not None]
        late = sum(r["aligned"] is None or r["aligned"] > preamble_bits for r in chosen)
        print("  %6.2f %8.4f %+9.2f %+9.2f %8s %8s %6d" % (
            start, far_end_phase(start, 0.0), np.median(initial) if initial else np.nan,
            np.median(travel) if travel else np.nan, bits(latest([r["aligned"] for r in chosen])),
            bits(latest([r["settled"] for r in chosen])), late))


def main():
    parser = argparse.ArgumentParser(description="Acquisition of the first burst after a core reset over far-end start points.")
    parser.add_argument("--front-end", default="bessel:6:1.0", help="bessel:ORDER:FC, FC in MHz")
    parser.add_argument("--ppm", type=lambda text: [float(v) for v in text.split(",")], default=[0.0, -200.0, 200.0])
    parser.add_argument("--acquire", type=lambda text: [int(v) for v in text.split(",")], default=[0, 1536],
                        help="integrator acquisition counts to compare")
    parser.add_argument("--seeds", type=lambda text: [int(v) for v in text.split(",")], default=[1, 2, 3, 4, 5, 6])
    parser.add_argument("--starts", type=int, default=64, help="start points over one bit")
    parser.add_argument("--first", type=float, default=0.61,
                        help="first start point, cycles from the first clk_adc edge to a bit middle "
                             "(0.61 puts the testbench's 32 points among them)")
    parser.add_argument("--codes", type=int, default=1000, help="code groups in the burst")
    parser.add_argument("--centre", default="",
                        help="PPM:CYCLES,... settled reference to hold the runs to, in place of each run's own "
                             "median over the last %d bits" % TAIL_BITS)
    parser.add_argument("--by-start", action="store_true", help="also print one line per start point")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not args.front_end.startswith("bessel:"):
        parser.error("--front-end takes bessel:ORDER:FC")
    centres = {float(p): float(c) for p, c in (item.split(":") for item in args.centre.split(",") if item)}

    starts = [(args.first + 32.0 * k / args.starts) % 32.0 for k in range(args.starts)]
    jobs = [(args.front_end, ppm, start, seed, acquire, args.codes, centres.get(ppm))
            for acquire in args.acquire for ppm in args.ppm for seed in args.seeds for start in starts]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_point, jobs)

    preamble_bits = 10 * PREAMBLE
    for acquire in args.acquire:
        for ppm in args.ppm:
            chosen = [r for r in results if r["acquire"] == acquire and r["ppm"] == ppm]
            print("line %s, %+g ppm, integrator acquisition %d, %d start points, seeds %s, reference held to %s" % (
                args.front_end, ppm, acquire, args.starts, ",".join(map(str, args.seeds)),
                "%.3f cycles" % centres[ppm] if ppm in centres else "its own tail"))
            summary(chosen, preamble_bits)
            if args.by_start:
                by_start(chosen, preamble_bits)


if __name__ == "__main__":
    main()
