#!/usr/bin/env python3
"""Compares worst slack under the sign-off SDC and the hand-off SDC, from LEVEL.MODE.CORNER.{signoff,handoff}.rpt."""

import argparse
import sys

GROUPS = [(check, group) for check in ("setup", "hold") for group in ("all", "inputs", "outputs")]


def read(path):
    figures, ports, clocks = {}, {}, {}
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        sys.exit(f"compare_slack: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) >= 3 and words[0] in ("setup", "hold"):
            figures[(words[0], words[1])] = (words[2], " ".join(words[3:]))
        elif len(words) == 4 and words[0] == "port":
            ports[(words[1], words[2])] = words[3]
        elif len(words) == 3 and words[0] == "clock":
            clocks[words[1]] = words[2]
        else:
            sys.exit(f"compare_slack: {path}:{number}: not understood: {line}")
    return figures, ports, clocks


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--table", help="also write the table here as reStructuredText")
    args = parser.parse_args()

    failures = []
    rows = []
    port_rows = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                stem = f"{args.folder}/{level}.{mode}.{corner}"
                name = f"{level} {mode} {corner}"
                signoff, signoff_ports, signoff_clocks = read(f"{stem}.signoff.rpt")
                handoff, handoff_ports, handoff_clocks = read(f"{stem}.handoff.rpt")

                for clock, kind in signoff_clocks.items():
                    if handoff_clocks.get(clock) != kind:
                        failures.append(f"{name}: {clock} is {kind} under the sign-off SDC and "
                                        f"{handoff_clocks.get(clock, 'missing')} under the hand-off SDC")

                values = {}
                for key in GROUPS:
                    if key not in signoff or key not in handoff:
                        failures.append(f"{name}: no {key[0]} slack over {key[1]} paths")
                        continue
                    before, after = number(signoff[key][0]), number(handoff[key][0])
                    if (before is None) != (after is None):
                        failures.append(f"{name}: {key[0]} over {key[1]} paths is timed under one SDC only")
                        continue
                    difference = None if before is None else after - before
                    if difference is not None and abs(difference) > args.tolerance:
                        failures.append(f"{name}: {key[0]} over {key[1]} paths {before:.4f} against {after:.4f} ns "
                                        f"({signoff[key][1]} against {handoff[key][1]})")
                    values[key] = (before, after, difference)

                # Port by port
                worst = 0.0
                worst_port = "-"
                for key in sorted(set(signoff_ports) | set(handoff_ports)):
                    if key not in signoff_ports or key not in handoff_ports:
                        failures.append(f"{name}: port {key[1]} ({key[0]}) is reported under one SDC only")
                        continue
                    before, after = number(signoff_ports[key]), number(handoff_ports[key])
                    if (before is None) != (after is None):
                        failures.append(f"{name}: port {key[1]} ({key[0]}) is timed under one SDC only")
                        continue
                    if before is not None and abs(after - before) > abs(worst):
                        worst, worst_port = after - before, f"{key[1]} ({key[0]})"
                if abs(worst) > args.tolerance:
                    failures.append(f"{name}: port {worst_port} differs by {worst * 1000:+.1f} ps")
                if not signoff_ports:
                    failures.append(f"{name}: no port figures")
                rows.append((level, mode, corner, values))
                port_rows.append((level, mode, corner, len(signoff_ports), worst, worst_port))

    def show(value):
        return "-" if value is None else f"{value:.3f}"

    def ps(value):
        return "-" if value is None else f"{value * 1000:+.1f}"

    lines = ["Worst slack in ns over all paths, and the hand-off SDC's difference in ps", ""]
    lines.append(f"{'level':6} {'mode':6} {'corner':6} {'setup':>8} {'hold':>8} {'setup':>8} {'hold':>8} "
                 f"{'setup':>6} {'hold':>6}")
    lines.append(f"{'':20} {'sign-off SDC':>17} {'hand-off SDC':>17} {'difference':>13}")
    for level, mode, corner, values in rows:
        setup = values.get(("setup", "all"), (None, None, None))
        hold = values.get(("hold", "all"), (None, None, None))
        lines.append(f"{level:6} {mode:6} {corner:6} {show(setup[0]):>8} {show(hold[0]):>8} {show(setup[1]):>8} "
                     f"{show(hold[1]):>8} {ps(setup[2]):>6} {ps(hold[2]):>6}")
    lines += ["", "Port paths: worst slack from the inputs and to the outputs (sign-off SDC, ns), the largest "
              "difference in ps", ""]
    for (level, mode, corner, values), (_, _, _, count, worst, worst_port) in zip(rows, port_rows):
        parts = []
        for key in GROUPS:
            if key[1] != "all" and key in values:
                parts.append(f"{key[0]} {key[1]} {show(values[key][0])} ({ps(values[key][2])})")
        lines.append(f"{level:6} {mode:6} {corner:6} " + ", ".join(parts)
                     + f"; {count} port checks, largest {worst * 1000:+.1f} ps at {worst_port}")
    print("\n".join(lines))

    if args.table:
        with open(args.table, "w") as table:
            table.write(".. list-table::\n   :header-rows: 1\n\n")
            header = ["Level", "Mode", "Corner", "Sign-off SDC setup / hold (ns)", "Hand-off SDC setup / hold (ns)",
                      "Difference setup / hold (ps)"]
            table.write("   * - " + "\n     - ".join(header) + "\n")
            for level, mode, corner, values in rows:
                setup = values.get(("setup", "all"), (None, None, None))
                hold = values.get(("hold", "all"), (None, None, None))
                cells = [f"``ttp_{level}``", mode, corner, f"{show(setup[0])} / {show(hold[0])}",
                         f"{show(setup[1])} / {show(hold[1])}", f"{ps(setup[2])} / {ps(hold[2])}"]
                table.write("   * - " + "\n     - ".join(cells) + "\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  every figure within {args.tolerance * 1000:.0f} ps")


if __name__ == "__main__":
    main()
