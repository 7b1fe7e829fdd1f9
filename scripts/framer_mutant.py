#!/usr/bin/env python3
"""Write a copy of the framer with one register taken out of its reset."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("--register", required=True, help="register that loses its reset")
    parser.add_argument("--reset-value", help="new reset value in place of none, for a mutant that must differ")
    parser.add_argument("--module", help="new name of the module, so that the copy sits beside the original")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    if args.module:
        text, count = re.subn(r"^module bcr_framer\b", f"module {args.module}", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{args.source}: no module bcr_framer")
    name = re.escape(args.register)

    # RESET ASSIGNMENT
    reset_line = re.compile(rf"^([ \t]*){name} <= (?!{name}_next;)[^;]+;\n", re.M)
    found = list(reset_line.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"{args.source}: {len(found)} reset assignments of {args.register}, expected one")
    if args.reset_value is not None:
        indent = found[0].group(1)
        text = reset_line.sub(f"{indent}{args.register} <= {args.reset_value};\n", text)
        args.output.write_text(text)
        return

    # LOAD INTO ITS OWN BLOCK
    # A register left out of an asynchronous reset branch would hold through the reset,
    # which is an enable on rst_n. The mutant ignores the reset altogether, so the load
    # moves to a block of its own on the same clock and enable.
    load_line = re.compile(rf"^[ \t]*{name} <= {name}_next;\n", re.M)
    loads = list(load_line.finditer(text))
    if len(loads) != 1:
        raise SystemExit(f"{args.source}: {len(loads)} loads of {args.register}, expected one")
    block_start = text.rfind("always_ff", 0, loads[0].start())
    header = re.match(r"always_ff @\(posedge (\w+) or negedge \w+\) begin", text[block_start:])
    enable = re.search(r"end else if \((\w+)\) begin", text[block_start:loads[0].start()])
    if not header or not enable or not (block_start < found[0].start() < loads[0].start()):
        raise SystemExit(f"{args.source}: the block that loads {args.register} is not of the expected form")
    block_end = text.index("\n  end\n", loads[0].end()) + len("\n  end\n")

    text = text[:loads[0].start()] + text[loads[0].end():]
    block_end -= loads[0].end() - loads[0].start()
    text = text[:found[0].start()] + text[found[0].end():]
    block_end -= found[0].end() - found[0].start()
    block = (f"\n  always_ff @(posedge {header.group(1)}) begin\n"
             f"    if ({enable.group(1)}) begin\n"
             f"      {args.register} <= {args.register}_next;\n"
             f"    end\n"
             f"  end\n")
    args.output.write_text(text[:block_end] + block + text[block_end:])


if __name__ == "__main__":
    main()
