#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def brace_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ValueError("unbalanced braces")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        start, end = brace_block(text, match.start())
        body = text[start:end]
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {name: [float(value) for value in values.split(",")]
                   for name, values in re.findall(r'(index_\d)\("([^"]+)"\)', body)}
        found[match.group(1)] = {"variables": variables, "indices": indices, "end": end}
    return found


def axis(template, variable):
    for key, name in template["variables"].items():
        if name == variable:
            return template["indices"]["index_" + key[-1]]
    return None


def pins(text):
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        start, end = brace_block(text, match.start())
        yield match.group(1), start, end


def output_groups(text, start, end):
    body = text[start:end]
    for match in re.finditer(r"timing\(\)\s*\{", body):
        group_start, group_end = brace_block(body, match.start())
        group = body[group_start:group_end]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if related and kind and kind.group(1) == "rising_edge":
            yield related.group(1), "sdf_cond" in group, start + group_start, start + group_end


def plan(text):
    known = templates(text)
    clock_slews = {}
    lines = []
    for name, start, end in pins(text):
        body = text[start:end]
        if re.search(r"direction\s*:\s*input", body) and re.search(r"clock\s*:\s*true", body):
            width = re.search(r"min_pulse_width;\s*rise_constraint\((\w+)\)", body)
            if width:
                clock_slews[name] = axis(known[width.group(1)], "related_pin_transition")
            continue
        groups = list(output_groups(text, start, end))
        if not groups:
            continue
        clocks = {clock for clock, _, _, _ in groups}
        if len(clocks) != 1:
            raise ValueError(f"{name}: clock-to-output arcs from {sorted(clocks)}")
        loads, slews = set(), set()
        for _, _, group_start, group_end in groups:
            for template in re.findall(r"\w+\((\w+)\)\s*\{\s*values", text[group_start:group_end]):
                loads.update(axis(known[template], "total_output_net_capacitance") or [])
                slews.update(axis(known[template], "input_net_transition") or [])
        lines.append((name, clocks.pop(), sorted(loads), sorted(slews)))

    output = []
    for clock, slews in sorted(clock_slews.items()):
        output.append(" ".join(["clock", clock] + [repr(value) for value in slews]))
    for name, clock, loads, slews in lines:
        if clock not in clock_slews:
            raise ValueError(f"{name}: no slew axis for clock {clock}")
        missing = [value for value in slews if not any(abs(value - full) < 1e-6 for full in clock_slews[clock])]
        if missing:
            raise ValueError(f"{name}: clock slews {missing} are not on the axis of {clock}")
        output.append(" ".join(["port", name, clock] + [repr(value) for value in loads]))
    return "\n".join(output) + "\n"


def table_text(name, template, rows):
    lines = ",\\\n ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)
    return f"{name}({template}) {{\n values({lines});\n        }}"


def apply(text, plan_text, grid_text, periods_text):
    slews, loads, clocks = {}, {}, {}
    for line in plan_text.splitlines():
        fields = line.split()
        if fields[0] == "clock":
            slews[fields[1]] = fields[2:]
        elif fields[0] == "port":
            clocks[fields[1]] = fields[2]
            loads[fields[1]] = fields[3:]

    figures = {}
    for line in grid_text.splitlines():
        port, kind, edge, row, column, value = line.split()
        figures[(port, kind, edge, int(row), int(column))] = float(value)

    # FULL TEMPLATES
    new_templates = {}
    for port, clock in clocks.items():
        key = (clock, tuple(loads[port]))
        if key not in new_templates:
            new_templates[key] = f"output_table_{len(new_templates) + 1}"
    declarations = []
    for (clock, axis_loads), name in new_templates.items():
        declarations.append(
            f"  lu_table_template({name}) {{\n"
            "    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n"
            f'    index_1("{",".join(slews[clock])}");\n'
            f'    index_2("{",".join(axis_loads)}");\n'
            "  }\n")

    # TABLES
    edits = []
    for name, start, end in pins(text):
        if name not in clocks:
            continue
        template = new_templates[(clocks[name], tuple(loads[name]))]
        for _, early, group_start, group_end in output_groups(text, start, end):
            kind = "early" if early else "late"
            group = text[group_start:group_end]
            for edge in ("rise", "fall"):
                match = re.search(rf"cell_{edge}\(\w+\)\s*\{{", group)
                table_start, table_end = brace_block(group, match.start())
                rows = []
                for row in range(len(slews[clocks[name]])):
                    values = []
                    for column in range(len(loads[name])):
                        key = (name, kind, edge, row, column)
                        if key not in figures:
                            raise ValueError(f"no figure for {name} {kind} {edge} at slew {row}, load {column}")
                        values.append(figures[key])
                    rows.append(values)
                edits.append((group_start + table_start, group_start + table_end,
                              table_text(f"cell_{edge}", template, rows)))

    # LEAST PERIODS
    # Each clock pin's minimum_period takes the session's figure at zero
    # clock slew, since the writer read clk_reg's at the last slew of its
    # own sweep.
    least = {}
    for line in periods_text.splitlines():
        port, value = line.split()
        least[port] = float(value)
    written = set()
    for name, start, end in pins(text):
        body = text[start:end]
        for match in re.finditer(r"timing\(\)\s*\{", body):
            group_start, group_end = brace_block(body, match.start())
            group = body[group_start:group_end]
            if not re.search(r"timing_type\s*:\s*minimum_period\s*;", group):
                continue
            if name not in least:
                raise ValueError(f"{name}: minimum_period in the view, but no period measured")
            values = list(re.finditer(r'(?:rise|fall)_constraint\(\w+\)\s*\{\s*values\("([^"]+)"\)', group))
            if len(values) != 2:
                raise ValueError(f"{name}: minimum_period without a rise and a fall constraint")
            for value in values:
                offset = start + group_start
                edits.append((offset + value.start(1), offset + value.end(1), f"{least[name]:.5f}"))
            written.add(name)
    if set(least) - written:
        raise ValueError(f"no minimum_period in the view for {sorted(set(least) - written)}")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    last = max(known["end"] for known in templates(text).values())
    return text[:last] + "\n" + "".join(declarations).rstrip("\n") + text[last:]


def main():
    parser = argparse.ArgumentParser(description="clock-to-output tables of a timing view on their full axes")
    parser.add_argument("step", choices=["plan", "apply"])
    parser.add_argument("view", type=pathlib.Path)
    parser.add_argument("--plan", type=pathlib.Path)
    parser.add_argument("--grid", type=pathlib.Path)
    parser.add_argument("--periods", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    text = arguments.view.read_text()
    if arguments.step == "plan":
        sys.stdout.write(plan(text))
    else:
        arguments.out.write_text(apply(text, arguments.plan.read_text(), arguments.grid.read_text(),
                                       arguments.periods.read_text()))


if __name__ == "__main__":
    main()
