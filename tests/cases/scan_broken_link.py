#!/usr/bin/env python3
"""Copies a stitched netlist with one chain link open: the SI pin of one listed flop loses its net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitching")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=1200, help="flop of the chain, counted from scan_in")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flops, current = [], None
    with open(args.chains) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) ", line)
            if match:
                current = int(match.group(1))
            elif line.strip() and current == args.chain:
                flops.append(line.strip().replace("\\", ""))
    if len(flops) <= args.position:
        sys.exit(f"chain {args.chain} has {len(flops)} flops, no position {args.position}")
    flop = flops[args.position]

    with open(args.netlist) as handle:
        text = handle.read()
    name = "\\" + flop if re.search(r"[^\w$]", flop) else flop
    match = re.search(r"^\s*SDF\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"{flop} is not a scan flop of {args.netlist}")
    start = match.start()
    end = text.find(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"{flop} has {count} SI pins")
    with open(args.output, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"chain {args.chain}: SI of {flop} (position {args.position}) left open")


if __name__ == "__main__":
    main()
