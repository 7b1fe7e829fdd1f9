#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

TARGET_UTILIZATION = 48.0
ASPECT_RATIO = 1.6
MAX_UTILIZATION = 52.0
MIN_ROW_STACK_UM = 14.0
SITE_WIDTH_UM = 0.46
CHAINS = 8
NORTH_ROW = ["H0", "C2", "C3", "H2"]
SOUTH_ROW = ["C0", "C1", "H1", "C4", "C5"]

# Edge of every port, as the interface document's port table has it.
PORT_EDGES = [
    (r"fwd_word\[\d+\]|fwd_valid", "west"),
    (r"clk_adc|adc_data\[\d+\]|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
    (r"frm_data\[\d+\]|frm_valid|frm_ready|frm_last|frm_error|trig_fsync", "east"),
    (r"reg_req|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]|reg_ack|reg_rdata\[\d+\]", "north"),
    (r"clk_core|rst_core_n|clk_reg|rst_reg_n", "north"),
    (r"VDD|VSS", "west east"),
]

# DEF orientations by their usual names
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# READERS
def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            cells[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "pins": pins,
                "class": kind.group(1) if kind else "CORE",
            }
    return cells


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []
    return sections


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x), float(step_x) / units))
    sections = def_sections(text)

    components = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        location = (float(place.group(2)) / units, float(place.group(3)) / units) if place else None
        components[name] = {"master": master, "at": location, "orient": place.group(4) if place else None,
                            "status": place.group(1) if place else "UNPLACED"}

    pins = {}
    inputs = set()
    for statement in sections["PINS"]:
        name = re.match(r"- (\S+)", statement).group(1)
        if "+ DIRECTION INPUT" in statement:
            inputs.add(name)
        ports = []
        for port in re.split(r"\+ PORT", statement):
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", port)
            if layer and place:
                x, y = float(place.group(1)), float(place.group(2))
                box = [float(v) for v in layer.groups()[1:]]
                ports.append((layer.group(1), (x + box[0]) / units, (y + box[1]) / units,
                              (x + box[2]) / units, (y + box[3]) / units))
        pins[name] = ports

    nets = {}
    for statement in sections["NETS"]:
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])

    supply_layers = collections.defaultdict(set)
    for statement in sections["SPECIALNETS"]:
        name = re.match(r"- (\S+)", statement).group(1)
        for layer, shape in re.findall(r"(?:ROUTED|NEW) (\S+) [1-9]\d* \+ SHAPE (\w+)", statement):
            supply_layers[name].add((layer, shape))
    regions = {}
    for statement in sections["REGIONS"]:
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(2))
        regions[match.group(1)] = [tuple(float(v) / units for v in box) for box in boxes]
    groups = {}
    for statement in sections["GROUPS"]:
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        members = match.group(2).split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", match.group(2))
        groups[match.group(1)] = (members, region.group(1) if region else None)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "inputs": inputs,
            "nets": nets, "supply_layers": supply_layers, "regions": regions, "groups": groups}


# CHECKS
def bank_label(name):
    index = re.search(r"\[(\d+)\\?\]", name)
    if index is None:
        return None
    if re.search("coef", name, re.I):
        return f"C{index.group(1)}"
    if re.search("hist", name, re.I):
        return f"H{index.group(1)}"
    return None


