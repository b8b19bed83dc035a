#!/usr/bin/env python3
"""Groups the setup endpoints of a placed layout by start and end unit, at two clocks.

The inputs are the tables that scripts/path_groups.tcl writes for one placed database
timed with the 850 MHz and the 1 GHz constraints: every endpoint under 176 ps of slack at
850 MHz, and every endpoint failing at 1 GHz. The report takes the union of the two sets
and gives, for each pair of start and end units, the number of endpoints, the worst slack
at each clock, and the depth, cell delay and wire delay of the worst 1 GHz path. The named
paths follow. A line that does not parse fails the report.
"""
import argparse
import collections
import sys


def read_table(path):
    rows, named = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "named":
                    name, slack, start, end, start_unit, end_unit, depth, cell, wire = fields[1:]
                    named.append((name, float(slack), start, end, int(depth), float(cell), float(wire)))
                else:
                    slack, start, end, start_unit, end_unit, depth, cell, wire = fields
                    rows[end] = (float(slack), start, start_unit, end_unit, int(depth), float(cell), float(wire))
            except ValueError:
                sys.exit(f"path-groups FAIL: {path} line {number} does not parse: {line.strip()}")
    return rows, named


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow-clock", required=True, help="table at 850 MHz of the endpoints under 176 ps")
    parser.add_argument("--fast-clock", required=True, help="table at 1 GHz of the endpoints under 176 ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slow, slow_named = read_table(args.slow_clock)
    every_fast, fast_named = read_table(args.fast_clock)
    fast = {end: row for end, row in every_fast.items() if row[0] < 0}
    endpoints = sorted(set(slow) | set(fast))
    missing = [end for end in endpoints if end not in every_fast]
    if missing:
        sys.exit(f"path-groups FAIL: {len(missing)} endpoints have no 1 GHz row, first {missing[0]}")

    groups = collections.defaultdict(list)
    for end in endpoints:
        row = every_fast[end]
        groups[(row[2], row[3])].append((row, slow.get(end)))

    lines = [args.title, ""]
    lines.append(f"{len(endpoints)} endpoints: {len(slow)} under 176 ps at 850 MHz, {len(fast)} failing at 1 GHz")
    lines.append("")
    header = f"{'start unit':<18} {'end unit':<18} {'count':>5} {'failing':>7} {'1 GHz':>8} {'850 MHz':>8} {'depth':>5} {'cell ps':>8} {'wire ps':>8}  worst path at 1 GHz"
    lines += [header, "-" * len(header)]
    ranked = sorted(groups.items(), key=lambda item: min(row[0] for row, _ in item[1]))
    for (start_unit, end_unit), members in ranked:
        worst_row = min(members, key=lambda member: member[0][0])[0]
        slow_slacks = [other[0] for _, other in members if other is not None]
        slow_text = f"{min(slow_slacks):8.1f}" if slow_slacks else f"{'-':>8}"
        failing = sum(1 for row, _ in members if row[0] < 0)
        end = [key for key, value in every_fast.items() if value is worst_row][0]
        lines.append(f"{start_unit:<18} {end_unit:<18} {len(members):5d} {failing:7d} {worst_row[0]:8.1f} {slow_text} "
                     f"{worst_row[4]:5d} {worst_row[5]:8.1f} {worst_row[6]:8.1f}  {worst_row[1]} -> {end}")
    lines.append("")
    lines.append("Named paths: worst path of each")
    header = f"{'path':<48} {'1 GHz':>8} {'850 MHz':>8} {'depth':>5} {'cell ps':>8} {'wire ps':>8}  worst path at 1 GHz"
    lines += [header, "-" * len(header)]
    slow_by_name = {entry[0]: entry for entry in slow_named}
    for name, slack, start, end, depth, cell, wire in fast_named:
        other = slow_by_name.get(name)
        slow_text = f"{other[1]:8.1f}" if other else f"{'-':>8}"
        lines.append(f"{name:<48} {slack:8.1f} {slow_text} {depth:5d} {cell:8.1f} {wire:8.1f}  {start} -> {end}")
    lines.append("")
    lines.append("Depth counts the cells after the launch point. Cell delay includes the launch register's")
    lines.append("clock-to-output (clocks are ideal before the tree); an input port's budget is left out.")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"path-groups: {len(endpoints)} endpoints in {len(groups)} groups, report in {args.output}")


if __name__ == "__main__":
    main()
