#!/usr/bin/env python3
"""Macro and clock-gate activity of a bench run, with the flops behind each gate of the final netlist."""

import argparse
import collections
import re
import sys

COUNT = re.compile(
    r"^ACTIVITY (?:"
    r"(?P<kind>sram|regfile) (?P<macro>\S+)(?: macro (?P<inside>\S+))? edges (?P<edges>\d+) read (?P<read>\d+)"
    r" write (?P<write>\d+) both (?P<both>\d+) idle (?P<idle>\d+) unknown (?P<unknown>\d+)"
    r"(?: we_high (?P<we_high>\d+))?(?P<pins>(?: pin \S+ pulses \d+ open \d+ unknown \d+ xpulses \d+)*)"
    r"|gate (?P<gate>\S+) edges (?P<gate_edges>\d+) open (?P<open>\d+) unknown (?P<gate_unknown>\d+)"
    r" pulses (?P<pulses>\d+)"
    r"|clock (?P<clock>\S+) edges (?P<clock_edges>\d+)"
    r"|end (?P<end>[0-9.]+) ns"
    r")$"
)
PIN_COUNT = re.compile(r" pin (\S+) pulses (\d+) open (\d+) unknown (\d+) xpulses (\d+)")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
MACRO_CLOCK_PINS = ("clk", "wclk", "rclk")
# count fields of the accesses that a clock pin's enable passes
PIN_ACCESSES = {"clk": ("read", "write", "both"), "wclk": ("write", "both"), "rclk": ("read", "both")}
REPEATERS = ("BUF", "INV", "CKINV", "HB")
DIVIDER = "u_clkrst.u_lite_gate.u_icg"
GROUPS = (("u_ucode", "microcode store"), ("u_above", "above-row store"), ("u_col", "collocated store"),
          ("u_scratch", "scratch"))


def fail(message):
    sys.exit(f"activity FAIL: {message}")


def scope_of(path):
    """Design path of a counter, below the bench's dut and without the counter itself."""
    _, separator, tail = path.partition(".dut.")
    if not separator or not tail.endswith(".u_activity"):
        fail(f"count line for {path}, which is not a counter inside the bench's dut")
    return tail[: -len(".u_activity")]


def read_counts(path):
    macros = {}
    gates = {}
    clocks = {}
    end = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the counts: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("ACTIVITY"):
                continue
            match = COUNT.match(line)
            if not match:
                fail(f"{path}:{number}: count line not understood: {line}")
            fields = match.groupdict()
            if fields["macro"]:
                name = scope_of(fields["macro"])
                if bool(fields["inside"]) != bool(fields["pins"]):
                    fail(f"{path}:{number}: a wrapper's count line needs both the macro's name and its pins: {line}")
                if fields["inside"]:
                    name = f"{name}.{fields['inside']}"
                if name in macros:
                    fail(f"{path}:{number}: second count line for macro {name}")
                macros[name] = {key: int(fields[key]) if fields[key] is not None else None
                                for key in ("edges", "read", "write", "both", "idle", "unknown", "we_high")}
                macros[name]["kind"] = fields["kind"]
                macros[name]["pins"] = None
                if fields["pins"]:
                    macros[name]["pins"] = {
                        pin: {"pulses": int(pulses), "open": int(opened), "unknown": int(unknown),
                              "xpulses": int(xpulses)}
                        for pin, pulses, opened, unknown, xpulses in PIN_COUNT.findall(fields["pins"])}
            elif fields["gate"]:
                name = scope_of(fields["gate"])
                if name in gates:
                    fail(f"{path}:{number}: second count line for gate {name}")
                gates[name] = {"edges": int(fields["gate_edges"]), "open": int(fields["open"]),
                               "unknown": int(fields["gate_unknown"]), "pulses": int(fields["pulses"])}
            elif fields["clock"]:
                clocks[fields["clock"]] = int(fields["clock_edges"])
            else:
                end = float(fields["end"])

    for clock in ("clk", "clk_lite"):
        if clock not in clocks:
            fail(f"{path} has no edge count for {clock}")
    if end is None:
        fail(f"{path} has no end time")
    if clocks["clk"] == 0:
        fail(f"{path} counts no clk edge")
    if not macros or not gates:
        fail(f"{path} has {len(macros)} macro and {len(gates)} gate count lines")
    return macros, gates, clocks, end


