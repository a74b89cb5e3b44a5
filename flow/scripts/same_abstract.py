#!/usr/bin/env python3
"""Fails unless two abstracts hold the same macros, pins and obstructions, in whatever order."""

import collections
import re
import sys


def blocks(path):
    """Each PIN and OBS block of the file, and the rest of its lines, as a multiset of texts"""
    found, current, closing = collections.Counter(), None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if current is None and words[:1] in (["PIN"], ["OBS"]):
                current, closing = [line], re.compile(rf"\s*END( {re.escape(words[1])})?\s*$" if words[0] == "PIN" else r"\s*END\s*$")
                continue
            if current is not None:
                current.append(line)
                if closing.match(line) and (words[0] == "END" and (len(words) == 2 or current[0].split()[0] == "OBS")):
                    found["".join(current)] += 1
                    current = None
                continue
            found[line] += 1
    if current is not None:
        sys.exit(f"ERROR {path}: a block does not end")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_abstract.py BASE.lef NEW.lef")
    try:
        base, new = blocks(sys.argv[1]), blocks(sys.argv[2])
    except OSError as error:
        print(f"ERROR {error}")
        sys.exit(2)
    if base == new:
        print(f"PASS  {sys.argv[2]} holds the same {sum(base.values())} blocks and lines as {sys.argv[1]}")
        return
    for text in (base - new):
        print(f"FAIL  only in {sys.argv[1]}: {text.strip().splitlines()[0]}")
    for text in (new - base):
        print(f"FAIL  only in {sys.argv[2]}: {text.strip().splitlines()[0]}")
    sys.exit(1)


if __name__ == "__main__":
    main()
