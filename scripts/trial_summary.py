#!/usr/bin/env python3
"""Tables of a timing trial by unit: setup at ss and hold at ff, from report_checks JSON."""

import argparse
import statistics
from collections import defaultdict
from pathlib import Path

from path_classes import endpoints

ORDER = ["scan heads", "timing recovery", "canceller lanes", "canceller tree and error", "register files",
         "equalizer", "replica", "register map", "framer", "ports", "ADC capture", "clocks and resets", "other"]


def judged(found):
    # A lock-up latch's own input borrows, and what it borrows is judged on
    # the path beyond it, so the latches' inputs are left out.
    return {endpoint: figures for endpoint, figures in found.items() if not endpoint.startswith("scan_lockup_")}


def worst_by_unit(found):
    units = {}
    for endpoint, figures in found.items():
        best = units.get(figures["unit"])
        if best is None or figures["slack"] < best[1]["slack"]:
            units[figures["unit"]] = (endpoint, figures)
    return units


def count_below(found, unit, limit):
    return sum(1 for figures in found.values() if figures["unit"] == unit and figures["slack"] < limit)


def row(cells, widths):
    return "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width) for index, (cell, width) in enumerate(zip(cells, widths)))


def setup_table(folder, reference, routed, actual, shift_ns, margin):
    placed = judged(endpoints(folder / "placed" / "func_max_ss_100C_1v60.json"))
    tree = judged(endpoints(folder / "tree" / "func_max_ss_100C_1v60.json"))
    bare = endpoints(folder / "tree" / "nowire_func_max.json")
    earlier = judged(endpoints(reference / "func_max_ss_100C_1v60.json")) if reference else None
    loss = defaultdict(list)
    if routed:
        # What the reference lost from its tree to sign-off, by unit, is
        # taken off the trial's tree.
        final = judged(endpoints(routed / "final" / "func_max_ss_100C_1v60.json"))
        reference_tree = judged(endpoints(routed / "tree" / "func_max_ss_100C_1v60.json"))
        for endpoint, figures in reference_tree.items():
            if endpoint in final:
                loss[figures["unit"]].append(figures["slack"] - final[endpoint]["slack"])
    final_worst = worst_by_unit(judged(endpoints(actual / "func_max_ss_100C_1v60.json"))) if actual else None
    widths = [26, 6, 6, 8, 9, 8, 9, 6, 5]
    print(row(["unit", f"<{margin:+.2f}", "<+1.0", "placed", "earlier", "tree", "routed", "depth", "cell%"], widths))
    present = {figures["unit"] for figures in list(placed.values()) + list(tree.values())}
    for unit in ORDER:
        if unit not in present:
            continue
        worst_placed = worst_by_unit(placed).get(unit)
        worst_tree = worst_by_unit(tree).get(unit)
        earlier_worst = worst_by_unit(earlier).get(unit) if earlier else None
        cells = [unit, count_below(placed, unit, margin), count_below(placed, unit, 1.0),
                 f"{worst_placed[1]['slack']:+.3f}" if worst_placed else "-",
                 f"{earlier_worst[1]['slack'] - shift_ns:+.3f}" if earlier_worst else "-",
                 f"{worst_tree[1]['slack']:+.3f}" if worst_tree else "-"]
        if final_worst is not None:
            cells.append(f"{final_worst[unit][1]['slack']:+.3f}" if unit in final_worst else "-")
        elif worst_tree and loss.get(unit):
            cells.append(f"{worst_tree[1]['slack'] - statistics.median(loss[unit]):+.3f}")
        else:
            cells.append("-")
        if worst_tree:
            endpoint, figures = worst_tree
            delay = figures["arrival"] - figures["launch"]
            share = bare[endpoint]["arrival"] - bare[endpoint]["launch"] if endpoint in bare else None
            cells += [figures["depth"], f"{100 * share / delay:.0f}" if share is not None and delay > 0 else "-"]
        else:
            cells += ["-", "-"]
        print(row(cells, widths))


def hold_table(folder):
    widths = [26, 9, 9, 9, 9]
    print(row(["unit", "func pl.", "func tree", "shift pl.", "shift tree"], widths))
    tables = [worst_by_unit(judged(endpoints(folder / stage / f"{mode}_min_ff_n40C_1v95.json")))
              for mode in ("func", "shift") for stage in ("placed", "tree")]
    for unit in ORDER:
        if not any(unit in table for table in tables):
            continue
        print(row([unit] + [f"{table[unit][1]['slack']:+.3f}" if unit in table else "-" for table in tables], widths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="with placed/ and tree/ JSON of the design judged")
    parser.add_argument("--earlier", type=Path, help="placed JSON folder of the same RTL synthesized at another period")
    parser.add_argument("--shift", type=float, default=0.0, help="ns by which the earlier period is longer, uncertainty counted")
    parser.add_argument("--routed", type=Path, help="folder of a routed reference with tree/ and final/ JSON, for the loss by unit")
    parser.add_argument("--actual", type=Path, help="sign-off JSON folder of the design judged itself, once routed")
    parser.add_argument("--margin", type=float, default=0.2)
    args = parser.parse_args()
    print("SETUP, func at ss (ns)")
    setup_table(args.folder, args.earlier, args.routed, args.actual, args.shift, args.margin)
    print()
    print("HOLD, worst by unit at ff (ns)")
    hold_table(args.folder)


if __name__ == "__main__":
    main()
