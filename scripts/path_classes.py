#!/usr/bin/env python3
"""Group timing paths by unit and endpoint, from report_checks JSON."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict

UNITS = [
    (r"^scan_lockup_", "scan heads"),
    (r"^u_ec\.g_lane\[", "canceller lanes"),
    (r"^u_ec\.g_(coefficient|history)", "register files"),
    (r"^u_ec\.", "canceller tree and error"),
    (r"^u_timing\.", "timing recovery"),
    (r"^u_eq\.", "equalizer"),
    (r"^u_framer\.", "framer"),
    (r"^u_regs\.", "register map"),
    (r"^u_adc\.", "ADC capture"),
    (r"^u_replica\.", "replica"),
    (r"^u_clocks\.", "clocks and resets"),
]


def fail(message):
    sys.exit(f"path_classes: {message}")


def group_name(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(endpoint, startpoint):
    if startpoint.startswith("scan_lockup_") or startpoint.startswith("scan_in"):
        return "scan heads"
    if "/" not in endpoint:
        return "ports"
    for pattern, unit in UNITS:
        if re.search(pattern, endpoint):
            return unit
    return "other"


def path_figures(check):
    points = check.get("source_path", [])
    if not points:
        fail(f"path to {check.get('endpoint')} has no points")
    start = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    cell = wire = 0.0
    depth = 0
    previous = start
    previous_output = True
    for index, point in enumerate(points):
        step = point["arrival"] - previous
        is_output = "capacitance" in point
        if index == 0 or is_output:
            cell += step
            if index > 0:
                depth += 1
        else:
            wire += step
        previous = point["arrival"]
        previous_output = is_output
    return depth, cell * 1e9, wire * 1e9


def read_checks(path, key="endpoints"):
    with open(path) as handle:
        data = json.load(handle)
    if key not in data or "checks" not in data[key]:
        fail(f"{path}: no '{key}' section")
    return data[key]["checks"]


def endpoints(path, key="endpoints"):
    found = {}
    for check in read_checks(path, key):
        if "slack" not in check:
            fail(f"{path}: a path without slack")
        depth, cell, wire = path_figures(check)
        found[check["endpoint"]] = {
            "slack": check["slack"] * 1e9,
            "start": check["startpoint"],
            "group": group_name(check["endpoint"]),
            "start_group": group_name(check["startpoint"]),
            "unit": unit_of(check["endpoint"], check["startpoint"]),
            "depth": depth,
            "cell": cell,
            "wire": wire,
            "path_group": check.get("path_group", ""),
            "arrival": check["data_arrival_time"] * 1e9,
            "launch": (check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0) * 1e9,
        }
    return found


def table(found, below, loss=None, top=40, bare=None):
    groups = defaultdict(list)
    for endpoint, figures in found.items():
        if figures["slack"] < below:
            groups[(figures["unit"], figures["group"])].append((figures["slack"], endpoint, figures))
    rows = []
    for (unit, group), members in groups.items():
        members.sort(key=lambda item: item[0])
        worst, endpoint, figures = members[0]
        # The wire's share is what the path loses against the same netlist
        # with no wire at all: the wires' own delay and their load on the
        # cells that drive them.
        if bare is not None and endpoint in bare:
            delay = max(figures["arrival"] - figures["launch"], 1e-9)
            share = bare[endpoint] / delay
        else:
            share = float("nan")
        projected = ""
        if loss is not None:
            unit_loss = loss.get(unit, loss.get("*"))
            projected = f"{worst - unit_loss:+.3f}" if unit_loss is not None else "n/a"
        rows.append((worst, unit, group, len(members), figures["depth"], share, figures["start_group"], projected))
    rows.sort()
    header = f"{'unit':26} {'endpoint group':58} {'ends':>5} {'worst':>7} {'depth':>5} {'cell%':>5}"
    if loss is not None:
        header += f" {'after tree':>10}"
    print(header + "  worst path from")
    for worst, unit, group, count, depth, share, start, projected in rows[:top]:
        line = f"{unit:26} {group[:58]:58} {count:5d} {worst:+7.3f} {depth:5d} {100 * share:5.0f}"
        if loss is not None:
            line += f" {projected:>10}"
        print(line + "  " + start[:60])
    if len(rows) > top:
        print(f"... {len(rows) - top} more groups")
    by_unit = defaultdict(lambda: [0, 9e9])
    for worst, unit, group, count, *_ in rows:
        by_unit[unit][0] += count
        by_unit[unit][1] = min(by_unit[unit][1], worst)
    print("by unit: " + ", ".join(f"{unit} {count} ends from {worst:+.3f}" for unit, (count, worst) in sorted(by_unit.items(), key=lambda item: item[1][1])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="report_checks JSON of the design judged")
    parser.add_argument("--below", type=float, default=0.2, help="slack under which an endpoint is listed (ns)")
    parser.add_argument("--placed", help="placement JSON of a routed reference, with --routed, for the loss by unit")
    parser.add_argument("--routed", help="sign-off JSON of the same reference")
    parser.add_argument("--latches", action="store_true", help="the paths through the lock-up latches")
    parser.add_argument("--bare", help="JSON of the same design with no wires, for the cells' share of each path")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    found = endpoints(args.json, "latches" if args.latches else "endpoints")
    loss = None
    if args.placed and args.routed:
        placed, routed = endpoints(args.placed), endpoints(args.routed)
        by_unit = defaultdict(list)
        for endpoint, figures in placed.items():
            if endpoint in routed:
                by_unit[figures["unit"]].append(figures["slack"] - routed[endpoint]["slack"])
        every = [value for values in by_unit.values() for value in values]
        if not every:
            fail("no endpoint is in both the placed and the routed reference")
        loss = {unit: statistics.median(values) for unit, values in by_unit.items() if len(values) >= 5}
        loss["*"] = statistics.median(every)
        print("loss from placement to sign-off by unit (median and worst ns, endpoints): " + ", ".join(
            f"{unit} {statistics.median(values):.3f} {max(values):.3f} ({len(values)})" for unit, values in sorted(by_unit.items())))
    bare = None
    if args.bare:
        bare = {endpoint: figures["arrival"] - figures["launch"] for endpoint, figures in endpoints(args.bare).items()}
    table(found, args.below, loss, args.top, bare)


if __name__ == "__main__":
    main()
