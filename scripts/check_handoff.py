#!/usr/bin/env python3
import argparse
import hashlib
import math
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as kdb

# Room for the difference between the router's and the open timer's
# delay calculation.
TOLERANCE_NS = 0.005
TOLERANCE_SHARE = 0.002
DBU = 1000
BANK = "sky130_sram_1kbyte_1rw1r_32x256_8"
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_PIN, GDS_DRAWING, GDS_LABEL = 16, 20, 5
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]

# Named ports of the timing check, each with the clock of its budget. The
# ADC inputs are modelled against clk_core, the source of clk_adc.
PORTS = {
    "func": [
        ("in", "fwd_word[0]", "clk_core"),
        ("in", "fwd_valid", "clk_core"),
        ("in", "frm_ready", "clk_core"),
        ("in", "adc_data[0]", "clk_core"),
        ("in", "reg_req", "clk_reg"),
        ("in", "reg_wdata[0]", "clk_reg"),
        ("out", "frm_data[0]", "clk_core"),
        ("out", "frm_valid", "clk_core"),
        ("out", "trig_fsync", "clk_core"),
        ("out", "reg_ack", "clk_reg"),
        ("out", "reg_rdata[0]", "clk_reg"),
    ],
    "shift": [
        ("in", "scan_in[0]", "clk_core"),
        ("in", "fwd_word[0]", "clk_core"),
        ("in", "reg_req", "clk_reg"),
        ("out", "scan_out[0]", "clk_core"),
        ("out", "frm_valid", "clk_core"),
        ("out", "reg_ack", "clk_reg"),
    ],
}
SDC_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
SCRIPTS = pathlib.Path(__file__).resolve().parent


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, ok, text):
        self.add("pass" if ok else "FAIL", text)
        if not ok:
            self.failures += 1

    def add(self, verdict, text):
        line = f"{verdict:9s} {text}"
        self.lines.append(line)
        print(line, flush=True)


def unescape(name):
    return name.replace("\\", "")


def brace_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


# DEF
def read_def(path):
    layout = {"pins": {}, "components": {}, "extracted_nets": set()}
    section = None
    entry = []

    def close_entry():
        if not entry:
            return
        text = " ".join(entry)
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?", text)
            if match:
                name, master, x, y = match.groups()
                location = (int(x), int(y)) if x is not None else None
                layout["components"][unescape(name)] = (master, location)
        elif section == "PINS":
            layout["pins"].update(def_pin(text))
        elif section == "NETS":
            # The extraction gives a net its parasitics if it is routed, or
            # if it joins a port to nothing else.
            terminals = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text.split(" + ", 1)[0])
            if "ROUTED" in text or all(owner == "PIN" for owner in terminals):
                layout["extracted_nets"].add(unescape(text.split()[1]))
        entry.clear()

    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(numbers)
            head = line.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS") and line.endswith(";") and section is None:
                section = head
                continue
            if section and line == f"END {section}":
                close_entry()
                section = None
                continue
            if section:
                if line.startswith("- "):
                    close_entry()
                entry.append(line)
    return layout


def transform(rect, origin, orient):
    (x1, y1, x2, y2), (ox, oy) = rect, origin
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    moved = [turn(x, y) for x, y in corners]
    xs = sorted(x + ox for x, _ in moved)
    ys = sorted(y + oy for _, y in moved)
    return (xs[0], ys[0], xs[1], ys[1])


def def_pin(text):
    name = unescape(text.split()[1])
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    shapes = []
    ports = re.split(r"\+\s+PORT", text)
    for port in ports[1:] if len(ports) > 1 else ports:
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            continue
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, *numbers in layers:
            shapes.append((layer, transform(tuple(int(n) for n in numbers), origin, place.group(3))))
    return {name: {"direction": direction.group(1) if direction else None,
                   "use": use.group(1) if use else "SIGNAL",
                   "shapes": sorted(shapes)}}


