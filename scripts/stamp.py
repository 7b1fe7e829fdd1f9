#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes."""

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(sys.argv[2:]):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp {stamp}: input {name} is missing")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
