#!/usr/bin/env python3
"""Rewrites a stage's stamp only when the content of its inputs changes."""

import argparse
import hashlib
import os
import re
import sys


def sections(config):
    """The settings of a config.mk by section: the text before the first heading, then each headed part."""
    found, name = {"": []}, ""
    previous = None
    with open(config) as text:
        for line in text:
            if line.startswith("# ") and previous is not None and not previous.strip():
                name = line[2:].split(".")[0].strip()
                found[name] = []
            elif not line.startswith("#"):
                found[name].append(line)
            previous = line
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--config", help="the level's config.mk")
    parser.add_argument("--section", action="append", default=[], help="heading of a part of the config to take in")
    parser.add_argument("--text", action="append", default=[], help="a setting given on the command line")
    parser.add_argument("files", nargs="*", help="input files, by content")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    files = list(args.files)
    if args.config:
        parts = sections(args.config)
        for name in [""] + args.section:
            if name not in parts:
                sys.exit(f"{args.config} has no section '{name}'")
            settings = "".join(parts[name])
            digest.update(settings.encode())
            # Hooks named in the settings count by content.
            files += [word for word in re.findall(r"[\w./-]+\.(?:tcl|py|sdc|mk)\b", settings) if os.path.isfile(word)]
    for text in args.text:
        digest.update(text.encode() + b"\n")
    for path in files:
        try:
            with open(path, "rb") as data:
                digest.update(hashlib.sha256(data.read()).digest())
        except OSError as error:
            sys.exit(f"{args.stamp}: input {error}")

    value = digest.hexdigest() + "\n"
    old = open(args.stamp).read() if os.path.exists(args.stamp) else ""
    if value != old:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as stamp:
            stamp.write(value)
        print(f"{args.stamp}: inputs changed")


if __name__ == "__main__":
    main()
