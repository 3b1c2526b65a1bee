#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def add_path(digest, path):
    if path.is_dir():
        for member in sorted(path.rglob("*")):
            if member.is_file():
                add_file(digest, member, member.relative_to(path))
        return
    add_file(digest, path, path)


def add_file(digest, path, name):
    digest.update(str(name).encode())
    digest.update(b"\0")
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def main():
    parser = argparse.ArgumentParser(description="rewrite a stamp file only when the content of its inputs changes")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path, help="files or folders")
    parser.add_argument("--text", action="append", default=[], help="settings that the stage depends on")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for text in arguments.text:
        digest.update(text.encode())
        digest.update(b"\0")
    missing = [str(path) for path in arguments.inputs if not path.exists()]
    if missing:
        print(f"stamp: missing inputs of {arguments.stamp}: {' '.join(missing)}", file=sys.stderr)
        return 1
    for path in arguments.inputs:
        add_path(digest, path)

    line = digest.hexdigest() + "\n"
    if arguments.stamp.is_file() and arguments.stamp.read_text() == line:
        return 0
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
