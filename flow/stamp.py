#!/usr/bin/env python3
"""Content stamps for the flow stages: check or write a SHA-256 digest of a stage's inputs."""

import argparse
import hashlib
import os
import sys
from pathlib import Path


def files_of(path):
    """The file itself, or every file under a folder with its relative path, in order."""
    if path.is_dir():
        found = (item for item in path.rglob("*") if item.is_file())
        return sorted((item.relative_to(path).as_posix(), item) for item in found)
    return [("", path)]


def digest(names):
    """Digest of the inputs, or None after naming each missing one."""
    missing = [name for name in names if not os.path.exists(name)]
    for name in missing:
        print(f"stamp: missing input {name}", file=sys.stderr)
    if missing:
        return None

    sha = hashlib.sha256()
    for name in names:
        sha.update(f"{name}\0".encode())
        for relative, path in files_of(Path(name)):
            sha.update(f"{relative}\0{path.stat().st_size}\0".encode())
            with path.open("rb") as source:
                for block in iter(lambda: source.read(1 << 20), b""):
                    sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("check", "write"))
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", metavar="FILE", help="after --")
    arguments = parser.parse_args()

    value = digest(arguments.inputs)
    if value is None:
        return 1

    if arguments.action == "write":
        arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
        partial = arguments.stamp.with_name(arguments.stamp.name + ".part")
        partial.write_text(value + "\n")
        partial.replace(arguments.stamp)
        return 0

    if not arguments.stamp.is_file():
        print(f"stamp: no stamp {arguments.stamp}", file=sys.stderr)
        return 1
    if arguments.stamp.read_text().strip() != value:
        print(f"stamp: inputs of {arguments.stamp} changed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
