#!/usr/bin/env python3
import argparse
import hashlib
import pathlib


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            value.update(block)
    return value.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="name the database that the hand-off views are made from")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    # The file is rewritten only when the inputs change, so that make redoes
    # the views for another database even where its files are older.
    lines = [f"{kind} {path.resolve()} {digest(path)}"
             for kind, path in (("odb", arguments.odb), ("def", arguments.def_path), ("gds", arguments.gds))]
    text = "\n".join(lines) + "\n"
    if arguments.out.is_file() and arguments.out.read_text() == text:
        return
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)


if __name__ == "__main__":
    main()
