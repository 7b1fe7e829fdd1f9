#!/usr/bin/env python3
"""Print a level's constraint values from its sign-off configuration."""

import sys
import tomllib
from pathlib import Path


def main():
    config, record = sys.argv[1], Path(sys.argv[2])
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    values = {}
    for mode in modes:
        if mode.get("name") == "func":
            values = mode.get("vars", {})
    if not values:
        sys.exit(f"{config}: the func mode sets no constraint values")
    for name, value in values.items():
        if not name.replace("_", "").isalnum() or not str(value).strip() or " " in str(value):
            sys.exit(f"{config}: constraint value {name} = '{value}' can't be passed on")

    # The record changes only with the values, so that it can stand
    # among the inputs of synthesis and the flow.
    text = "".join(f"{name}={value}\n" for name, value in sorted(values.items()))
    record.parent.mkdir(parents=True, exist_ok=True)
    if not record.is_file() or record.read_text() != text:
        record.write_text(text)
    print(" ".join(f"{name}={value}" for name, value in sorted(values.items())))


if __name__ == "__main__":
    main()
