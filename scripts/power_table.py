#!/usr/bin/env python3
"""Power of a routed layout by unit and by kind, and how often its registers load."""

import argparse
import collections
import re
import sys
from pathlib import Path

UNITS = [
    ("u_ec.g_lane", "canceller lanes"),
    ("u_ec.", "canceller control"),
    ("u_replica.", "replica front end"),
    ("u_adc.", "ADC capture"),
    ("u_timing.", "timing recovery"),
    ("u_eq.", "equalizer"),
    ("u_framer.", "framer"),
    ("u_regs.", "register port"),
    ("u_clocks.", "clocks and resets"),
]
PORT_UNITS = [
    ("frm_", "framer"),
    ("trig_", "framer"),
    ("reg_", "register port"),
    ("clk_adc", "clocks and resets"),
    ("scan_out", "scan"),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
CLOCK_PORTS = {"clk_core", "clk_reg"}
UNIT_ORDER = [
    "canceller lanes", "canceller control", "replica front end", "ADC capture",
    "timing recovery", "equalizer", "framer", "register port", "clocks and resets",
    "clock tree", "scan", "port buffers", "banks", "register files", "physical",
]
KIND_ORDER = ["registers", "clock gates", "clock buffers", "logic", "buffers", "banks", "physical"]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """Components and nets of a DEF, with escapes removed."""
    cells = {}
    nets = []
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                if section == "nets" and current is not None:
                    nets.append(current)
                section = None
                current = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                cells[clean(words[1])] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    if current is not None:
                        nets.append(current)
                    current = (clean(text.split()[1]), [])
                    connecting = True
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                if current is None:
                    continue
                if text.startswith("+"):
                    connecting = False
                if connecting:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        current[1].append((clean(inst), pin))
                    if "+" in text:
                        connecting = False
    if not cells or not nets:
        fail(f"{path}: no components or no nets read")
    return cells, nets


def read_instances(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_activity(path):
    activity = {}
    ended = False
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("foreach "):
                ended = True
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line")
            activity[clean(match.group(1))] = float(match.group(2))
    if not ended:
        fail(f"{path}: the annotation loop after the figures is missing")
    return activity


def is_register(cell):
    base = cell.replace("sky130_fd_sc_hd__", "")
    return re.match(r"(s?df|edf|sedf|dlx|dlr)", base) is not None


def is_clock_gate(cell):
    return "dlclkp" in cell


def is_physical(cell, name):
    base = cell.replace("sky130_fd_sc_hd__", "")
    return base.startswith(("tapvpwrvgnd", "fill", "decap", "diode")) or name.startswith(("TAP_", "FILLER_", "PHY_"))


def named_unit(name):
    if ".u_register_file." in name.replace("\\", ""):
        return "register files"
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, type=Path, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, type=Path, help="sign-off's activity/activity.tcl")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the final DEF")
    parser.add_argument("--clock-mhz", type=float, default=80.0, help="clk_core frequency of the workload")
    parser.add_argument("--out", required=True, type=Path, help="table to write")
    parser.add_argument("--tsv", type=Path, help="per-unit and per-kind figures as TSV")
    args = parser.parse_args()

    cells, nets = read_def(args.def_path)
    power = read_instances(args.instances)
    activity = read_activity(args.activity)

    # CONNECTIVITY
    drivers = {}
    sinks = collections.defaultdict(list)
    for net, pins in nets:
        for inst, pin in pins:
            if inst == "PIN":
                if pin in cells:
                    continue
            if inst != "PIN" and pin in OUTPUT_PINS | {f"dout0[{i}]" for i in range(32)} | {f"dout1[{i}]" for i in range(32)}:
                drivers[net] = inst
        for inst, pin in pins:
            sinks[net].append((inst, pin))
    outputs = collections.defaultdict(list)
    for net, inst in drivers.items():
        outputs[inst].append(net)

    # CLOCK TREE
    # Every buffer, inverter, gate and mux on a net that the clock ports reach
    # ahead of a register's clock pin.
    clock_tree = set()
    frontier = [net for net, pins in nets if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in pins)]
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for inst, pin in sinks[net]:
            if inst == "PIN" or inst in clock_tree:
                continue
            cell = cells.get(inst, "")
            if is_register(cell) and not is_clock_gate(cell):
                if "divider" not in inst:
                    continue
            if pin in ("D", "DE", "SCD", "SCE", "GATE", "RESET_B", "SET_B") and not is_clock_gate(cell):
                continue
            if is_clock_gate(cell) and pin != "CLK":
                continue
            if "sram" in cell:
                continue
            clock_tree.add(inst)
            for out in outputs[inst]:
                if out not in seen_nets:
                    seen_nets.add(out)
                    frontier.append(out)

    # UNITS
    unit_of = {}
    for inst, cell in cells.items():
        if is_physical(cell, inst):
            unit_of[inst] = "physical"
        elif "sram" in cell:
            unit_of[inst] = "banks"
        elif inst in clock_tree and named_unit(inst) is None:
            unit_of[inst] = "clock tree"
        elif inst.startswith(("scan_", "scan_enable")):
            unit_of[inst] = "scan"
        elif inst.startswith(("input", "output")):
            unit_of[inst] = "port buffers"
        else:
            unit = named_unit(inst)
            if unit is not None:
                unit_of[inst] = unit

    # Unnamed logic takes the unit of the nearest registers, macros or ports
    # that it drives.
    def sink_unit(inst):
        queue = collections.deque([inst])
        visited = {inst}
        while queue:
            votes = collections.Counter()
            for _ in range(len(queue)):
                current = queue.popleft()
                for net in outputs[current]:
                    for sink, pin in sinks[net]:
                        if sink == "PIN":
                            for prefix, unit in PORT_UNITS:
                                if pin.startswith(prefix):
                                    votes[unit] += 1
                            continue
                        if sink in visited:
                            continue
                        visited.add(sink)
                        known = unit_of.get(sink)
                        if known == "banks":
                            votes["canceller control"] += 1
                        elif known is not None and known not in ("physical", "clock tree", "scan", "port buffers"):
                            votes[known] += 1
                        else:
                            queue.append(sink)
            if votes:
                return votes.most_common(1)[0][0]
        return "unassigned"

    for inst in cells:
        if inst not in unit_of:
            unit_of[inst] = sink_unit(inst)

    # KINDS
    def kind_of(inst, cell):
        if is_physical(cell, inst):
            return "physical"
        if "sram" in cell:
            return "banks"
        if is_clock_gate(cell):
            return "clock gates"
        if is_register(cell):
            return "registers"
        if inst in clock_tree:
            return "clock buffers"
        base = cell.replace("sky130_fd_sc_hd__", "")
        if base.startswith(("buf", "dlygate", "clkbuf", "dlymetal", "clkdlybuf")):
            return "buffers"
        return "logic"

    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    kinds = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    cross = collections.defaultdict(float)
    missing = [inst for inst in cells if inst not in power and not is_physical(cells[inst], inst)]
    if missing:
        fail(f"{len(missing)} placed cells have no power figure, such as {missing[0]}")
    for inst, (cell, internal, switching, leakage, total) in power.items():
        unit = unit_of.get(inst)
        if unit is None:
            fail(f"{inst}: not in the DEF")
        kind = kind_of(inst, cell)
        for target in (table[unit], kinds[kind]):
            target[0] += internal
            target[1] += switching
            target[2] += leakage
            target[3] += 1
        cross[(unit, kind)] += total

    # REGISTER LOADS
    # Changes of Q per rising clock edge of the domain's root, and the share
    # of root edges that reach the clock pin.
    roots = {"clk_core": activity.get("clk_core"), "clk_reg": activity.get("clk_reg"), "clk_adc": activity.get("clk_adc")}
    if None in roots.values():
        fail("the activity has no figure for a clock port")
    bins = [("over 1/2", 0.5), ("1/4 to 1/2", 0.25), ("1/16 to 1/4", 1 / 16),
            ("1/256 to 1/16", 1 / 256), ("under 1/256", 1e-12), ("never", -1)]
    loads = collections.defaultdict(lambda: collections.Counter())
    clock_share = collections.defaultdict(list)
    register_power = collections.defaultdict(lambda: collections.defaultdict(float))
    unread = 0
    for inst, cell in cells.items():
        if not is_register(cell) or inst.startswith("scan_lockup"):
            continue
        clock = activity.get(f"{inst}.CLK")
        change = activity.get(f"{inst}.Q")
        if change is None:
            change = activity.get(f"{inst}.Q_N")
        if clock is None or change is None:
            unread += 1
            continue
        unit = unit_of[inst]
        domain = "clk_adc" if unit == "ADC capture" else ("clk_reg" if "u_port" in inst or "reg_side" in inst else "clk_core")
        root_edges = roots[domain] / 2
        rate = change / root_edges if root_edges else 0.0
        for label, floor in bins:
            if rate > floor or (floor == -1):
                loads[unit][label] += 1
                register_power[unit][label] += power[inst][4]
                break
        clock_share[unit].append(clock / roots[domain])
    if unread:
        fail(f"{unread} registers have no clock or output activity")

    # REPORT
    total = sum(v[0] + v[1] + v[2] for v in table.values())
    lines = []
    lines.append(f"total {total * 1e3:.2f} mW from {args.instances}")
    lines.append("")
    lines.append(f"{'unit':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}  mW")
    for unit in UNIT_ORDER + sorted(set(table) - set(UNIT_ORDER)):
        if unit not in table:
            continue
        internal, switching, leakage, count = table[unit]
        lines.append(f"{unit:22s} {count:7d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:8.3f} {(internal + switching + leakage) * 1e3:8.2f}")
    lines.append("")
    lines.append(f"{'kind':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}  mW")
    for kind in KIND_ORDER:
        if kind not in kinds:
            continue
        internal, switching, leakage, count = kinds[kind]
        lines.append(f"{kind:22s} {count:7d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:8.3f} {(internal + switching + leakage) * 1e3:8.2f}")
    lines.append("")
    lines.append("unit by kind, mW")
    lines.append(f"{'':22s} " + " ".join(f"{kind[:9]:>9s}" for kind in KIND_ORDER))
    for unit in UNIT_ORDER:
        if unit not in table:
            continue
        lines.append(f"{unit:22s} " + " ".join(f"{cross[(unit, kind)] * 1e3:9.2f}" for kind in KIND_ORDER))
    lines.append("")
    lines.append("registers by changes of Q per root clock edge: count and power in mW, then the mean share of root edges at their clock pins")
    labels = [label for label, _ in bins]
    lines.append(f"{'unit':22s} " + " ".join(f"{label:>14s}" for label in labels) + f" {'clock share':>12s}")
    for unit in UNIT_ORDER:
        if unit not in loads:
            continue
        share = sum(clock_share[unit]) / len(clock_share[unit])
        lines.append(f"{unit:22s} " + " ".join(
            f"{loads[unit][label]:6d} {register_power[unit][label] * 1e3:7.2f}" for label in labels) + f" {share:12.3f}")
    args.out.write_text("\n".join(lines) + "\n")
    if args.tsv:
        with open(args.tsv, "w") as stream:
            stream.write("group\tname\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for group, source in (("unit", table), ("kind", kinds)):
                for name, (internal, switching, leakage, count) in source.items():
                    stream.write(f"{group}\t{name}\t{count}\t{internal * 1e3:.4f}\t{switching * 1e3:.4f}\t{leakage * 1e3:.4f}\t{(internal + switching + leakage) * 1e3:.4f}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
