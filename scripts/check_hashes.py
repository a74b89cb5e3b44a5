#!/usr/bin/env python3
"""Compares build results with a committed list of SHA-256 hashes, file by file."""

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("hashes", help="list of 'HASH  PATH' lines; lines starting with # are comments")
    parser.add_argument("--instead", action="append", default=[], metavar="PATH=OTHER",
                        help="read OTHER in place of PATH, for a copy to be judged against the list")
    args = parser.parse_args()
    instead = dict(item.split("=", 1) for item in args.instead)

    failed = errors = checked = 0
    try:
        lines = open(args.hashes).read().splitlines()
    except OSError as error:
        print(f"ERROR  can't be checked: {error}")
        return 2
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            print(f"ERROR  {args.hashes}:{number}: unparsed line: {line}")
            errors += 1
            continue
        expected, path = match.groups()
        source = instead.get(path, path)
        try:
            with open(source, "rb") as data:
                found = hashlib.sha256(data.read()).hexdigest()
        except OSError as error:
            print(f"ERROR  {path}: can't be read: {error}")
            errors += 1
            continue
        checked += 1
        if found == expected:
            print(f"PASS  {path}")
        else:
            print(f"FAIL  {path}: {found} where the list holds {expected}" + (f" (read from {source})" if source != path else ""))
            failed += 1
    if not checked and not errors:
        print(f"ERROR  {args.hashes} lists no file")
        errors += 1
    return 2 if errors else 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
