#!/usr/bin/env python3
"""Cells per unit and the SLVT share of a flat gate netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split("/", 1)[0] if "/" in name else ""
    return head if head.startswith("u_") else "(top)"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--output", help="also write the table to this file")
    args = parser.parse_args()

    units = collections.Counter()
    flops = collections.Counter()
    vts = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            vt = vt_of(cell)
            vts[vt] += 1
            if vt == "macro":
                continue
            unit = unit_of(name)
            units[unit] += 1
            if cell.startswith(("DFF", "SDF")):
                flops[unit] += 1

    if not units:
        sys.exit(f"no standard cells found in {args.netlist}")
    cells = sum(units.values())
    slvt = 100.0 * vts["SLVT"] / cells
    lines = [f"{'unit':<12} {'cells':>8} {'flops':>7} {'share':>7}"]
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:<12} {count:>8} {flops[unit]:>7} {100.0 * count / cells:>6.1f}%")
    lines.append(f"{'total':<12} {cells:>8} {sum(flops.values()):>7}")
    lines.append(f"macros {vts['macro']}")
    lines.append("threshold " + " ".join(f"{vt} {100.0 * vts[vt] / cells:.1f}%" for vt in ("LVT", "RVT", "SLVT")))
    verdict = "PASS" if slvt <= args.max_slvt else "FAIL"
    lines.append(f"slvt_share {slvt:.1f}% (at most {args.max_slvt:.0f}%) {verdict}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
