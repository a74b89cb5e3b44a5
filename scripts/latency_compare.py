#!/usr/bin/env python3
"""Compare the testbench's lane latency bounds with the correlator-input probe, frame by frame.

Reads logs of runs made with the probe bound in and +lane_notes. The mark's word must reach the
correlator input 2 cycles after a step within the bench's bounds, and the bench's bound must be at
least the probe's latency and at most one cycle above it. Both count from the capture at the pins,
rounded up to whole core cycles, plus the metastable cycle. The probe's longest time with that cycle,
not rounded, must stay within the design specification's count. Prints one line per log and exits 1
on any breach, any figure above the limit or an unreadable log.
"""
import re
import sys

LIMIT = 10
METASTABLE_CYCLES = 1
LANE_PERIOD_PS = 8000

# the design specification's count: 7 core and 2 lane cycles
COUNT_CORE_CYCLES = 7
COUNT_LANE_CYCLES = 2

NOTE = re.compile(r"lane figure of frame (\d+): step (-?\d+) to (-?\d+), capture (-?\d+) ps, "
                  r"credit edge (-?\d+), at most (-?\d+) cycles")
PROBE = re.compile(r"^PROBE \S+ load (\d+) latency (-?\d+) capture (-?\d+) time (-?\d+) period (\d+)")
FIGURE = re.compile(r"^FIGURE lane_latency_cycles (-?\d+)")
PERIOD = re.compile(r"^NOTE test \S+ seed \d+ core period ([0-9.]+) ns")


def compare(path):
    bounds, probe, exact_time = {}, {}, {}
    figure, period_ps, passed = None, None, False
    problems = []
    with open(path) as log:
        for line in log:
            if m := NOTE.search(line):
                frame, low, high, _capture, _edge, bound = map(int, m.groups())
                bounds[frame] = (low, high, bound)
            elif m := PROBE.match(line):
                load, latency, _capture, time_ps, period = map(int, m.groups())
                if latency != -(-time_ps // period) + METASTABLE_CYCLES:
                    problems.append(f"probe at load {load}: latency {latency} for {time_ps} ps")
                probe[load] = max(probe.get(load, latency), latency)
                exact_time[load] = max(exact_time.get(load, time_ps), time_ps)
            elif m := FIGURE.match(line):
                figure = int(m.group(1))
            elif m := PERIOD.match(line):
                period_ps = round(float(m.group(1)) * 1000)
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        problems.append("no BENCH PASS")
    if figure is None or period_ps is None or not bounds or not probe:
        problems.append("figure, period, frame notes or probe lines missing")
        return None, None, 0, 0, None, None, problems
    count = COUNT_CORE_CYCLES + COUNT_LANE_CYCLES * LANE_PERIOD_PS / period_ps
    at_probe = 0
    worst = -1
    worst_time = -1
    for frame, (low, high, bound) in sorted(bounds.items()):
        loads = [load for load in probe if low - 1 <= load - 2 <= high + 1]
        if len(loads) != 1:
            problems.append(f"frame {frame}: {len(loads)} probed marks near steps {low} to {high}")
            continue
        load = loads[0]
        seen = probe[load]
        worst = max(worst, seen)
        worst_time = max(worst_time, exact_time[load])
        if not low <= load - 2 <= high:
            problems.append(f"frame {frame}: mark loaded at {load}, not 2 cycles after a step from {low} to {high}")
        if bound < seen or bound > seen + 1:
            problems.append(f"frame {frame}: bound {bound}, probe {seen}")
        at_probe += bound == seen
    if figure < worst:
        problems.append(f"figure {figure} below the probe's {worst}")
    if figure > LIMIT:
        problems.append(f"MISS: figure {figure} above the limit of {LIMIT}")
    probe_cycles = worst_time / period_ps + METASTABLE_CYCLES
    if probe_cycles > count:
        problems.append(f"probe time {probe_cycles:.2f} cycles above the count of {count:.2f}")
    return figure, worst, len(bounds), at_probe, probe_cycles, count, problems


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: latency_compare.py LOG...")
    status = 0
    for path in sys.argv[1:]:
        try:
            figure, worst, frames, at_probe, probe_cycles, count, problems = compare(path)
        except OSError as error:
            figure, worst, frames, at_probe, probe_cycles, count, problems = None, None, 0, 0, None, None, [str(error)]
        timing = "" if count is None else f" probe time {probe_cycles:.2f} count {count:.2f}"
        print(f"{path}: figure {figure} probe {worst} frames {frames} at probe {at_probe}{timing}"
              + ("" if not problems else " FAIL " + "; ".join(problems[:3])))
        status |= bool(problems)
    sys.exit(status)


if __name__ == "__main__":
    main()