# LEF
def read_lef_macros(path):
    text = pathlib.Path(path).read_text()
    macros = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        cell_class = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            pin_name, pin_body = pin.groups()
            use = re.search(r"USE\s+(\w+)", pin_body)
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            shapes = []
            for port in re.finditer(r"PORT(.*?)END", pin_body, re.S):
                layer = None
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", port.group(1)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        numbers = [round(float(value) * DBU) for value in token.group(2).split()]
                        shapes.append((layer, tuple(numbers)))
            pins[pin_name] = {"use": use.group(1) if use else "SIGNAL",
                              "direction": direction.group(1) if direction else None,
                              "shapes": sorted(shapes)}
        obstructions = {}
        obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
        if obs:
            layer = None
            for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", obs.group(1)):
                if token.group(1):
                    layer = token.group(1)
                else:
                    numbers = tuple(round(float(value) * DBU) for value in token.group(2).split())
                    obstructions.setdefault(layer, []).append(numbers)
        macros[name] = {
            "size": (round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU)) if size else None,
            "class": cell_class.group(1) if cell_class else "",
            "pins": pins,
            "obstructions": obstructions,
        }
    return macros


def check_lef(report, lef_path, layout):
    macros = read_lef_macros(lef_path)
    if "bcr" not in macros:
        report.check(False, "lef: no MACRO bcr")
        return
    macro = macros["bcr"]
    die = layout["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    report.check(macro["size"] == die_size,
                 f"lef: size {macro['size'][0] / DBU} x {macro['size'][1] / DBU} um, DEF die {die_size[0] / DBU} x {die_size[1] / DBU} um")

    def_pins = layout["pins"]
    missing = sorted(set(def_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(def_pins))
    report.check(not missing and not extra,
                 f"lef: {len(macro['pins'])} pins, DEF {len(def_pins)}"
                 + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    wrong = []
    for name in sorted(set(def_pins) & set(macro["pins"])):
        ours, theirs = macro["pins"][name], def_pins[name]
        if ours["shapes"] != theirs["shapes"] or ours["use"] != theirs["use"] or ours["direction"] != theirs["direction"]:
            wrong.append(name)
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    report.check(not wrong, f"lef: layer, shape, direction and use of every pin as in the DEF ({shapes} shapes)"
                 + (f", differ: {wrong[:5]}" if wrong else ""))

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = sorted({layer for pin in supplies.values() for layer, _ in pin["shapes"]})
    report.check(sorted(supplies) == ["VDD", "VSS"] and layers == ["met5"],
                 f"lef: supply pins {sorted(supplies)} on {layers}")

    full = (0, 0) + die_size
    open_layers = [layer for layer in ROUTING_LAYERS if full not in macro["obstructions"].get(layer, [])]
    report.check(not open_layers, f"lef: obstructions cover the outline on {', '.join(ROUTING_LAYERS)}"
                 + (f", open: {open_layers}" if open_layers else ""))


# GDS
def check_gds(report, gds_path, layout):
    gds = kdb.Layout()
    gds.read(str(gds_path))
    tops = gds.top_cells()
    report.check(len(tops) == 1 and tops[0].name == "bcr", f"gds: top cell {[cell.name for cell in tops]}")
    if not tops:
        return
    top = tops[0]
    box = top.bbox()
    die = layout["die"]
    report.check((box.left, box.bottom, box.right, box.top) == die,
                 f"gds: extent {box.width() / DBU} x {box.height() / DBU} um, DEF die {(die[2] - die[0]) / DBU} x {(die[3] - die[1]) / DBU} um")

    pins, drawn, labels = set(), set(), {}
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text() and info.datatype == GDS_LABEL:
                labels.setdefault((info.layer, shape.text.string), []).append((shape.text.x, shape.text.y))
            elif shape.is_box() or shape.is_polygon():
                box = shape.bbox()
                key = (info.layer, (box.left, box.bottom, box.right, box.top))
                if info.datatype == GDS_PIN:
                    pins.add(key)
                elif info.datatype == GDS_DRAWING:
                    drawn.add(key)

    faults = []
    count = 0
    for name, pin in sorted(layout["pins"].items()):
        for layer, rect in pin["shapes"]:
            count += 1
            key = (GDS_LAYERS[layer], rect)
            inside = [point for point in labels.get((key[0], name), [])
                      if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]]
            if key not in pins or key not in drawn or not inside:
                faults.append(name)
    report.check(not faults, f"gds: {count} DEF pin shapes found as pin and drawing shapes with their labels"
                 + (f", wrong: {sorted(set(faults))[:5]}" if faults else ""))

    label_names = {name for _, name in labels}
    extra = sorted(label_names - set(layout["pins"]))
    report.check(not extra, f"gds: {len(label_names)} label names, none beyond the DEF pins" + (f", extra {extra[:5]}" if extra else ""))

    banks = sum(1 for instance in top.each_inst() if gds.cell(instance.cell_index).name == BANK)
    expected = sum(1 for master, _ in layout["components"].values() if master == BANK)
    report.check(banks == expected, f"gds: {banks} bank instances, DEF {expected}")


# NETLISTS
def verilog_instances(path):
    instances = {}
    ports = set()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\(")
    with open(path) as stream:
        for line in stream:
            declaration = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if declaration:
                kind, high, low, name = declaration.groups()
                if high is None:
                    ports.add(name)
                else:
                    ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
                continue
            match = statement.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[unescape(match.group(2).strip())] = match.group(1)
    return instances, ports


def check_netlists(report, directory, layout, masters):
    def_cells = {name: master for name, (master, _) in layout["components"].items()}

    def signal_pins(master):
        pins = masters.get(master, {}).get("pins", {})
        return any(pin["use"] not in ("POWER", "GROUND") for pin in pins.values())

    unknown = sorted({master for master in def_cells.values() if master not in masters})
    report.check(not unknown, f"netlist: every DEF master found in the cell and bank LEF" + (f", unknown {unknown[:5]}" if unknown else ""))

    logic = {name: master for name, master in def_cells.items() if signal_pins(master)}
    instances, ports = verilog_instances(directory / "bcr.v")
    signal_ports = {name for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    report.check(instances == logic,
                 f"netlist bcr.v: {len(instances)} instances, DEF {len(logic)} with a signal pin, same names and cells"
                 + ("" if instances == logic else f", differ {sorted(set(instances) ^ set(logic))[:5]}"))
    report.check(ports == signal_ports, f"netlist bcr.v: {len(ports)} ports, DEF {len(signal_ports)} signal pins")

    every, _ = verilog_instances(directory / "bcr_lvs.v")
    report.check(every == def_cells,
                 f"netlist bcr_lvs.v: {len(every)} instances, DEF {len(def_cells)}, same names and cells"
                 + ("" if every == def_cells else f", differ {sorted(set(every) ^ set(def_cells))[:5]}"))
    text = (directory / "bcr_lvs.v").read_text()
    report.check(".VPWR(VDD)" in text.replace(" ", "") and ".VGND(VSS)" in text.replace(" ", ""),
                 "netlist bcr_lvs.v: cell supplies joined to VDD and VSS")


# SPEF
def spef_summary(path):
    nets, names, total, unit = set(), {}, 0.0, 1.0
    mapping = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                mapping = True
            elif mapping and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                mapping = False
                _, key, cap = line.split()[:3]
                nets.add(unescape(names.get(key, key)))
                total += float(cap)
            elif line.startswith("*PORTS"):
                mapping = False
    return nets, total * unit


def check_spef(report, directory, corners, layout):
    caps = {}
    for corner in corners:
        nets, total = spef_summary(directory / f"bcr_{corner}.spef")
        caps[corner] = total
        expected = layout["extracted_nets"]
        report.check(nets == expected,
                     f"spef {corner}: {len(nets)} nets, the DEF's routed and port-only nets ({len(expected)}), {total:.1f} pF in all"
                     + ("" if nets == expected else f", differ {sorted(nets ^ expected)[:5]}"))
    order = sorted(caps, key=caps.get)
    expected = ["ff_n40C_1v95", "tt_025C_1v80", "ss_100C_1v60"]
    expected = [corner for corner in expected if corner in caps]
    report.check(order == expected, f"spef: capacitance rises from fast to slow rules ({', '.join(order)})")


# HOLD BUFFERS
def physical_only(name, cell):
    return (cell["class"] in ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST")
            or re.search(r"__(fill|decap|tap)", name) is not None)


def check_hold_report(report, directory, layout, masters):
    path = directory / "hold_buffers.rpt"
    rows = {}
    summary = None
    for line in path.read_text().splitlines():
        if line.startswith("# ") and "hold buffers" in line:
            summary = line
        elif line and not line.startswith("#") and not line.startswith("instance"):
            name, cell, area, x, y = line.split()
            rows[name] = (cell, round(float(x) * DBU), round(float(y) * DBU))
    placed = {name: (master, *location) for name, (master, location) in layout["components"].items()
              if re.fullmatch(r"hold\d+", name)}
    report.check(rows == placed, f"hold buffers: {len(rows)} in the report, DEF {len(placed)}, same cells and places"
                 + ("" if rows == placed else f", differ {sorted(set(rows) ^ set(placed))[:5]}"))

    def area(master):
        width, height = masters[master]["size"]
        return width * height / DBU / DBU

    cells = sum(area(master) for master, _ in layout["components"].values()
                if master in masters and master != BANK and not physical_only(master, masters[master]))
    hold = sum(area(master) for master, *_ in placed.values())
    share = 100.0 * hold / cells if cells else math.inf
    stated = re.search(r"([\d.]+)% of", summary or "")
    report.check(stated is not None and abs(float(stated.group(1)) - share) < 0.01,
                 f"hold buffers: {share:.2f}% of {cells:.1f} um2 from the DEF, report: {summary[2:] if summary else 'no summary'}")


# SCAN CHAINS
def check_scan_listing(report, directory):
    instances, _ = verilog_instances(directory / "bcr.v")
    flops, latches, missing = {}, 0, []
    for line in (directory / "scan_chains.tsv").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, _, instance, _ = line.split("\t")
        cell = instances.get(instance)
        if cell is None:
            missing.append(instance)
        elif cell.startswith("sky130_fd_sc_hd__dlxtn"):
            latches += 1
        else:
            flops[chain] = flops.get(chain, 0) + 1
    lengths = sorted(flops.values()) or [0]
    report.check(len(flops) == 8 and lengths[-1] - lengths[0] <= 1 and not missing,
                 f"scan chains: {len(flops)} chains of {lengths[0]} to {lengths[-1]} flops and {latches} lock-up latches, "
                 f"{len(missing)} cells missing from bcr.v" + (f" ({missing[:3]})" if missing else ""))


# SOURCE
def file_digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            value.update(block)
    return value.hexdigest()


def check_source(report, directory, def_path, gds_path):
    listed = {}
    for line in (directory / "source.txt").read_text().splitlines():
        kind, path, digest = line.split()
        listed[kind] = (path, digest)
    report.add("views", f"made from {listed['odb'][0]}")
    report.check(listed["def"][1] == file_digest(def_path),
                 f"source: {def_path} is the DEF of that database ({listed['def'][0]})")
    report.check(listed["gds"][1] == file_digest(gds_path) == file_digest(directory / "bcr.gds"),
                 f"source: bcr.gds equals {gds_path}, the GDS of that database")


# TIMING VIEWS
# Each output has an early and a late clock-to-output arc. The early one
# is the group with an sdf_cond.
def liberty_arcs(path):
    text = pathlib.Path(path).read_text()
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = brace_block(text, match.start())
        found = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = brace_block(body, timing.start())
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {name: float(value) for name, value in
                      re.findall(r'(\w+)\(\w+\)\s*\{\s*values\(\s*"\s*([-\d.eE+]+)', group)}
            found.append({"related": related.group(1) if related else None,
                          "type": kind.group(1) if kind else None,
                          "early": "sdf_cond" in group, "tables": tables})
        arcs[match.group(1)] = found
    return arcs


def liberty_periods(path):
    text = pathlib.Path(path).read_text()
    periods = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = brace_block(text, match.start())
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = brace_block(body, timing.start())
            if re.search(r"timing_type\s*:\s*minimum_period\s*;", group):
                periods[match.group(1)] = [float(value) for value in
                                           re.findall(r'_constraint\(\w+\)\s*\{\s*values\("\s*([-\d.eE+]+)', group)]
    return periods


# Each clock pin's minimum_period must lie within its clock's period, equal
# the open timer's figure for the clock's worst same-edge register path, and
# be no shorter than twice the half period that a half-cycle path needs.
def check_periods(report, view, figures, mode, corner):
    stated = liberty_periods(view)
    timed = {key[1]: value for key, value in figures.items() if isinstance(key, tuple) and key[0] == "period"}
    for port in sorted(set(stated) | set(timed)):
        values, figure = stated.get(port, []), timed.get(port)
        if figure is None or len(values) != 2:
            report.check(False, f"liberty {mode} {corner}: {port} minimum_period {values or 'missing'}, "
                                f"open timer {'none' if figure is None else f'{figure[2]:.3f} ns'}")
            continue
        clock, period, least, start, end, half, half_start, half_end = figure
        worst = max(values)
        tolerance = max(TOLERANCE_NS, TOLERANCE_SHARE * least)
        within = worst <= period
        agrees = start != "none" and all(abs(value - least) <= tolerance for value in values)
        covers = half <= min(values) + tolerance
        report.check(within and agrees and covers,
                     f"liberty {mode} {corner}: {port} minimum_period {worst:.3f} ns, "
                     f"{'at most' if within else 'above'} the {period:g} ns period of {clock}; the open timer gives "
                     f"{least:.3f} ns for its worst same-edge register path, {start} to {end}, "
                     + (f"and {half:.3f} ns for its worst half-cycle path, {half_start} to {half_end}"
                        if half_start != "none" else "and it has no half-cycle path"))


def run_tool(command, script, environment, log_path):
    command = command + [str(SCRIPTS / script)]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def read_figures(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "unannotated":
            figures["unannotated"] = int(fields[1])
        elif fields[0] == "period":
            _, port, clock, period, least, start, end, half, half_start, half_end = fields
            figures[("period", port)] = (clock, float(period), float(least), start, end,
                                         float(half), half_start, half_end)
        elif fields[0] == "pin":
            _, port, clock, edge, early, late = fields
            figures[("pin", port, clock, edge)] = None if early == "none" else (float(early), float(late))
        else:
            kind, port, clock, edge, value = fields
            figures[(kind, port, clock, edge)] = None if value == "none" else float(value)
    return figures


def check_forwarded_clock(report, path, figures, corner):
    if not path.exists():
        report.check(False, f"clocks {corner}: {path.name} is missing")
        return
    stated = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[:2] == ["clk_adc", "pin"]:
            stated[fields[2]] = (float(fields[4]), float(fields[6]))
    faults, shown = [], []
    for edge in ("rise", "fall"):
        ours, theirs = figures.get(("pin", "clk_adc", "clk_adc_out", edge)), stated.get(edge)
        if ours is None or theirs is None:
            faults.append(f"{edge}: report {theirs}, timer {ours}")
            continue
        shown.append(f"{edge} {theirs[1]:.3f} ns")
        if any(abs(a - b) > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(b)) for a, b in zip(ours, theirs)):
            faults.append(f"{edge}: report {theirs}, timer {ours}")
    report.check(not faults, f"clocks {corner}: clk_adc pin {', '.join(shown)} after clk_core, as the open timer gives"
                 + (f"; {'; '.join(faults)}" if faults else ""))


def check_timing(report, directory, work, corners, threads):
    for mode, ports in PORTS.items():
        for corner, libs in corners.items():
            view = directory / f"bcr_{mode}_{corner}.lib"
            if not view.exists():
                report.check(False, f"liberty {mode} {corner}: {view.name} is missing")
                continue
            figures_path = work / f"ports_{mode}_{corner}.txt"
            code = run_tool(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit"], "handoff_port_timing.tcl", {
                "LIBS": libs, "MODE": mode, "WORK": str(work),
                "NETLIST": str(directory / "bcr.v"), "SDC": str(directory / f"bcr_{mode}.sdc"),
                "SPEF": str(directory / f"bcr_{corner}.spef"), "FIGURES": str(figures_path),
                "PORTS": " ".join(f"{direction} {{{port}}} {clock}" for direction, port, clock in ports),
            }, work / f"ports_{mode}_{corner}.log")
            if code != 0 or not figures_path.exists():
                report.check(False, f"liberty {mode} {corner}: the timer stopped, see {work.name}/ports_{mode}_{corner}.log")
                continue
            figures = read_figures(figures_path)
            if mode == "func":
                report.check(figures["unannotated"] == 0,
                             f"spef {corner}: {figures['unannotated']} driven nets without parasitics in the timer")
            arcs = liberty_arcs(view)
            worst, faults, compared = 0.0, [], 0
            for direction, port, clock in ports:
                pin_arcs = [arc for arc in arcs.get(port, []) if arc["related"] == clock]
                wanted = [("setup", "setup_rising", False), ("hold", "hold_rising", False)] if direction == "in" else \
                         [("late", "rising_edge", False), ("early", "rising_edge", True)]
                for kind, timing_type, early in wanted:
                    matching = [arc for arc in pin_arcs if arc["type"] == timing_type and arc["early"] == early]
                    for edge in ("rise", "fall"):
                        table = f"{edge}_constraint" if direction == "in" else f"cell_{edge}"
                        ours = figures.get((kind, port, clock, edge))
                        theirs = matching[0]["tables"].get(table) if len(matching) == 1 else None
                        if ours is None or theirs is None:
                            faults.append(f"{port} {kind} {edge}: view {theirs}, timer {ours}")
                            continue
                        compared += 1
                        difference = abs(ours - theirs)
                        worst = max(worst, difference)
                        if difference > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(theirs)):
                            faults.append(f"{port} {kind} {edge}: view {theirs:.4f}, timer {ours:.4f} ns")
            check_periods(report, view, figures, mode, corner)
            if mode == "func":
                check_forwarded_clock(report, directory / f"clocks_{corner}.txt", figures, corner)
            report.check(not faults,
                         f"liberty {mode} {corner}: {compared} figures at {len(ports)} ports within {worst * 1000:.1f} ps of the routed block"
                         + (f"; {'; '.join(faults[:3])}" if faults else ""))

    report.add("note", "liberty: arcs are compared at zero slew and zero external load, with no clock uncertainty, "
               f"as the views are written; tolerance {TOLERANCE_NS * 1000:.0f} ps or {TOLERANCE_SHARE:.1%}, the larger")


# CONSTRAINTS
def constraint_lines(path):
    lines = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REGISTER", line)
        line = re.sub(r" -library \S+", "", line)
        line = re.sub(r"get_lib_cells \{[^/}]*/", "get_lib_cells {*/", line)
        lines[line] = lines.get(line, 0) + 1
    return {line: 1 for line in lines}


def reference_pins(path):
    pins = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]",
                                 pathlib.Path(path).read_text()):
        pins.setdefault(clock, set()).add(pin)
    return {clock: sorted(names) for clock, names in pins.items()}


