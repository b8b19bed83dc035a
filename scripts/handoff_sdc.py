#!/usr/bin/env python3
"""Stand-alone SDC of one mode for chip integration, with port budgets against the clock pins."""

import argparse
import re
import sys

EDGE = re.compile(r"\{\*\}\$(core|lite)_edge -(max|min) (\S+)")
CLOCKS = {"core": "clk", "lite": "clk_lite"}


def read_latency(path):
    latency = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                latency[words[0]] = float(words[1])
    missing = [clock for clock in CLOCKS.values() if clock not in latency]
    if missing:
        sys.exit(f"handoff-sdc: no latency of {', '.join(missing)} in {path}")
    return latency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--late", required=True, help="mean register clock arrival at SS, per clock")
    parser.add_argument("--early", required=True, help="mean register clock arrival at FF, per clock")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    late = read_latency(args.late)
    early = read_latency(args.early)
    header = [
        "# Port budgets against the block's clock pins. Inside the block the registers see each",
        "# clock later by the mean insertion delay of its routed tree. The delays below add it to",
        "# input delays and take it off output delays, the SS figure for setup and the FF figure",
        "# for hold (ps).",
    ]
    for clock in CLOCKS.values():
        header.append(f"set {clock}_latency_late {late[clock]:.1f}")
        header.append(f"set {clock}_latency_early {early[clock]:.1f}")

    lines = []
    for line in open(args.sdc).read().splitlines():
        if line.startswith("source /opt/signoff/") or re.match(r"set (core|lite)_edge \[at_mean_arrival", line):
            if header:
                lines.extend(header)
                header = []
            continue

        # An input's external delay starts at the registers' clock arrival, so the latency
        # adds to it; an output's ends there, so the latency comes off.
        sign = "-" if line.startswith("set_output_delay") else "+"

        def budget(match):
            clock = CLOCKS[match.group(1)]
            side = "late" if match.group(2) == "max" else "early"
            return f"-clock {clock} -{match.group(2)} [expr {{{match.group(3)} {sign} ${clock}_latency_{side}}}]"

        lines.append(EDGE.sub(budget, line))

    text = "\n".join(lines) + "\n"
    for leftover in ("at_mean_arrival", "/opt/signoff", "$core_edge", "$lite_edge"):
        if leftover in text:
            sys.exit(f"handoff-sdc: '{leftover}' is left in the SDC written from {args.sdc}")
    if header:
        sys.exit(f"handoff-sdc: {args.sdc} takes no port budgets from the clock arrival")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
