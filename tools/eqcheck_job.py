#!/usr/bin/env python3
"""Write the eqcheck job that proves a netlist against the RTL."""

import argparse
import re
from pathlib import Path

# Findings of 'gatesyn ref' after which an x of the RTL may take any value.
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_ports(text, top, ports):
    """Turn output ports of the top module into internal wires."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"no port list of module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"module {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output declaration of {port} in module {top}")
    return text[:header.start(1)] + kept + text[header.end(1):header.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference netlist, relative to the job's folder")
    parser.add_argument("--netlist", required=True, help="netlist to prove, relative to the job's folder")
    parser.add_argument("--netlist-source", type=Path, help="netlist copied to --netlist")
    parser.add_argument("--remove-port", action="append", default=[],
                        help="output taken off the copy, as off the reference")
    parser.add_argument("--stages", help="stages folder of the synthesis run, as hints")
    parser.add_argument("--findings", required=True, type=Path, help="findings file of the reference")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held through the proof")
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()
    if args.remove_port and not args.netlist_source:
        parser.error("--remove-port needs --netlist-source")

    kinds = {line.split()[0] for line in args.findings.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        raise SystemExit(f"{args.findings}: the reference was not written")
    boxes = f"{args.reference}.boxes"
    held = dict(item.split("=", 1) for item in args.hold)

    if args.netlist_source:
        text = args.netlist_source.read_text()
        if args.remove_port:
            text = without_ports(text, args.top, args.remove_port)
        (args.output.parent / args.netlist).write_text(text)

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
        # A cell that no library defines stops the check instead of being
        # dropped.
        "no_guess: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks: pulses and crossings are judged by the timing and
    # crossing checks, not here.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    if args.stages:
        lines.append(f"hints: {quoted([args.stages])}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
