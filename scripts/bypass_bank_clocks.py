#!/usr/bin/env python3
"""Copies a netlist with each history bank's write clock taken from clk_core."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--clock", default="clk_core")
    args = parser.parse_args()

    text = args.netlist.read_text()
    count = 0

    def bypass(match):
        nonlocal count
        block = match.group(0)
        if "g_history" not in block.split("(", 1)[0]:
            return block
        changed = re.sub(r"\.clk0\([^)]*\)", f".clk0({args.clock})", block)
        count += changed != block
        return changed

    text = re.sub(r"sky130_sram_1kbyte_1rw1r_32x256_8 \\?\S+\s*\([^;]*?\);", bypass, text)
    if count != 3:
        print(f"bypass_bank_clocks: {count} history banks found, not 3", file=sys.stderr)
        sys.exit(1)
    args.output.write_text(text)
    print(f"{args.output}: the write clocks of {count} history banks on {args.clock}")


if __name__ == "__main__":
    main()
