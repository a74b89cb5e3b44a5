#!/usr/bin/env python3
"""Compare the testbench's lane latency bounds with the correlator-input probe, frame by frame.

Reads logs of runs made with the probe bound in and +lane_notes. The mark's word must reach the
correlator input 2 cycles after a step within the bench's bounds, and the bench's bound must be at
least the probe's latency and at most one cycle above it. Prints one line per log and exits 1 on any breach or unreadable log.
"""
import re
import sys

NOTE = re.compile(r"lane figure of frame (\d+): step (-?\d+) to (-?\d+), credit edge (-?\d+), at most (-?\d+) cycles")
PROBE = re.compile(r"^PROBE \S+ load (\d+) latency (-?\d+)")
FIGURE = re.compile(r"^FIGURE lane_latency_cycles (-?\d+)")


def compare(path):
    bounds, probe, figure, passed = {}, {}, None, False
    with open(path) as log:
        for line in log:
            if m := NOTE.search(line):
                frame, low, high, credit, bound = map(int, m.groups())
                bounds[frame] = (low, high, credit, bound)
            elif m := PROBE.match(line):
                load, latency = map(int, m.groups())
                probe[load] = max(probe.get(load, latency), latency)
            elif m := FIGURE.match(line):
                figure = int(m.group(1))
            elif line.strip() == "BENCH PASS":
                passed = True
    problems = []
    if not passed:
        problems.append("no BENCH PASS")
    if figure is None or not bounds or not probe:
        problems.append("figure, frame notes or probe lines missing")
        return None, None, 0, 0, problems
    exact = 0
    worst = -1
    for frame, (low, high, credit, bound) in sorted(bounds.items()):
        loads = [load for load in probe if low - 1 <= load - 2 <= high + 1]
        if len(loads) != 1:
            problems.append(f"frame {frame}: {len(loads)} probed marks near steps {low} to {high}")
            continue
        load = loads[0]
        seen = probe[load]
        worst = max(worst, seen)
        if not low <= load - 2 <= high:
            problems.append(f"frame {frame}: mark loaded at {load}, not 2 cycles after a step from {low} to {high}")
        if bound < seen or bound > seen + 1:
            problems.append(f"frame {frame}: bound {bound}, probe {seen}")
        exact += bound == seen
    if figure < worst:
        problems.append(f"figure {figure} below the probe's {worst}")
    return figure, worst, len(bounds), exact, problems


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            figure, worst, frames, exact, problems = compare(path)
        except OSError as error:
            figure, worst, frames, exact, problems = None, None, 0, 0, [str(error)]
        print(f"{path}: figure {figure} probe {worst} frames {frames} exact {exact}"
              + ("" if not problems else " FAIL " + "; ".join(problems[:3])))
        status |= bool(problems)
    sys.exit(status)


if __name__ == "__main__":
    main()
