#!/usr/bin/env python3
"""Prints the variables that a sign-off configuration gives one mode's constraints, as NAME=value words."""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="signoff/NAME.toml")
    parser.add_argument("mode")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as file:
            config = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"mode_vars: {args.config}: {error}")

    modes = [mode for mode in config.get("mode", []) if mode.get("name") == args.mode]
    if len(modes) != 1:
        sys.exit(f"mode_vars: {args.config} has {len(modes)} modes named {args.mode}")

    # Each word goes into a command line unquoted, so a value must be a plain word.
    words = []
    for name, value in modes[0].get("vars", {}).items():
        value = str(value)
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) or not re.fullmatch(r"[-+A-Za-z0-9_.]+", value):
            sys.exit(f"mode_vars: {args.config}: {args.mode} sets {name} = {value!r}, which is no plain word")
        words.append(f"{name}={value}")
    print(" ".join(words))


if __name__ == "__main__":
    main()
