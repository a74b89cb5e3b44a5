#!/usr/bin/env python3
"""Cell counts and areas of a gate netlist, by kind."""

import collections
import os
import re
import sys

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

KINDS = [
    ("macros", r"RM_IHPSG13_|ttp_lane$"),
    ("clock gates", r"sg13g2_s?lgcp_"),
    ("flip-flops", r"sg13g2_s?df"),
    ("buffers", r"sg13g2_buf_"),
    ("ties", r"sg13g2_tie"),
    ("inverters", r"sg13g2_inv_"),
    ("other logic", r"sg13g2_"),
]


def areas(path):
    found, cell = {}, None
    with open(path) as text:
        for line in text:
            if match := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
                cell = match[1]
            elif cell and (match := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
                found[cell] = float(match[1])
                cell = None
    return found


def main(netlist):
    counts = collections.Counter()
    with open(netlist) as text:
        for line in text:
            if match := re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line):
                if match[1] not in ("module", "input", "output", "wire", "assign", "inout"):
                    counts[match[1]] += 1
    if not counts:
        sys.exit(f"{netlist}: no cell instances found")
    size = areas(LIBRARY)
    unknown = sorted(cell for cell in counts if cell.startswith("sg13g2_") and cell not in size)
    if unknown:
        sys.exit(f"no area in {LIBRARY} for {', '.join(unknown)}")
    by_kind, area = collections.Counter(), collections.Counter()
    for cell, count in counts.items():
        kind = next(name for name, pattern in KINDS + [("unknown", "")] if re.match(pattern, cell))
        by_kind[kind] += count
        area[kind] += count * size.get(cell, 0.0)
    if by_kind["unknown"]:
        sys.exit(f"cells of no known kind: {', '.join(sorted(c for c in counts if not any(re.match(p, c) for _, p in KINDS)))}")
    cells = sum(count for kind, count in by_kind.items() if kind != "macros")
    print(f"{'kind':<14}{'cells':>8}{'area um2':>12}")
    for kind, _ in KINDS:
        print(f"{kind:<14}{by_kind[kind]:>8}{area[kind]:>12.0f}")
    print(f"{'cells':<14}{cells:>8}{sum(a for k, a in area.items() if k != 'macros'):>12.0f}")
    print(f"{'no buffers':<14}{cells - by_kind['buffers']:>8}"
          f"{sum(a for k, a in area.items() if k not in ('macros', 'buffers')):>12.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
