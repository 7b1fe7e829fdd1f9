#!/usr/bin/env python3
"""Picture of a placed or routed DEF with each unit's cells in a colour of its own, from the flow's unit listing."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "replica": 0xffd700,
    "coefficient files": 0x1f77b4,
    "history files": 0x17becf,
    "lanes": 0x2ca02c,
    "canceller": 0xd62728,
    "timing": 0xff7f0e,
    "equalizer": 0x9467bd,
    "framer": 0xe377c2,
    "registers": 0x8c564b,
    "adc": 0xbcbd22,
}
KINDS = [(r"C\d+", "coefficient files"), (r"H\d+", "history files"), (r"lanes\d+", "lanes")]
OTHER = 0x606060


def fail(message):
    print(f"unit_image: {message}", file=sys.stderr)
    sys.exit(1)


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("units", type=Path, help="units.tsv of the unit regions step")
    parser.add_argument("image", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    text = args.def_file.read_text()
    units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"no DIEAREA in {args.def_file}")
    unit_of = {}
    for number, line in enumerate(args.units.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{args.units} line {number} does not parse: {line}")
        unit_of[fields[0]] = next((kind for pattern, kind in KINDS if re.fullmatch(pattern, fields[1])), fields[1])
    unknown = sorted(set(unit_of.values()) - set(COLOURS))
    if unknown:
        fail(f"groups without a colour: {unknown}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / units_per_micron
    top = layout.create_cell("units")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(list(COLOURS) + ["other"])}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.Box(*(int(value) for value in die.groups())))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    drawn = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if re.search(r"__(tapvpwrvgnd|fill|decap|filler)", master):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units_per_micron), int(y) + round(height * units_per_micron))
        top.shapes(layers[unit_of.get(name.replace("\\", ""), "other")]).insert(box)
        drawn += 1

    view.select_cell(top.cell_index(), index)
    for unit, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        colour = COLOURS.get(unit, OTHER)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0@1"
    properties.frame_color = 0xffffff
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    ratio = (int(die.group(4)) - int(die.group(2))) / (int(die.group(3)) - int(die.group(1)))
    view.save_image(str(args.image), args.width, round(args.width * ratio))
    print(f"{drawn} cells drawn, {len(unit_of)} in units, to {args.image}")


if __name__ == "__main__":
    main()