def check_banks(design, cells, settings, core):
    banks = {}
    for name, component in design["components"].items():
        if cells.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            width, height = cells[component["master"]]["size"]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = component["at"]
            banks[bank_label(name) or name] = (x, y, x + width, y + height, ORIENTATION[component["orient"]],
                                               component["status"])
    check(sorted(banks) == sorted(NORTH_ROW + SOUTH_ROW), f"nine banks C0-C5 and H0-H2 found ({', '.join(sorted(banks))})")
    if sorted(banks) != sorted(NORTH_ROW + SOUTH_ROW):
        return banks

    # Rows and orientation
    for label in NORTH_ROW:
        check(banks[label][4] == "MX", f"{label} in the north row is mirrored (MX), read edge south: {banks[label][4]}")
    for label in SOUTH_ROW:
        check(banks[label][4] == "R0", f"{label} in the south row is R0, read edge north: {banks[label][4]}")
    north_bottom = min(banks[label][1] for label in NORTH_ROW)
    south_top = max(banks[label][3] for label in SOUTH_ROW)
    check(north_bottom > south_top, f"north row ({north_bottom:.1f} um) lies above the south row ({south_top:.1f} um)")
    for row in (NORTH_ROW, SOUTH_ROW):
        west_to_east = sorted(row, key=lambda label: banks[label][0])
        check(west_to_east == row, f"row order west to east {' '.join(west_to_east)}")
    for label, bank in banks.items():
        check(bank[5] in ("FIXED", "COVER"), f"{label} is fixed: {bank[5]}")

    # Keep-outs: no row within the halo, and every stack of rows beside a
    # bank at least 14 um across, or none at all
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    row_height = 2.72
    intruders = 0
    for x, y, count, step in design["rows"]:
        ux, uy = x + count * step, y + row_height
        for bank in banks.values():
            if x < bank[2] + halo_x - 1e-3 and ux > bank[0] - halo_x + 1e-3 and y < bank[3] + halo_y - 1e-3 and uy > bank[1] - halo_y + 1e-3:
                intruders += 1
    check(intruders == 0, f"no row within the keep-out of {halo_x:g} x {halo_y:g} um around a bank ({intruders} found)")

    lx, ly, ux, uy = core
    thin = []
    for label, bank in banks.items():
        sides = {"west": bank[0] - lx, "east": ux - bank[2], "south": bank[1] - ly, "north": uy - bank[3]}
        for other in banks.values():
            if other is bank:
                continue
            if other[1] < bank[3] and other[3] > bank[1]:
                if other[2] <= bank[0]:
                    sides["west"] = min(sides["west"], bank[0] - other[2])
                if other[0] >= bank[2]:
                    sides["east"] = min(sides["east"], other[0] - bank[2])
            if other[0] < bank[2] and other[2] > bank[0]:
                if other[3] <= bank[1]:
                    sides["south"] = min(sides["south"], bank[1] - other[3])
                if other[1] >= bank[3]:
                    sides["north"] = min(sides["north"], other[1] - bank[3])
        for side, space in sides.items():
            keep_out = halo_x if side in ("west", "east") else halo_y
            if space > SITE_WIDTH_UM and space - keep_out < MIN_ROW_STACK_UM:
                thin.append(f"{label} {side} {space:.1f} um")
    check(not thin, "no stack of rows under 14 um beside a bank" + (f": {', '.join(thin)}" if thin else ""))

    # Track rule for the top edges
    off_track = [label for label, bank in banks.items() if abs((bank[3] - 0.8) / 6.9 - round((bank[3] - 0.8) / 6.9)) * 6.9 > 0.05]
    check(not off_track, "every top edge 0.8 um above a multiple of 6.9 um" + (f": {off_track}" if off_track else ""))
    return banks