def check_verdict(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        fail(f"cannot read the run log: {error}")
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts:
        fail(f"{path} has no BENCH PASS, so the counts are not those of a finished run")
    if "BENCH FAIL" in verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"{path} ends in {verdicts[-1]}, with {verdicts.count('BENCH FAIL')} failures")


def net_name(text):
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    flops = {}
    gates = {}
    macros = {}
    loads = collections.defaultdict(list)
    repeater_output = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")

    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, instance, body = match.groups()
        name = instance.lstrip("\\").replace("/", ".")
        is_flop = "DFF" in cell or cell.startswith("SDF")
        is_gate = cell.startswith("ICG")
        is_repeater = cell.startswith(REPEATERS)
        is_macro = cell.startswith(("fakeram", "fakeregfile"))
        if not (is_flop or is_gate or is_repeater or is_macro):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if is_flop:
            flops[name] = cell
            loads[pins.get("CLK")].append(("flop", name))
        elif is_gate:
            gates[name] = pins.get("GCLK")
            loads[pins.get("CLK")].append(("gate", name))
        elif is_repeater:
            repeater_output[name] = pins.get("Y")
            loads[pins.get("A")].append(("repeater", name))
        else:
            macros[name] = cell
            for pin in MACRO_CLOCK_PINS:
                if pin in pins:
                    loads[pins[pin]].append(("macro", (name, pin)))

    if not flops or not gates or not macros:
        fail(f"{path} has {len(flops)} flops, {len(gates)} clock gates and {len(macros)} macros")
    return flops, gates, macros, loads, repeater_output


def clock_tree(net, loads, repeater_output):
    """Flops, gates and macros reached from a net through buffers and inverters."""
    reached = collections.defaultdict(set)
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for kind, name in loads.get(current, ()):
            if kind == "repeater":
                pending.append(repeater_output[name])
            else:
                reached[kind].add(name)
    return reached


def place_flops(gates, loads, repeater_output):
    """Clock of every gate and macro clock pin, and the flops behind each gate and on the clock port.

    A macro clock pin maps to its clock and to the gate in front of it, if any; the clock
    of a gated pin is the one at the gate's input."""
    root = clock_tree("clk", loads, repeater_output)
    if not root["flop"] and not root["gate"]:
        fail("nothing is reached from the clock port clk through buffers and inverters")
    gate_clock = {name: "clk" for name in root["gate"]}
    macro_clock = {pin: ("clk", None) for pin in root["macro"]}
    behind = {}
    pending = sorted(root["gate"])
    while pending:
        gate = pending.pop()
        if gate in behind:
            continue
        tree = clock_tree(gates[gate], loads, repeater_output)
        behind[gate] = tree["flop"]
        below = "clk_lite" if gate == DIVIDER else f"output of {gate}"
        for child in tree["gate"]:
            gate_clock[child] = below
            pending.append(child)
        for pin in tree["macro"]:
            macro_clock[pin] = ("clk_lite", None) if gate == DIVIDER else (gate_clock[gate], gate)
    return root["flop"], behind, gate_clock, macro_clock


