#!/usr/bin/env python3
"""Writes MANIFEST.txt into a hand-off folder: the size and SHA-256 of every other file in it."""

import argparse
import hashlib
import os
import sys

NAME = "MANIFEST.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--title", required=True, help="the line under the generator's")
    parser.add_argument("--note", action="append", default=[], help="a further comment line")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.folder) if name != NAME)
    if not names:
        sys.exit(f"{args.folder}: no files to list")
    for name in names:
        if not os.path.isfile(os.path.join(args.folder, name)):
            sys.exit(f"{args.folder}/{name}: not a plain file")

    lines = ["# Written by flow/scripts/manifest.py", f"# {args.title}"] + [f"# {note}" for note in args.note]
    width = max(len(name) for name in names)
    for name in names:
        path = os.path.join(args.folder, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>10}  {sha256(path)}")

    with open(os.path.join(args.folder, NAME), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
