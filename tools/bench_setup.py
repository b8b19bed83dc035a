#!/usr/bin/env python3
"""Source list, data links and runs of a design file's bench, for the simulator's scripts."""

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design_path")
parser.add_argument("work")
parser.add_argument("wanted", nargs="?", default="")
parser.add_argument("--extra", action="append", default=[], help="another source, after the bench's")
parser.add_argument("--top", help="another top than the bench's")
arguments = parser.parse_args()
design_path, work, wanted = arguments.design_path, arguments.work, arguments.wanted
with open(design_path) as handle:
    design = json.load(handle)
bench = design.get("bench")
if not bench:
    sys.exit(f"{design_path} has no bench section")
for key in ("top", "files", "plusargs"):
    if not bench.get(key):
        sys.exit(f"{design_path} has no bench {key}")

missing = [path for path in design["files"] + bench["files"] + bench.get("data", [])
           if not os.path.isfile(path)]
missing += [path for path in design.get("inc", []) + bench.get("inc", []) if not os.path.isdir(path)]
if missing:
    sys.exit("missing: " + " ".join(missing))

# sources
sources = ["--timescale", bench.get("timescale", "1ns/1ps")]
for folder in design.get("inc", []) + bench.get("inc", []):
    sources += ["-I", os.path.abspath(folder)]
sources += [os.path.abspath(path) for path in design["files"] + bench["files"] + arguments.extra]
sources += ["--top", arguments.top or bench["top"]]
with open(os.path.join(work, "sources.f"), "w") as handle:
    handle.write("\n".join(sources) + "\n")

# The bench opens its data files by a path relative to the working folder, so each
# file is linked under every path that a bench source quotes for it. A file that no
# source names is linked under its own path.
texts = []
headers = [os.path.join(folder, name) for folder in bench.get("inc", []) for name in sorted(os.listdir(folder))
           if name.endswith((".sv", ".svh", ".v", ".vh"))]
for path in bench["files"] + headers:
    with open(path, errors="replace") as handle:
        texts.append(handle.read())
with open(os.path.join(work, "data.txt"), "w") as handle:
    for path in bench.get("data", []):
        name = os.path.basename(path)
        quoted = set()
        for text in texts:
            quoted.update(re.findall(r'"([^"\s]*' + re.escape(name) + r')"', text))
        quoted = {place for place in quoted if place == name or place.endswith("/" + name)}
        for place in sorted(quoted) or [os.path.normpath(path)]:
            if os.path.isabs(place) or place.startswith(".."):
                sys.exit(f"the bench reads {place}, which cannot be placed in a run folder")
            handle.write(f"{os.path.abspath(path)} {place}\n")

# runs, with the clock period unless a run sets its own
period = design.get("clocks", [{}])[0].get("period_ns")
selected = set(wanted.replace(",", " ").split())
chosen = []
tests = set()
for plusargs in bench["plusargs"]:
    words = plusargs.split()
    test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
    tests.add(test)
    if selected and test not in selected:
        continue
    label = "_".join(word.lstrip("+").replace("=", "") if not word.startswith("+test=") else test
                     for word in words)
    label = re.sub(r"[^A-Za-z0-9_.-]", "_", label)
    extra = f" +period_ns={period}" if period and "+period_ns=" not in plusargs else ""
    chosen.append(f"{label}\t{plusargs}\t{plusargs}{extra}")
if selected - tests:
    sys.exit("no run named " + " ".join(sorted(selected - tests)))
with open(os.path.join(work, "runs.txt"), "w") as handle:
    handle.write("\n".join(chosen) + "\n")
print(f"timeout {int(bench.get('seconds', 30)) * 10}")
print(f"bench {bench['top']}")
print(f"sources {os.path.commonpath([os.path.dirname(path) for path in design['files'] + bench['files']])}")