def check_constraints(report, directory, work, corners, constraints, lefs, threads):
    sdc_corners = [corner for corner in SDC_CORNERS if corner in corners]
    environment = {"CORNERS": " ".join(sdc_corners), "NETLIST": str(directory / "bcr.v"), "LEFS": " ".join(lefs)}
    for corner in sdc_corners:
        environment[f"LIBS_{corner}"] = corners[corner]
        environment[f"SPEF_{corner}"] = str(directory / f"bcr_{corner}.spef")
    for mode in PORTS:
        flat = directory / f"bcr_{mode}.sdc"
        sourced = [line for line in flat.read_text().splitlines() if re.match(r"\s*source\s", line)]
        report.check(not sourced, f"sdc {mode}: {len(sourced)} sourced files in the flat constraints")
        results = {}
        for kind, path in (("sources", constraints / f"bcr_{mode}.sdc"), ("flat", flat)):
            figures = work / f"clocks_{mode}_{kind}.txt"
            written = work / f"written_{mode}_{kind}.sdc"
            log = work / f"clocks_{mode}_{kind}.log"
            code = run_tool(["openroad", "-no_init", "-threads", str(threads), "-exit"], "handoff_clock_set.tcl",
                            {**environment, "SDC": str(path.resolve()), "FIGURES": str(figures), "WRITTEN": str(written)},
                            log)
            if code != 0 or not figures.exists() or not written.exists():
                report.check(False, f"sdc {mode} {kind}: the timer stopped, see {work.name}/{log.name}")
                continue
            reading = log.read_text().split("begin constraints", 1)[-1].split("end constraints", 1)[0]
            complaints = [line for line in reading.splitlines() if re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line)]
            if kind == "flat":
                report.check(not complaints, f"sdc {mode}: flat constraints read with {len(complaints)} warnings or errors"
                             + (f", first: {complaints[0].strip()}" if complaints else ""))
            results[kind] = (figures.read_text().splitlines(), written)
        if len(results) < 2:
            continue
        clocks = {kind: [line for line in lines if line.startswith("clock ")] for kind, (lines, _) in results.items()}
        report.check(clocks["flat"] == clocks["sources"] and bool(clocks["flat"]),
                     f"sdc {mode}: same {len(clocks['flat'])} clocks as the sources, with periods, waveforms and sources "
                     f"({', '.join(line.split()[1] for line in clocks['flat'])})")

        # The open timer flattens the sources itself. Its copy must hold the
        # same commands, apart from the register chosen as the budgets'
        # reference, which the timers may pick differently.
        ours, theirs = constraint_lines(flat), constraint_lines(results["sources"][1])
        only_ours, only_theirs = sorted(set(ours) - set(theirs)), sorted(set(theirs) - set(ours))
        report.check(not only_ours and not only_theirs,
                     f"sdc {mode}: {len(ours)} commands, the same as the open timer's flattening of the sources"
                     + (f"; only flat: {only_ours[:2]}" if only_ours else "") + (f"; only sources: {only_theirs[:2]}" if only_theirs else ""))
        chosen = {line.split()[1]: line.split()[2] for line in results["sources"][0] if line.startswith("reference ")}
        for clock, pins in sorted(reference_pins(flat).items()):
            report.add("note", f"sdc {mode}: {clock} budgets refer to {', '.join(pins)}; the open timer picks {chosen.get(clock, 'none')}")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against their sources")
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--corner", action="append", default=[], help="NAME=LIBERTY FILES")
    parser.add_argument("--constraints", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    directory = arguments.dir
    work = directory / "check"
    work.mkdir(parents=True, exist_ok=True)
    corners = dict(entry.split("=", 1) for entry in arguments.corner)
    report = Report()
    report.add("views", f"{directory} against {arguments.def_path}")

    layout = read_def(arguments.def_path)
    masters = {**read_lef_macros(arguments.cell_lef), **read_lef_macros(arguments.bank_lef)}

    lefs = [arguments.tech_lef, arguments.cell_lef, arguments.bank_lef]
    checks = [
        ("source", lambda: check_source(report, directory, arguments.def_path, arguments.gds)),
        ("lef", lambda: check_lef(report, directory / "bcr.lef", layout)),
        ("gds", lambda: check_gds(report, directory / "bcr.gds", layout)),
        ("netlist", lambda: check_netlists(report, directory, layout, masters)),
        ("spef", lambda: check_spef(report, directory, corners, layout)),
        ("hold buffers", lambda: check_hold_report(report, directory, layout, masters)),
        ("scan chains", lambda: check_scan_listing(report, directory)),
        ("liberty", lambda: check_timing(report, directory, work, corners, arguments.threads)),
        ("sdc", lambda: check_constraints(report, directory, work, corners, arguments.constraints, lefs, arguments.threads)),
    ]

    # A check that can't run fails, and the others go on.
    for name, check in checks:
        try:
            check()
        except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
            report.check(False, f"{name}: could not be checked ({type(error).__name__}: {error})")

    report.add("unchecked", "gds: layers other than the pins, which sign-off's DRC and LVS judge")
    report.add("unchecked", "bcr_lvs.v: connections against the layout, which sign-off's LVS judges")
    report.add("unchecked", "lef: antenna figures of the pins")
    report.add("unchecked", "liberty: pin capacitance, clock-tree and pulse-width arcs, and the reset arcs")
    report.add("unchecked", "spef: values of single nets beyond the timer's use of them")

    verdict = "handoff-check: every view matches its source" if report.failures == 0 else \
        f"handoff-check: {report.failures} mismatches"
    report.add("result", verdict)
    (directory / "check.txt").write_text("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
