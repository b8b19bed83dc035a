#!/usr/bin/env python3
"""Workload power of a signed-off layout by instance group, from the sign-off power check's
per-instance table, its activity file and the layout's DEF."""

import argparse
import collections
import json
import math
import re
import sys
import tomllib

MACRO_GROUPS = [
    ("microcode", re.compile(r"^u_seq/u_ucode")),
    ("above-row store", re.compile(r"^u_mem/u_nbr/g_bank")),
    ("collocated store", re.compile(r"^u_mem/u_col/")),
    ("scratch", re.compile(r"^u_mem/u_scratch/")),
]
CLOCK_PINS = {"CLK", "clk"}
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOP = re.compile(r"DFF|SDF|DHL|DLL")
FILLER = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    sys.exit(f"power-groups: {message}")


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power")
            instances[plain(fields[0])] = (fields[1], *values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_def(path):
    """Components with their cells, and each net's pins and use."""
    cells = {}
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END" and section:
                section = None
                continue
            if not section:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                if fields[0] == "-":
                    cells[plain(fields[1])] = fields[2]
            else:
                head = text.split("+", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                use = re.search(r"\+\s*USE\s+(\w+)", text)
                nets.append(([(plain(inst), pin) for inst, pin in pins if inst != "PIN"],
                             use.group(1) if use else "SIGNAL"))
    if not cells or not nets:
        fail(f"{path}: no components or no nets")
    return cells, nets


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def clock_pin_energy(paths):
    """Energy per edge of each macro's clock pins, from its Liberty (constant tables)."""
    energy = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        if not cell or not re.search(r'leakage_power_unit\s*:\s*"1uW"', text):
            fail(f"{path}: no cell or an unexpected power unit")
        pins = {}
        for name, body in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            if not re.search(r"\bclock\s*:\s*true", body):
                continue
            rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
            fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
            if not rise or not fall:
                fail(f"{path}: no rise or fall power on {name}")
            values = [float(value) for value in rise.group(1).split(",") + fall.group(1).split(",")]
            if max(values) - min(values) > 1e-9:
                fail(f"{path}: the energy of {name} depends on slew, which this report does not model")
            pins[name] = values[0] * 1e-12
        if not pins:
            fail(f"{path}: no clock pin")
        energy[cell.group(1)] = pins
    return energy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    report = json.load(open(f"{arguments.signoff}/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_ns"):
        if key not in figures:
            fail(f"{arguments.signoff}/report.json has no figure {key}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"{arguments.signoff}: the power check did not pass")
    instances = read_instances(f"{arguments.signoff}/power/instances.tsv")
    activity = read_activity(f"{arguments.signoff}/activity/activity.tcl")
    energy = clock_pin_energy([f"{arguments.signoff}/power/macro{index}.lib" for index in range(4)])
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    cells, nets = read_def(arguments.def_path)

    missing = [name for name in instances if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, first {missing[0]}")

    # Nets by instance, clock nets, and the net on each macro's clock pin
    net_of = collections.defaultdict(list)
    clock_output = set()
    for index, (pins, use) in enumerate(nets):
        loads = {(inst, pin) for inst, pin in pins}
        to_clock_pins = any(pin in CLOCK_PINS for inst, pin in loads)
        for inst, pin in pins:
            net_of[inst].append(index)
        for inst, pin in pins:
            if pin == "Y" and BUFFER.match(cells.get(inst, "")) and (use == "CLOCK" or to_clock_pins):
                clock_output.add(inst)
    # Clock source of each flop: the first clock gate back through buffers and inverters,
    # the divider's gate for clk_lite, or the clock port
    driver_of = {}
    for index, (pins, use) in enumerate(nets):
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                driver_of[index] = inst
    input_net = {}
    for index, (pins, use) in enumerate(nets):
        for inst, pin in pins:
            if pin in ("A", "CLK"):
                input_net[(inst, pin)] = index

    def clock_source(flop):
        index = input_net.get((flop, "CLK"))
        for _ in range(64):
            inst = driver_of.get(index)
            if inst is None:
                return "clock port"
            if cells[inst].startswith("ICG"):
                return "clk_lite divider" if inst.startswith("u_clkrst/u_lite_gate") else "clock gate"
            index = input_net.get((inst, "A"))
        fail(f"no clock source found for {flop}")

    # Units: the first level of the hierarchy, else the unit that most of a cell's
    # neighbours on signal nets belong to
    def own_unit(name):
        head = name.split("/", 1)[0]
        return head if "/" in name and head.startswith("u_") else None

    unit = {name: own_unit(name) for name in instances}
    for _ in range(20):
        changed = 0
        for name in instances:
            if unit[name] is not None or FILLER.match(instances[name][0]):
                continue
            votes = collections.Counter()
            for index in net_of.get(name, []):
                pins, use = nets[index]
                if use != "SIGNAL" or len(pins) > 64:
                    continue
                for other, pin in pins:
                    if other != name and unit.get(other):
                        votes[unit[other]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break

    # Groups
    rows = collections.OrderedDict()

    split_rows = collections.OrderedDict()

    def add(group, name, total=True):
        cell, internal, switching, leakage, total_w = instances[name]
        row = (rows if total else split_rows).setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total_w

    macro_rows = collections.OrderedDict((group, [0, 0.0, 0.0, 0.0, 0.0, 0.0]) for group, _ in MACRO_GROUPS)
    period = figures["period_ns"] * 1e-9
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if cell.startswith("fake"):
            group = next((label for label, pattern in MACRO_GROUPS if pattern.match(name)), None)
            if group is None:
                fail(f"macro {name} belongs to no group")
            if cell not in energy or cell not in macro_mw:
                fail(f"no clock pin energy or no macro_mw for {cell}")
            clock_w = 0.0
            edges = 0.0
            for pin, joules in energy[cell].items():
                key = name.replace("/", ".") + "." + pin
                if key not in activity:
                    fail(f"no activity for the {pin} pin of {name}")
                clock_w += joules * activity[key][0]
                edges = max(edges, activity[key][0] * period / 2)
            if clock_w > internal * 1.001:
                fail(f"{name}: the clk pin's Liberty energy gives {clock_w:.3e} W, more than the instance's "
                     f"internal power {internal:.3e} W")
            row = macro_rows[group]
            row[0] += 1
            row[1] += clock_w
            row[2] += internal - clock_w + switching
            row[3] += leakage
            row[4] += macro_mw[cell] * 1e-3
            row[5] += edges
        elif cell.startswith("ICG"):
            add("clock gates", name)
        elif name in clock_output or re.match(r"^(clkbuf|clkload|sram_clock_)", name):
            add("clock tree buffers and inverters", name)
        elif re.match(r"^hold[0-9]+$", name):
            add("hold cells", name)
        elif name.startswith("scan_enable_"):
            add("scan enable tree", name)
        elif FILLER.match(cell):
            add("fillers, taps and decaps", name)
        elif name.startswith("spare_"):
            add("spare gates and ties", name)
        elif FLOP.search(cell):
            add(f"flops, {unit[name] or 'no unit'}", name)
            add(f"all flops behind a {clock_source(name)}" if clock_source(name) == "clock gate"
                else f"all flops on the {clock_source(name)}", name, total=False)
        else:
            add(f"logic, {unit[name] or 'no unit'}", name)

    # Report
    milli = 1e3
    lines = [arguments.title,
             f"from the power check of {arguments.signoff} (TT, workload run, period {figures['period_ns']} ns)"]
    lines.append("")
    lines.append("power check's classes                 mW")
    for key, label in (("power_mw", "total"), ("internal_power_mw", "internal (Liberty)"),
                       ("switching_power_mw", "switching (Liberty)"), ("leakage_power_mw", "leakage (Liberty)"),
                       ("clock_power_mw", "clock network"), ("sequential_power_mw", "sequential"),
                       ("combinational_power_mw", "combinational"), ("macro_power_mw", "macros, with macro_mw")):
        lines.append(f"{label:36s} {figures[key]:8.3f}")
    lines.append("")
    lines.append(f"{'macro group':20s} {'count':>5s} {'clk pin':>8s} {'pins':>8s} {'leakage':>8s} "
                 f"{'macro_mw':>8s} {'total':>8s}  clk edges per cycle")
    macro_total = 0.0
    for group, (count, clock_w, other_w, leakage_w, added_w, edges) in macro_rows.items():
        total = clock_w + other_w + leakage_w + added_w
        macro_total += total
        lines.append(f"{group:20s} {count:5d} {clock_w*milli:8.3f} {other_w*milli:8.3f} {leakage_w*milli:8.3f} "
                     f"{added_w*milli:8.3f} {total*milli:8.3f}  {edges / max(count, 1):.3f}")
    lines.append(f"{'macros':20s} {sum(r[0] for r in macro_rows.values()):5d} "
                 f"{sum(r[1] for r in macro_rows.values())*milli:8.3f} {sum(r[2] for r in macro_rows.values())*milli:8.3f} "
                 f"{sum(r[3] for r in macro_rows.values())*milli:8.3f} {sum(r[4] for r in macro_rows.values())*milli:8.3f} "
                 f"{macro_total*milli:8.3f}")
    lines.append("")
    lines.append(f"{'group':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  (mW)")
    order = sorted(rows.items(), key=lambda item: (
        0 if item[0].startswith("clock tree") else 1 if item[0] == "clock gates" else
        2 if item[0].startswith("flops") else 3 if item[0] == "hold cells" else
        4 if item[0].startswith("logic") else 5, item[0]))
    logic_total = 0.0
    for group, (count, internal, switching, leakage, total) in order:
        logic_total += total
        lines.append(f"{group:44s} {count:7d} {internal*milli:9.3f} {switching*milli:9.3f} {leakage*milli:9.3f} "
                     f"{total*milli:9.3f}")
    lines.append("")
    lines.append("flops by clock source (included in the rows above)")
    for group, (count, internal, switching, leakage, total) in sorted(split_rows.items()):
        lines.append(f"{group:44s} {count:7d} {internal*milli:9.3f} {switching*milli:9.3f} {leakage*milli:9.3f} "
                     f"{total*milli:9.3f}")
    grand = macro_total + logic_total
    lines.append("")
    lines.append(f"macros {macro_total*milli:.3f} mW + other cells {logic_total*milli:.3f} mW = {grand*milli:.4f} mW "
                 f"(power check: {figures['power_mw']:.4f} mW)")
    if not math.isclose(grand * milli, figures["power_mw"], rel_tol=1e-5):
        fail(f"the groups add up to {grand*milli:.3f} mW, the power check gives {figures['power_mw']:.3f} mW")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
