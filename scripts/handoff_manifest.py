#!/usr/bin/env python3
"""Writes the MANIFEST of a level's hand-off folder: every file with its size and sha256, and the commit."""
import argparse
import hashlib
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

# files of the repository from which the hand-off is built; a change to them that is not committed is listed
SOURCES = ["rtl", "constraints", "flow", "scripts", "tools", "Makefile", "design.json", "designs"]


def git(*words):
    run = subprocess.run(["git", *words], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if run.returncode != 0:
        raise ValueError(f"git {' '.join(words)}: {run.stderr.strip()}")
    return run.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="MANIFEST of a hand-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--expect", action="append", default=[], help="a file name that must be in the folder")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain", "--", *SOURCES).splitlines()]
        files = sorted(path for path in arguments.folder.iterdir() if path.is_file() and path != arguments.out)
        names = {path.name for path in files}
        missing = [name for name in arguments.expect if name not in names]
        if missing:
            raise ValueError(f"{arguments.folder}: missing {' '.join(missing)}")
        empty = [path.name for path in files if path.stat().st_size == 0]
        if empty:
            raise ValueError(f"{arguments.folder}: empty {' '.join(empty)}")
        lines = [f"# Hand-off of {arguments.level}: every file of this folder with its size in bytes and its sha256.",
                 "# Written by scripts/handoff_manifest.py (make handoff).",
                 f"level {arguments.level}",
                 f"commit {commit}",
                 f"collected {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}"]
        lines += [f"uncommitted {path}" for path in changed]
        lines += [f"{path.stat().st_size:>12} {sha256(path)} {path.name}" for path in files]
    except (ValueError, OSError) as error:
        print(f"handoff_manifest: {error}")
        return 1
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"hand-off of {arguments.level}: {len(files)} files in {arguments.folder}, commit {commit[:12]}"
          + (f", {len(changed)} uncommitted source files listed" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
