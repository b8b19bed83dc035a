#!/usr/bin/env python3
"""Starting utilization of a floorplan, from the floorplan stage's log, against a ceiling."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the floorplan stage")
    parser.add_argument("--max", type=float, required=True, help="ceiling in percent of the core")
    args = parser.parse_args()
    try:
        text = open(args.log).read()
    except OSError as error:
        sys.exit(f"utilization FAIL: {error}")
    found = re.findall(r"^floorplan: utilization ([0-9.]+)% \((.*)\)$", text, re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"utilization FAIL: {len(found)} utilization lines in {args.log}, 1 expected")
    value, detail = float(found[0][0]), found[0][1]
    verdict = "PASS" if value <= args.max else "FAIL"
    print(f"utilization {verdict}: {value:.2f}% at floorplan against {args.max:.2f}% ({detail})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
