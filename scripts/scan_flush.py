#!/usr/bin/env python3
"""Scan chains of a gate netlist: traces them for the flush simulation and judges its record."""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
VT_SUFFIX = re.compile(r"^(\s*\w+_ASAP7_75t_)(SL|L)(?=\s)", re.M)
SHIFT_LINE = re.compile(r"^shift (\d+) ([01xzXZ]+) ([01xzXZ]+)\s*$")
CHAIN_COUNT = 8


def plain(name):
    return name.replace("\\", "").strip()


def is_scan_flop(cell):
    return cell.startswith("SDF")


def inverts(cell):
    """True for an inverter, False for a buffer, None for any other cell."""
    if cell.startswith(("INV", "CKINV")):
        return True
    if cell.startswith(("BUF", "HB")):
        return False
    return None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    pins = {}
    loads = collections.defaultdict(list)
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in {"module", "input", "output", "inout", "wire", "assign"}:
            continue
        cell, name, body = match.groups()
        name = plain(name)
        cells[name] = cell
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            net = plain(net)
            pins[name][pin] = net
            if pin not in {"Y", "QN", "GCLK"}:
                loads[net].append((name, pin))
    return text, cells, pins, loads


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(2)), "flops": []}
            elif line.strip() and current is not None:
                chains[current]["flops"].append(plain(line))
    return chains


def next_stop(net, chain, cells, pins, loads):
    """From a net, through buffers and inverters, to every SI pin or scan_out port reached."""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append(("port", net, parity))
        for inst, pin in loads.get(net, []):
            cell = cells[inst]
            if is_scan_flop(cell) and pin == "SI":
                stops.append(("flop", inst, parity))
            elif inverts(cell) is not None and pin == "A" and "Y" in pins[inst]:
                frontier.append((pins[inst]["Y"], parity ^ inverts(cell)))
    return stops


def trace_chain(chain, cells, pins, loads):
    """Flops in order and the inversions between scan_in and scan_out, or the fault found."""
    net = f"scan_in[{chain}]"
    flops = []
    visited = set()
    inversions = 0
    while True:
        stops = next_stop(net, chain, cells, pins, loads)
        where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
        if not stops:
            return flops, inversions, f"open {where}"
        if len(stops) > 1:
            return flops, inversions, f"fork {where} to {len(stops)} scan inputs"
        kind, name, parity = stops[0]
        inversions += parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inversions, f"ends on {name}"
            return flops, inversions, None
        if name in visited:
            return flops, inversions, f"loop at {name}"
        visited.add(name)
        flops.append(name)
        inversions += 1
        net = pins[name].get("QN")
        if not net:
            return flops, inversions, f"open at the QN of {name}"


def prepare(args):
    text, cells, pins, loads = read_netlist(args.netlist)
    listed = read_chain_list(args.chains)
    faults = 0
    longest = 0
    with open(args.expect, "w") as out:
        for chain in range(CHAIN_COUNT):
            flops, inversions, fault = trace_chain(chain, cells, pins, loads)
            length = listed.get(chain, {}).get("length")
            if fault is None and flops != listed.get(chain, {}).get("flops"):
                fault = f"netlist order differs from the chain list ({len(flops)} flops traced, {length} listed)"
            if fault:
                faults += 1
                print(f"scan-flush: chain {chain} {fault}")
            longest = max(longest, length or 0, len(flops))
            out.write(f"chain {chain} length {length} traced {len(flops)} inversions {inversions} "
                      f"fault {'none' if fault is None else fault}\n")
    print(f"scan-flush: {sum(1 for cell in cells.values() if is_scan_flop(cell))} scan flops, "
          f"{len(listed)} chains listed, {faults} with a fault in the netlist")

    # All threshold flavours share one function, so the simulation takes the RVT models.
    with open(args.output, "w") as out:
        out.write(VT_SUFFIX.sub(r"\1R", text))
    with open(args.cycles, "w") as out:
        out.write(f"{longest + 100}\n")
    return 0


def judge(args):
    expected = {}
    with open(args.expect) as handle:
        for line in handle:
            words = line.split(maxsplit=9)
            expected[int(words[1])] = {"length": int(words[3]) if words[3] != "None" else None,
                                       "inversions": int(words[7]), "fault": words[9].strip()}
    inputs, outputs = {}, {}
    with open(args.log) as handle:
        for line in handle:
            match = SHIFT_LINE.match(line)
            if match:
                cycle = int(match.group(1))
                inputs[cycle] = match.group(2)[::-1].lower()
                outputs[cycle] = match.group(3)[::-1].lower()
    if len(expected) != CHAIN_COUNT or not outputs:
        print(f"scan-flush FAIL: no record to judge ({len(expected)} chains expected, {len(outputs)} cycles)")
        return 1

    cycles = max(outputs)
    failed = []
    lengths = []
    for chain in range(CHAIN_COUNT):
        length = expected[chain]["length"]
        known = [cycle for cycle in range(1, cycles + 1) if outputs[cycle][chain] in "01"]
        if not known:
            fault = expected[chain]["fault"]
            failed.append(f"chain {chain} never shows the pattern"
                          + ("" if fault == "none" else f" (netlist: {fault})"))
            continue
        delay = known[0]
        polarity = int(outputs[delay][chain]) ^ int(inputs[1][chain])
        wrong = [cycle for cycle in range(delay, cycles + 1)
                 if outputs[cycle][chain] != str(int(inputs[cycle - delay + 1][chain]) ^ polarity)]
        lengths.append(delay)
        notes = []
        if wrong:
            notes.append(f"{len(wrong)} wrong bits from cycle {wrong[0]}")
        if delay != length:
            notes.append(f"pattern after {delay} cycles, chain length {length}")
        if polarity != expected[chain]["inversions"] % 2:
            notes.append(f"{'inverted' if polarity else 'true'} against {expected[chain]['inversions']} inversions")
        if cycles - delay < 80:
            notes.append(f"only {cycles - delay} cycles seen after the first bit")
        if expected[chain]["fault"] != "none":
            notes.append(f"netlist: {expected[chain]['fault']}")
        if notes:
            failed.append(f"chain {chain} " + ", ".join(notes))
        print(f"scan-flush: chain {chain} length {length}, pattern out after {delay} cycles, "
              f"{expected[chain]['inversions']} inversions, {len(wrong)} wrong bits")

    if failed:
        print(f"scan-flush FAIL: {len(failed)} of {CHAIN_COUNT} chains: " + "; ".join(failed))
        return 1
    print(f"scan-flush PASS: {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops, each shows its pattern "
          f"after exactly its length, {cycles} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the chains and write the netlist to simulate")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True, help="chain list of the stitching")
    step.add_argument("--output", required=True, help="netlist for the simulation")
    step.add_argument("--expect", required=True, help="traced lengths and inversions")
    step.add_argument("--cycles", required=True, help="file for the number of shift cycles")
    step = steps.add_parser("judge", help="judge the simulation record")
    step.add_argument("--expect", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    sys.exit(prepare(args) if args.step == "prepare" else judge(args))


if __name__ == "__main__":
    main()
