#!/usr/bin/env python3
"""Write the eqcheck job that proves the synthesized netlist against the RTL."""

import argparse
from pathlib import Path

# Findings of 'gatesyn ref' after which an x of the RTL may take any value.
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference netlist, relative to the job's folder")
    parser.add_argument("--netlist", required=True, help="netlist to prove, relative to the job's folder")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run, as hints")
    parser.add_argument("--findings", required=True, type=Path, help="findings file of the reference")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held through the proof")
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    kinds = {line.split()[0] for line in args.findings.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        raise SystemExit(f"{args.findings}: the reference was not written")
    boxes = f"{args.reference}.boxes"
    held = dict(item.split("=", 1) for item in args.hold)

    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & OPEN_VALUES else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks: pulses and crossings are judged by the timing and
    # crossing checks, not here.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    lines += [
        f"hints: {quoted([args.stages])}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
