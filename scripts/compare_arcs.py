#!/usr/bin/env python3
"""Compares the port arcs of two timing views of the block, table by table."""

import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"compare_arcs: {message}", file=sys.stderr)
    sys.exit(1)


def arcs(path):
    """Each arc's first table entry (least slew and load), keyed by pin,
    related pin, timing type, table and the arc's place among equal ones."""
    text = Path(path).read_text()
    found = {}
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        start = pin.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        seen = {}
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if kind is None:
                fail(f"{path}: pin {pin.group(1)} has an arc without a type")
            for table in TABLES:
                values = re.search(table + r'\(\w+\)\s*\{\s*values\("([^"]+)"', group)
                if values is None:
                    continue
                base = (pin.group(1), related.group(1) if related else "-", kind.group(1), table)
                seen[base] = seen.get(base, 0) + 1
                found[base + (seen[base],)] = float(values.group(1).split(",")[0])
    if not found:
        fail(f"{path}: no arcs read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--top", type=int, default=10, help="largest changes to list")
    args = parser.parse_args()

    before = arcs(args.before)
    after = arcs(args.after)
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    common = sorted(set(before) & set(after))
    changes = sorted(((after[key] - before[key], key) for key in common), key=lambda item: -abs(item[0]))
    print(f"{len(common)} arcs in both, {len(only_before)} only before, {len(only_after)} only after")
    for key in only_before[:args.top]:
        print(f"only before: {key}")
    for key in only_after[:args.top]:
        print(f"only after: {key}")
    kinds = {}
    for change, key in changes:
        group = (key[2], key[3])
        kinds.setdefault(group, []).append(change)
    for group, values in sorted(kinds.items()):
        print(f"{group[0]:14s} {group[1]:16s} {len(values):4d} arcs, change {min(values) * 1000:+8.1f} to {max(values) * 1000:+8.1f} ps")
    for change, key in changes[:args.top]:
        pin, related, kind, table, number = key
        print(f"{pin:18s} from {related:9s} {kind:14s} {table:16s} {before[key]:8.4f} -> {after[key]:8.4f} ns ({change * 1000:+.1f} ps)")


if __name__ == "__main__":
    main()
