#!/usr/bin/env python3
"""Cones that a functional ECO changes, found by comparing two synthesized netlists register by
register, and the edit list that the layout's ECO stage sources."""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

# SIMULATION
# Every leaf (input port, register or macro output) gets the same random
# word in both netlists, chosen by its name. The word is cut into blocks of
# different densities of ones, so that comparators and saturation tests
# that random halves seldom reach are also seen switching.
BLOCK_BITS = 1024
DENSITIES = [(0, 1), (0, 1), (0, 1), (0, 1), (3, 1), (3, 0), (6, 1), (6, 0)]
WIDTH = BLOCK_BITS * len(DENSITIES)
ONES = (1 << WIDTH) - 1

CONTROL_PINS = {"RESET_B", "SET_B"}

# The function is compared with scan off, as the equivalence checks do.
HELD_LOW = {"port scan_en"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


def leaf_word(name):
    if name in HELD_LOW:
        return 0
    draw = random.Random(hashlib.sha256(name.encode()).digest())
    word = 0
    for index, (depth, kind) in enumerate(DENSITIES):
        block = draw.getrandbits(BLOCK_BITS)
        for _ in range(depth):
            other = draw.getrandbits(BLOCK_BITS)
            block = block & other if kind else block | other
        word |= block << (index * BLOCK_BITS)
    return word


# LIBERTY
def read_liberty(paths):
    """{cell: {"functions": {pin: text}, "clocks": set, "sequential": bool}}"""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            if cell is None:
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                if match:
                    cell = cells.setdefault(match[1], {"functions": {}, "clocks": set(), "sequential": False})
                    cell_depth = depth
            elif depth == cell_depth + 1:
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                if match:
                    pin, pin_depth = match[1], depth
                elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                    cell["sequential"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'(function|clock)\s*:\s*"?([^";]*)"?\s*;', text)
                if match and match[1] == "function":
                    cell["functions"][pin] = match[2]
                elif match and match[2] == "true":
                    cell["clocks"].add(pin)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&*|+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        parts = [exclusive()]
        while peek() in ("|", "+"):
            take()
            parts.append(exclusive())
        return "(" + " | ".join(parts) + ")"

    def exclusive():
        parts = [both()]
        while peek() == "^":
            take()
            parts.append(both())
        return "(" + " ^ ".join(parts) + ")"

    def both():
        parts = [factor()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            parts.append(factor())
        return "(" + " & ".join(parts) + ")"

    def factor():
        if peek() == "!":
            take()
            return f"({factor()} ^ ONES)"
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "ONES"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"({value} ^ ONES)"
        return value

    body = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return eval(f"lambda pins: {body}", {"ONES": ONES})


# NETLIST
class Netlist:
    def __init__(self, path, liberty, lib_paths):
        with tempfile.TemporaryDirectory() as folder:
            target = Path(folder) / "netlist.json"
            reads = "; ".join(f"read_liberty -lib {lib}" for lib in lib_paths)
            subprocess.run(["yosys", "-q", "-p", f"{reads}; read_verilog {path}; write_json {target}"],
                           check=True, env=dict(os.environ, TMPDIR="/tmp"))
            module = json.loads(target.read_text())["modules"]
        tops = [name for name, body in module.items() if body.get("cells")]
        if len(tops) != 1:
            fail(f"{path}: expected one module with cells, found {', '.join(tops) or 'none'}")
        top = module[tops[0]]
        self.path = path
        self.cells = top["cells"]
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        for name, port in top["ports"].items():
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index + offset}]"
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label)
                else:
                    self.outputs[label] = bit
        self.net_names = {}
        for name, net in top["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and not net.get("hide_name") and bit not in self.net_names:
                    self.net_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        for name, cell in self.cells.items():
            kind = liberty.get(cell["type"])
            if kind is None:
                fail(f"{path}: no Liberty for cell {cell['type']} of {name}")
            for pin, direction, bit in self.pins(name):
                if direction == "output":
                    self.drivers[bit] = ("cell", name, pin)
                else:
                    self.loads[bit].append((name, pin))
        self.liberty = liberty
        self.kinds = {}

    def pins(self, name):
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    fail(f"{self.path}: constant {bit} on {name}/{pin}")
                yield (pin if len(bits) == 1 else f"{pin}[{index}]"), direction, bit

    def kind(self, name):
        """gate, tie, sequential or macro"""
        if name not in self.kinds:
            self.kinds[name] = self.find_kind(name)
        return self.kinds[name]

    def find_kind(self, name):
        cell = self.cells[name]
        library = self.liberty[cell["type"]]
        if library["sequential"]:
            return "sequential"
        outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        if outputs and all(pin in library["functions"] for pin in outputs):
            functions = {library["functions"][pin] for pin in outputs}
            return "tie" if functions <= {"0", "1"} else "gate"
        return "macro"


def register_key(name):
    """A register's RTL name, without the suffix that gives its cell kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def cell_family(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


class Signatures:
    """Words of every net, from the leaves through the gates."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.words = {}

    def leaf(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            fail(f"{self.netlist.path}: net {self.netlist.net_names.get(bit, bit)} has no driver")
        if driver[0] == "port":
            return f"port {driver[1]}"
        _, name, pin = driver
        kind = self.netlist.kind(name)
        if kind == "tie":
            return "constant " + self.netlist.liberty[self.netlist.cells[name]["type"]]["functions"][pin]
        if kind in ("sequential", "macro"):
            return f"cell {register_key(name)} {pin}"
        return None

    def word(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.words[current] = {"constant 0": 0, "constant 1": ONES}.get(leaf) if leaf.startswith("constant") \
                    else leaf_word(leaf)
                stack.pop()
                continue
            _, name, pin = self.netlist.drivers[current]
            inputs = {input_pin: input_bit for input_pin, direction, input_bit in self.netlist.pins(name)
                      if direction == "input"}
            waiting = [input_bit for input_bit in inputs.values() if input_bit not in self.words]
            if waiting:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: a loop through {name}")
                stack.extend(waiting)
                continue
            cell_type = self.netlist.cells[name]["type"]
            function = self.functions.setdefault((cell_type, pin), compile_function(
                self.netlist.liberty[cell_type]["functions"][pin]))
            self.words[current] = function({input_pin: self.words[input_bit] for input_pin, input_bit in inputs.items()})
            stack.pop()
        return self.words[bit]


def endpoints(netlist):
    """{key: (instance, cell type, {pin: bit})} for registers, clock gates, latches and macros."""
    found = {}
    for name in netlist.cells:
        if netlist.kind(name) in ("sequential", "macro"):
            key = register_key(name)
            if key in found:
                fail(f"{netlist.path}: two registers named {key}")
            inputs = {pin: bit for pin, direction, bit in netlist.pins(name) if direction == "input"}
            found[key] = (name, netlist.cells[name]["type"], inputs)
    return found


# PROOF
# The cones of both netlists are written as logic networks whose inputs are
# the leaves and whose outputs are the compared pins, both named alike, and
# ABC's combinational check compares them. A refuted output is set aside
# and the check runs again, until the rest is proved.
def truth_rows(function, pins):
    columns = {pin: sum(1 << row for row in range(1 << len(pins)) if row >> index & 1) for index, pin in enumerate(pins)}
    table = function(columns)
    return [row for row in range(1 << len(pins)) if table >> row & 1]


def write_network(netlist, words, points, leaves, path):
    lines = [".model cones", ".inputs " + " ".join(leaves.values()),
             ".outputs " + " ".join(f"o{index}" for index in range(len(points))),
             ".names one", "1", ".names zero"]

    def net(bit):
        leaf = words.leaf(bit)
        if leaf is None:
            return f"n{bit}"
        if leaf.startswith("constant"):
            return "one" if leaf.endswith("1") else "zero"
        return leaves[leaf]

    done = set()
    stack = [bit for bit in points]
    while stack:
        bit = stack.pop()
        if bit in done or words.leaf(bit) is not None:
            continue
        done.add(bit)
        _, name, pin = netlist.drivers[bit]
        cell_type = netlist.cells[name]["type"]
        inputs = {input_pin: input_bit for input_pin, direction, input_bit in netlist.pins(name) if direction == "input"}
        text = netlist.liberty[cell_type]["functions"][pin]
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
        lines.append(".names " + " ".join(net(inputs[input_pin]) for input_pin in pins) + f" n{bit}")
        for row in truth_rows(words.functions.setdefault((cell_type, pin), compile_function(text)), pins):
            lines.append("".join(str(row >> index & 1) for index in range(len(pins))) + " 1")
        stack += inputs.values()
    for index, bit in enumerate(points):
        lines += [f".names {net(bit)} o{index}", "1 1"]
    Path(path).write_text("\n".join(lines + [".end"]) + "\n")


def refuted(points, before, after, old_words, new_words):
    leaves = set()
    for netlist, words in ((before, old_words), (after, new_words)):
        for bit in netlist.drivers:
            leaf = words.leaf(bit)
            if leaf is not None and not leaf.startswith("constant"):
                leaves.add(leaf)
    leaves = {leaf: f"i{index}" for index, leaf in enumerate(sorted(leaves))}
    found = set()
    remaining = sorted(points, key=lambda point: (point[0] or "", point[1]))
    with tempfile.TemporaryDirectory() as folder:
        for _ in range(200):
            write_network(before, old_words, [points[point][0] for point in remaining], leaves, f"{folder}/before.blif")
            write_network(after, new_words, [points[point][1] for point in remaining], leaves, f"{folder}/after.blif")
            result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 -C 100000 {folder}/before.blif {folder}/after.blif"],
                                    capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
            if "Networks are equivalent" in result.stdout:
                return found
            failed = re.search(r"Verification failed for at least \d+ outputs?:\s+((?:o\d+\s*)+)", result.stdout)
            if "NOT EQUIVALENT" not in result.stdout or not failed:
                fail("the equivalence check of the unchanged cones ended without an answer:\n" + result.stdout[-2000:])
            refuted_now = {remaining[int(name[1:])] for name in failed[1].split()}
            found |= refuted_now
            remaining = [point for point in remaining if point not in refuted_now]
    fail("the equivalence check of the unchanged cones refuted too many outputs")


# EDIT LIST
def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) or not text else text


def new_name(prefix, name):
    match = re.fullmatch(r"_(\d+)_", name)
    return f"eco1_{prefix}{match[1]}" if match else f"eco1_{prefix}_" + re.sub(r"[^\w.\[\]]", "_", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="synthesized netlist of the frozen design")
    parser.add_argument("--after", required=True, type=Path, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--listing", type=Path, help="scan chain listing of the frozen layout")
    parser.add_argument("--listing-out", type=Path, help="the listing without the removed registers")
    parser.add_argument("--edits", required=True, type=Path, help="Tcl edit list to write")
    parser.add_argument("--summary", required=True, type=Path, help="text summary to write")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    before = Netlist(args.before, liberty, args.liberty)
    after = Netlist(args.after, liberty, args.liberty)
    functions = {}
    old_words = Signatures(before, functions)
    new_words = Signatures(after, functions)

    # REGISTERS AND PORTS
    old_ends, new_ends = endpoints(before), endpoints(after)
    removed = sorted(old_ends.keys() - new_ends.keys())
    added = sorted(new_ends.keys() - old_ends.keys())
    if set(before.outputs) != set(after.outputs):
        fail("the output ports differ")
    for key in added + removed:
        name = (new_ends.get(key) or old_ends[key])[0]
        netlist = after if key in new_ends else before
        if netlist.kind(name) == "macro":
            fail(f"macro {key} is added or removed, which the ECO stage cannot do")
    compared = {}
    for key in sorted(old_ends.keys() & new_ends.keys()):
        old_name, old_type, old_pins = old_ends[key]
        new_name_, new_type, new_pins = new_ends[key]
        if before.kind(old_name) == "macro" or after.kind(new_name_) == "macro":
            if old_type != new_type:
                fail(f"macro {key} changes from {old_type} to {new_type}")
        elif cell_family(old_type) != cell_family(new_type):
            fail(f"register {key} changes its cell from {old_type} to {new_type}, which the ECO stage cannot do")
        if old_pins.keys() != new_pins.keys():
            fail(f"{key} has pins {sorted(old_pins)} before and {sorted(new_pins)} after")
        for pin in sorted(new_pins):
            compared[(key, pin)] = (old_pins[pin], new_pins[pin])
    for port in sorted(after.outputs):
        compared[(None, port)] = (before.outputs[port], after.outputs[port])

    # The words tell most changed cones apart, but with the trigger
    # reference's gain one bit of the trigger delay differed only near a
    # saturation edge, which 8,192 words missed. Every cone that the words
    # call unchanged is therefore proved so, and each that the proof refutes
    # counts as changed.
    differs = {point for point, (old_bit, new_bit) in compared.items()
               if old_words.word(old_bit) != new_words.word(new_bit)}
    differs |= refuted({point: bits for point, bits in compared.items() if point not in differs},
                       before, after, old_words, new_words)

    changed = {}
    outputs = []
    for key, pin in sorted(differs, key=lambda point: (point[0] or "", point[1])):
        if key is None:
            outputs.append(pin)
            continue
        cell_type = new_ends[key][1]
        if pin in CONTROL_PINS or pin in liberty[cell_type]["clocks"]:
            fail(f"{key}: the clock or reset on {pin} changes, which the ECO stage cannot do")
        changed.setdefault(key, []).append(pin)

    # CONES
    # Each changed input is fed by a copy of its whole cone in the new
    # netlist, back to register and macro outputs, input ports and ties.
    roots = []
    for key, pins in changed.items():
        roots += [(old_ends[key][0], pin, new_ends[key][2][pin]) for pin in pins]
    for key in added:
        name, cell_type, pins = new_ends[key]
        roots += [(name, pin, bit) for pin, bit in sorted(pins.items())
                  if pin not in CONTROL_PINS and pin not in liberty[cell_type]["clocks"]]
    roots += [(None, port, after.outputs[port]) for port in outputs]

    cone = set()
    stack = [bit for _, _, bit in roots]
    while stack:
        bit = stack.pop()
        if new_words.leaf(bit) is not None:
            continue
        _, name, _ = after.drivers[bit]
        if name in cone:
            continue
        cone.add(name)
        stack += [input_bit for _, direction, input_bit in after.pins(name) if direction == "input"]

    def source(bit):
        """How the layout finds the net of a new-netlist net."""
        leaf = new_words.leaf(bit)
        if leaf is None:
            return f"net {tcl_word(new_name('n', after.net_names.get(bit, f'_{bit}_')))}"
        if leaf.startswith("constant"):
            return f"tie {leaf.split()[1]}"
        if leaf.startswith("port"):
            return f"port {tcl_word(leaf.split(' ', 1)[1])}"
        _, name, pin = after.drivers[bit]
        key = register_key(name)
        instance = old_ends[key][0] if key in old_ends else name
        return f"pin {tcl_word(instance)} {tcl_word(pin)}"

    lines = [f"# generated by scripts/eco_cones.py from {args.before} and {args.after}"]
    for key in removed:
        lines.append(f"eco_remove {tcl_word(old_ends[key][0])}")
    for key in added:
        name, cell_type, _ = new_ends[key]
        lines.append(f"eco_cell {tcl_word(name)} {cell_type}")
    for name in sorted(cone):
        lines.append(f"eco_cell {tcl_word(new_name('c', name))} {after.cells[name]['type']}")
    for key in added:
        name, cell_type, pins = new_ends[key]
        for pin, direction, bit in after.pins(name):
            if direction == "output" and (after.loads.get(bit) or bit in after.outputs.values()):
                lines.append(f"eco_connect {tcl_word(name)} {tcl_word(pin)} {{net {tcl_word(after.net_names.get(bit, name + '_' + pin))}}}")
    for name in sorted(cone):
        for pin, direction, bit in after.pins(name):
            if direction == "output" and (after.loads.get(bit) or bit in after.outputs.values()):
                lines.append(f"eco_connect {tcl_word(new_name('c', name))} {tcl_word(pin)} {{{source(bit)}}}")
    for name in sorted(cone):
        for pin, direction, bit in after.pins(name):
            if direction == "input":
                lines.append(f"eco_connect {tcl_word(new_name('c', name))} {tcl_word(pin)} {{{source(bit)}}}")
    for instance, pin, bit in roots:
        if instance is None:
            lines.append(f"eco_output {tcl_word(pin)} {{{source(bit)}}}")
        elif register_key(instance) in old_ends:
            lines.append(f"eco_endpoint {tcl_word(instance)} {tcl_word(pin)} {{{source(bit)}}}")
        else:
            lines.append(f"eco_connect {tcl_word(instance)} {tcl_word(pin)} {{{source(bit)}}}")

    # A new register takes each clock, reset and set from the nearest
    # unchanged register whose pin has the same function in the new netlist.
    for key in added:
        name, cell_type, pins = new_ends[key]
        for pin, bit in sorted(pins.items()):
            if pin not in CONTROL_PINS and pin not in liberty[cell_type]["clocks"]:
                continue
            word = new_words.word(bit)
            peers = [old_ends[other][0] for other, (other_name, other_type, other_pins) in new_ends.items()
                     if other in old_ends and pin in other_pins and new_words.word(other_pins[pin]) == word]
            if not peers:
                fail(f"no unchanged register shares {pin} of {key}")
            lines.append(f"eco_share {tcl_word(name)} {pin} {{{' '.join(tcl_word(peer) for peer in sorted(peers))}}}")
    args.edits.write_text("\n".join(lines) + "\n")

    # SCAN LISTING
    # Removed registers leave their chains, and the positions close up. A
    # lock-up latch keeps the position of the flop after it.
    if args.listing and args.listing_out:
        gone = {old_ends[key][0] for key in removed}
        text = [f"# generated by scripts/eco_cones.py from {args.listing}, without the registers that the ECO removes"]
        position = {}
        for line in args.listing.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            chain, _, instance, domain = line.split("\t")
            if instance in gone:
                continue
            text.append(f"{chain}\t{position.get(chain, 0)}\t{instance}\t{domain}")
            if not domain.startswith("lock-up latch"):
                position[chain] = position.get(chain, 0) + 1
        args.listing_out.write_text("\n".join(text) + "\n")

    # SUMMARY
    summary = [
        f"registers before {len(old_ends)}, after {len(new_ends)}",
        f"registers changed {len(changed)}, added {len(added)}, removed {len(removed)}",
        f"output ports changed {len(outputs)}",
        f"cone cells {len(cone)}",
        "",
    ]
    summary += [f"changed {key}: {' '.join(pins)}" for key, pins in changed.items()]
    summary += [f"added {key}" for key in added]
    summary += [f"removed {key}" for key in removed]
    summary += [f"output {port}" for port in outputs]
    args.summary.write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


if __name__ == "__main__":
    main()