def check_utilization(design, cells, settings, core):
    lx, ly, ux, uy = core
    core_area = (ux - lx) * (uy - ly)
    cell_area = 0.0
    tap_area = 0.0
    bank_area = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            check(False, f"cell {component['master']} has no LEF")
            return
        area = cell["size"][0] * cell["size"][1]
        if cell["class"].startswith("BLOCK"):
            bank_area += area
        elif "WELLTAP" in cell["class"]:
            tap_area += area
        elif "SPACER" not in cell["class"]:
            cell_area += area
    utilization = 100 * (cell_area + bank_area) / core_area
    with_taps = 100 * (cell_area + tap_area + bank_area) / core_area
    print(f"      core {ux - lx:.1f} x {uy - ly:.1f} um, cells {cell_area / 1e6:.3f} mm2, banks {bank_area / 1e6:.3f} mm2")
    print(f"      utilization {utilization:.1f}% with banks, {with_taps:.1f}% with taps too")
    if "CORE_UTILIZATION" in settings:
        check(float(settings["CORE_UTILIZATION"]) == TARGET_UTILIZATION,
              f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']} against {TARGET_UTILIZATION:g}")
    else:
        # Outline fixed from the measured cell area: the core is 1.6:1, and the
        # placed cells and banks fill 48% of it, or a little more once
        # placement has added its buffers, never less.
        area = [float(v) for v in settings.get("CORE_AREA", "0 0 0 0").split()]
        width, height = area[2] - area[0], area[3] - area[1]
        check(height > 0 and abs(width / height - ASPECT_RATIO) <= 0.01,
              f"CORE_AREA {settings.get('CORE_AREA')} is {width:.1f} x {height:.1f} um, "
              f"1.6:1 within 1%")
        check(width - (ux - lx) < 0.92 and height - (uy - ly) < 5.44,
              f"rows fill the core ({ux - lx:.1f} x {uy - ly:.1f} um)")
        check(round(utilization) >= TARGET_UTILIZATION and utilization <= MAX_UTILIZATION,
              f"utilization {utilization:.1f}% is {TARGET_UTILIZATION:g}% or a little more "
              f"(at most {MAX_UTILIZATION:g}%)")


def check_pins(design, banks):
    lx, ly, ux, uy = design["die"]
    wrong = []
    missing = []
    for pattern, edges in PORT_EDGES:
        names = [name for name in design["pins"] if re.fullmatch(pattern, name)]
        if not names:
            missing.append(pattern)
        for name in names:
            for layer, pin_lx, pin_ly, pin_ux, pin_uy in design["pins"][name]:
                edge = {pin_lx <= lx: "west", pin_ux >= ux: "east", pin_ly <= ly: "south",
                        pin_uy >= uy: "north"}.get(True, "inside")
                if edge not in edges.split():
                    wrong.append(f"{name} on {edge}")
    check(not missing, "every port of the port table is in the layout" + (f": {missing}" if missing else ""))
    check(not wrong, "every pin on its edge" + (f": {', '.join(wrong[:10])}" if wrong else ""))
    unmatched = [name for name in design["pins"] if not any(re.fullmatch(p, name) for p, _ in PORT_EDGES)]
    check(not unmatched, "no port outside the port table" + (f": {unmatched[:10]}" if unmatched else ""))

    if all(label in banks for label in ("C2", "C3")) and design["pins"].get("clk_core"):
        _, pin_lx, _, pin_ux, _ = design["pins"]["clk_core"][0]
        x = (pin_lx + pin_ux) / 2
        check(banks["C2"][2] < x < banks["C3"][0],
              f"clk_core at {x:.1f} um enters between C2 and C3 ({banks['C2'][2]:.1f} to {banks['C3'][0]:.1f} um)")


def check_layers(design, settings):
    check(settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
          f"signals route on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, against met1 to met4")
    high = [name for name, ports in design["pins"].items() if name not in ("VDD", "VSS")
            for layer, *_ in ports if layer not in ("met1", "met2", "met3", "met4")]
    check(not high, "signal pins on met1 to met4" + (f": {high[:5]}" if high else ""))
    for net in ("VDD", "VSS"):
        shapes = design["supply_layers"].get(net, set())
        straps = {layer for layer, shape in shapes if shape == "STRIPE"}
        rails = {layer for layer, shape in shapes if shape == "FOLLOWPIN"}
        check(straps == {"met4", "met5"} and rails <= {"met1"},
              f"{net} straps on {' '.join(sorted(straps)) or 'nothing'}, rails on {' '.join(sorted(rails)) or 'nothing'}")
        layers = {layer for layer, *_ in design["pins"].get(net, [])}
        check(layers == {"met5"}, f"{net} fed on met5 ({' '.join(sorted(layers)) or 'no pins'})")


# SCAN CHAINS
def check_chains(design, cells):
    components = design["components"]
    loads = collections.defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin in design["inputs"]:
                    driver[net] = ("PIN", pin)
                continue
            direction = cells[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def master(inst):
        return components[inst]["master"]

    # Buffers, inverters and delay cells that repair may put on a chain
    def is_buffer(inst):
        return re.search(r"__(clk)?(buf|inv|dlygate\w*|dlymetal\w*)_\d+$", master(inst)) is not None

    def output_of(inst):
        pins = cells[master(inst)]["pins"]
        return next(pin_net.get((inst, pin)) for pin, direction in pins.items() if direction == "OUTPUT")

    def clock_root(net):
        for _ in range(200):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            name = master(inst)
            if "GCLK" in cells[name]["pins"]:
                net = pin_net.get((inst, "CLK"))
            elif is_buffer(inst):
                net = pin_net.get((inst, "A"))
            else:
                return inst
        return None

    def behind_gate(net):
        source = driver.get(net)
        return source is not None and source[0] != "PIN" and "GCLK" in cells[master(source[0])]["pins"]

    def scan_out_of(net):
        # The port buffer between the gate and the port is followed.
        for _ in range(4):
            terms = design["nets"].get(net, [])
            ports = [term[1] for term in terms if term[0] == "PIN" and term[1].startswith("scan_out")]
            if ports:
                return ports[0]
            buffers = [inst for inst, pin in loads.get(net, []) if is_buffer(inst)]
            if len(buffers) != 1:
                return None
            net = output_of(buffers[0])
        return None

    def drives_scan_out(inst):
        return scan_out_of(pin_net.get((inst, "X"))) is not None

    def scan_sinks(net):
        found = []
        for inst, pin in loads.get(net, []):
            name = master(inst)
            if pin == "SCD" or (pin == "D" and "__dlxtn_" in name) or (re.search(r"__and2_\d+$", name) and drives_scan_out(inst)):
                found.append((inst, pin))
            elif is_buffer(inst):
                found += scan_sinks(output_of(inst))
        return found

    def reaches(net, port):
        for _ in range(50):
            source = driver.get(net)
            if source is None:
                return False
            if source[0] == "PIN":
                return source[1] == port
            if not is_buffer(source[0]):
                return False
            net = pin_net.get((source[0], "A"))
        return False

    scan_flops = {name for name, c in components.items() if "SCD" in cells[c["master"]]["pins"]}
    visited = set()
    lengths = []
    problems = []
    heads = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        previous = None
        length = 0
        latch = None
        while True:
            sinks = [s for s in scan_sinks(net) if s[0] not in visited or s[1] != "SCD"]
            if len(sinks) != 1:
                problems.append(f"chain {chain} after {previous}: {len(sinks)} scan sinks")
                break
            inst, pin = sinks[0]
            if "__dlxtn_" in master(inst):
                if latch is not None:
                    problems.append(f"chain {chain}: two latches in a row at {inst}")
                    break
                if previous and "first_stage" in previous:
                    problems.append(f"chain {chain}: synchronizer first stage {previous} feeds lock-up latch {inst}")
                latch = inst
                net = pin_net.get((inst, "Q"))
                continue
            if pin != "SCD":
                other = "B" if pin == "A" else "A"
                gated = reaches(pin_net.get((inst, other)), "scan_en")
                output = pin_net.get((inst, "X"))
                ends = scan_out_of(output) == f"scan_out[{chain}]"
                if not (gated and ends):
                    problems.append(f"chain {chain} does not end in an AND with scan_en into scan_out[{chain}]")
                if previous and "first_stage" in previous:
                    problems.append(f"chain {chain} ends on a synchronizer's first stage {previous}")
                break
            domain = clock_root(pin_net.get((inst, "CLK")))
            if previous is None and (latch is not None or domain != "clk_core" or behind_gate(pin_net.get((inst, "CLK")))):
                heads.append(f"chain {chain} starts on {domain}" + (f" behind {latch}" if latch else "")
                             + (f" behind a clock gate at {inst}" if behind_gate(pin_net.get((inst, "CLK"))) else ""))
            if previous is not None:
                previous_domain = clock_root(pin_net.get((previous, "CLK")))
                if domain != previous_domain:
                    if latch is None:
                        problems.append(f"chain {chain}: {previous_domain} to {domain} without a lock-up latch")
                    elif clock_root(pin_net.get((latch, "GATE_N"))) != previous_domain:
                        problems.append(f"chain {chain}: lock-up latch {latch} not on the launching clock")
            visited.add(inst)
            length += 1
            previous = inst
            latch = None
            net = pin_net.get((inst, "Q"))
        lengths.append(length)
    print(f"      chain lengths {lengths}")
    check(not problems, "chains stitched with lock-up latches at every domain hop" + (f": {problems[:5]}" if problems else ""))
    check(not heads, "every chain starts on an ungated clk_core flop with no latch behind its scan_in" + (f": {heads[:5]}" if heads else ""))
    check(lengths and max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")
    check(visited == scan_flops, f"every scan flop on a chain ({len(visited)} of {len(scan_flops)})")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--macro-lef", required=True, help="folder of the bank's run-time LEF")
    parser.add_argument("--banks", type=int, default=9, help="9 for bcr, 0 for the register-file levels")
    args = parser.parse_args()

    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
    lefs = [platform / "sky130_fd_sc_hd_merged.lef"] + sorted(pathlib.Path(args.macro_lef).glob("*.lef"))
    settings = read_config(args.config)
    cells = read_lef(lefs)
    design = read_def(args.def_file)
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 2.72)

    print(f"{args.def_file}")
    check_utilization(design, cells, settings, core)
    if args.banks:
        banks = check_banks(design, cells, settings, core)
    else:
        banks = {}
    check_pins(design, banks)
    check_layers(design, settings)
    check_chains(design, cells)
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