def group_of(name):
    for key, group in GROUPS:
        if key in name:
            return group
    return "other"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def read_activity(path):
    duty = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = ACTIVITY_LINE.match(line.strip())
                if match:
                    duty[match.group(1).replace("\\", "")] = float(match.group(3))
    except OSError as error:
        fail(f"cannot read the activity file: {error}")
    if not duty:
        fail(f"{path} has no activity lines")
    return duty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="file with the run's ACTIVITY lines")
    parser.add_argument("--log", required=True, help="the run's log, which must end in BENCH PASS")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True, help="bench top and plusargs of the run")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--activity", help="sign-off activity file of the same workload on the netlist")
    args = parser.parse_args()

    check_verdict(args.log)
    counts_macros, counts_gates, clocks, end = read_counts(args.counts)
    flops, gates, macros, loads, repeater_output = read_netlist(args.netlist)
    on_clock, behind, gate_clock, macro_clock = place_flops(gates, loads, repeater_output)

    # netlist against run
    missing = sorted(set(macros) - set(counts_macros))
    if missing:
        fail(f"no count line for the netlist's macro {', '.join(missing)}")
    missing = sorted(set(gates) - set(counts_gates))
    if missing:
        fail(f"no count line for the netlist's clock gate {', '.join(missing[:5])}"
             + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    extra_macros = sorted(set(counts_macros) - set(macros))
    if extra_macros:
        fail(f"macro {', '.join(extra_macros)} of the run is not in the netlist")
    rtl_only_gates = sorted(set(counts_gates) - set(gates))
    unclocked = sorted(set(gates) - set(gate_clock))
    if unclocked:
        fail(f"clock gate {', '.join(unclocked[:5])} is not reached from clk through buffers and inverters")

    # counts add up
    placements = {count["pins"] is None for count in counts_macros.values()}
    if len(placements) > 1:
        fail("the run counts some macros in their wrappers and others at their own pins")
    edges_of = dict(clocks)
    clock_pins = collections.defaultdict(dict)
    for (name, pin), place in macro_clock.items():
        clock_pins[name][pin] = place
    for name in sorted(counts_macros, key=natural):
        count = counts_macros[name]
        total = count["read"] + count["write"] + count["both"] + count["idle"] + count["unknown"]
        if total != count["edges"]:
            fail(f"macro {name}: read, write, both, idle and unknown add up to {total}, not {count['edges']}")
        pins = clock_pins.get(name)
        if not pins:
            fail(f"no clock pin of macro {name} is reached from clk through buffers, inverters and gates")
        gated_pins = sorted((pin, gate) for pin, (_, gate) in pins.items() if gate)
        if count["pins"] is None and gated_pins:
            fail(f"macro {name} is counted at its own clock pins, which the netlist puts behind clock gates ("
                 + ", ".join(f"{pin} behind {gate}" for pin, gate in gated_pins)
                 + "): a gated pin has edges only in accessed cycles, so the idle cycles are lost; "
                 "count on the wrapper's clk")
        for pin, (clock, gate) in sorted(pins.items()):
            if clock in edges_of and count["edges"] != edges_of[clock]:
                fail(f"macro {name} counts {count['edges']} edges, but {clock} has {edges_of[clock]}")
            if count["pins"] is None:
                continue
            if pin not in count["pins"]:
                fail(f"macro {name}: no count of its clock pin {pin}")
            counted = count["pins"][pin]
            accesses = sum(count[key] for key in PIN_ACCESSES[pin])
            if not accesses <= counted["open"] <= accesses + count["unknown"]:
                fail(f"macro {name}: the enable of {pin} is high on {counted['open']} edges, "
                     f"against {accesses} accesses")
            if gate is None and counted["pulses"] != count["edges"]:
                fail(f"macro {name}: {pin} is on {clock} without a gate in the netlist, but has "
                     f"{counted['pulses']} edges against {count['edges']}")
            if gate is not None and counted["pulses"] != counted["open"]:
                fail(f"macro {name}: {pin} has {counted['pulses']} edges, but its enable is high on "
                     f"{counted['open']} edges of the wrapper's clk, so gate {gate} is not open on exactly "
                     "the accessed cycles")
            if counted["xpulses"] > counted["unknown"]:
                fail(f"macro {name}: {pin} has {counted['xpulses']} edges to X, but its enable is unknown "
                     f"on {counted['unknown']} edges only")
            if gate is not None and counts_gates[gate]["pulses"] != counted["pulses"] + counted["xpulses"]:
                fail(f"macro {name}: {pin} has {counted['pulses'] + counted['xpulses']} edges, but gate {gate}, "
                     f"which drives it in the netlist, gives {counts_gates[gate]['pulses']} pulses")
        extra = sorted(set(count["pins"] or ()) - set(pins))
        if extra:
            fail(f"macro {name}: pin {', '.join(extra)} of the run is no clock pin of the netlist's macro")
    for name, count in counts_gates.items():
        if not count["open"] <= count["pulses"] <= count["open"] + count["unknown"]:
            fail(f"gate {name}: {count['pulses']} gated pulses against {count['open']} open edges")
        clock = gate_clock.get(name)
        if clock in edges_of and count["edges"] != edges_of[clock]:
            fail(f"gate {name} counts {count['edges']} edges, but the netlist puts it on {clock}, "
                 f"which has {edges_of[clock]}")

    lines = [f"Activity of {args.run}, BENCH PASS, sources {args.sources}, netlist {args.netlist}, "
             f"simulator {args.simulator}", ""]
    lines += ["Run",
              f"  clk edges         {clocks['clk']}",
              f"  clk_lite edges    {clocks['clk_lite']}",
              f"  end of run        {end:.3f} ns", ""]

    # macros
    width = max(len(name) for name in macros)
    in_wrappers = any(count["pins"] for count in counts_macros.values())
    counted_on = "the wrappers' clk" if in_wrappers else "clk"
    lines.append(f"SRAM macros, edges of {counted_on} (X: enable unknown)")
    lines.append(f"  {'group':<17} {'instance':<{width}} {'cell':<19} {'read':>7} {'write':>7} "
                 f"{'rd+wr':>7} {'idle':>7} {'X':>3} {'idle %':>7}")
    order = {group: index for index, (_, group) in enumerate(GROUPS)}
    ordered = sorted(macros, key=lambda item: (order.get(group_of(item), len(order)), natural(item)))
    for name in ordered:
        count = counts_macros[name]
        both = str(count["both"]) if count["kind"] == "regfile" else "-"
        lines.append(f"  {group_of(name):<17} {name:<{width}} {macros[name]:<19} {count['read']:>7} "
                     f"{count['write']:>7} {both:>7} {count['idle']:>7} {count['unknown']:>3} "
                     f"{percent(count['idle'], count['edges']):>7.2f}")
    lines.append("")

    # macro clock pins
    if not in_wrappers:
        clocks_used = sorted({clock for clock, _ in macro_clock.values()})
        lines.append(f"Macro clock pins: {len(macro_clock)}, on {' and '.join(clocks_used)} without a clock gate, "
                     "so the macros are counted at their own pins")
        lines.append("")
    else:
        gate_width = max(len(gate or "none") for _, gate in macro_clock.values())
        lines.append("Macro clock pins, edges of the wrappers' clk by the pin's enable (X: enable unknown), "
                     "and the pulses that reach the pin (X pulses left out)")
        lines.append(f"  {'instance':<{width}} {'pin':<4} {'gate':<{gate_width}} {'open':>7} {'idle':>7} {'X':>3} "
                     f"{'pulses':>7} {'open %':>7}")
        pin_edges = 0
        free_edges = 0
        for name, pin in sorted(macro_clock, key=lambda item: (ordered.index(item[0]), item[1])):
            gate = macro_clock[(name, pin)][1]
            count = counts_macros[name]
            counted = count["pins"][pin]
            idle = count["edges"] - counted["open"] - counted["unknown"]
            pin_edges += counted["pulses"]
            free_edges += count["edges"]
            lines.append(f"  {name:<{width}} {pin:<4} {gate or 'none':<{gate_width}} {counted['open']:>7} "
                         f"{idle:>7} {counted['unknown']:>3} {counted['pulses']:>7} "
                         f"{percent(counted['open'], count['edges']):>7.2f}")
        lines.append(f"  {len(macro_clock)} pins, {pin_edges} pulses against {free_edges} edges of the "
                     f"wrappers' clk ({percent(pin_edges, free_edges):.2f} %)")
        lines.append("")

    # gates
    flop_total = len(flops)
    width = max(len(name) for name in gates)
    lines.append("Clock gates, edges of the input clock (X: latched enable unknown)")
    lines.append(f"  {'gate':<{width}} {'clock':<8} {'edges':>7} {'open':>7} {'X':>3} {'open %':>7} {'flops':>6}")
    below_half = 0
    for name in sorted(gates, key=natural):
        count = counts_gates[name]
        fraction = count["open"] / count["edges"] if count["edges"] else 0.0
        if fraction < 0.5 and name != DIVIDER:
            below_half += len(behind[name])
        lines.append(f"  {name:<{width}} {gate_clock[name]:<8} {count['edges']:>7} {count['open']:>7} "
                     f"{count['unknown']:>3} {100.0 * fraction:>7.2f} {len(behind[name]):>6}")
    lines.append("")

    # flop shares
    gated = sum(len(names) for gate, names in behind.items() if gate != DIVIDER)
    on_divider = len(behind.get(DIVIDER, ()))
    placed = set(on_clock).union(*behind.values())
    unplaced = sorted(set(flops) - placed)
    lines.append("Flops of the netlist")
    lines.append(f"  {'all flops':<44} {flop_total:>6}")
    rows = [("behind a clock gate (divider excluded)", gated),
            ("behind a gate open less than half the time", below_half),
            ("on no gate, clk through buffers only", len(on_clock)),
            ("on no gate, clk_lite from the divider", on_divider),
            ("on no gate, both", len(on_clock) + on_divider),
            ("not placed on either clock", len(unplaced))]
    for label, number in rows:
        lines.append(f"  {label:<44} {number:>6} {percent(number, flop_total):>6.2f} %")
    for name in unplaced[:10]:
        lines.append(f"    not placed: {name} ({flops[name]})")
    for name in rtl_only_gates:
        lines.append(f"  gate {name} of the run is not in the netlist")
    lines.append("")

    # sign-off activity file
    if args.activity:
        duty = read_activity(args.activity)
        lines.append(f"Against {args.activity} (run: share of edges with the pin high, netlist: share of time high)")
        lines.append(f"  {'pin':<{width + 12}} {'run':>8} {'netlist':>8}")
        compared = 0
        worst = 0.0
        for name in sorted(macros, key=natural):
            count = counts_macros[name]
            if count["kind"] == "regfile":
                pairs = (("ren_in", count["read"] + count["both"]), ("wen_in", count["write"] + count["both"]))
            else:
                pairs = (("ce_in", count["read"] + count["write"]), ("we_in", count["we_high"]))
            for pin, high in pairs:
                key = f"{name}.{pin}"
                if key in duty:
                    share = high / count["edges"]
                    worst = max(worst, abs(share - duty[key]))
                    compared += 1
                    lines.append(f"  {key:<{width + 12}} {share:>8.5f} {duty[key]:>8.5f}")
        for name in sorted(gates, key=natural):
            key = f"{name}.ENA"
            if key in duty:
                count = counts_gates[name]
                share = count["open"] / count["edges"]
                worst = max(worst, abs(share - duty[key]))
                compared += 1
                lines.append(f"  {key:<{width + 12}} {share:>8.5f} {duty[key]:>8.5f}")
        if not compared:
            fail(f"{args.activity} has none of the macro or gate pins")
        lines.append(f"  {compared} pins compared, largest difference {worst:.5f}")
        lines.append("")
    else:
        lines.append("No sign-off activity file given, so the run's shares are not compared with the power check's")
        lines.append("")

    text = "\n".join(lines)
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
