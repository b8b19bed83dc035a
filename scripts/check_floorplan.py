#!/usr/bin/env python3
"""Holds the floorplan and placed DEF of mvp_top, and the flow's settings, to the floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

TARGETS = {
    "core_utilization": 0.52,
    "core_aspect": 1.5,
    "macro_halo": 5.0,
    "scan_chain_count": 8,
    "signal_layers": "M1-M7",
}
UTILIZATION_TOLERANCE = 1.0  # percentage points
MICROCODE_CHANNEL = (20.0, 25.0)
ECO_DENSITY = 0.60
ECO_DEPTH = 25.0
ROW_HEIGHT = 0.27
WEST = ("ed_", "s_axil_", "lite_phase", "rst_n", "lite_rst_n", "scan_")
SUPPLY_LAYERS = {"M8", "M9"}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def plain(name):
    return name.replace("\\", "")


def sram_of(name, path):
    """Whether an SRAM instance lies under unit/wrapper, with any generate scopes between."""
    unit, wrapper = path.split("/")
    return re.search(rf"(^|[./]){unit}[./](.*[./])?{wrapper}/u_macro$", name) is not None


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef_sizes(paths):
    sizes, classes, macro = {}, {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(path):
    """Yields (section, statement) for the DEF, one statement up to each semicolon."""
    section, buffer = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"}:
                section = words[0]
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield section, buffer
                buffer = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "special": collections.defaultdict(set)}
    for section, words in statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step, y))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = plain(words[1]), words[2]
            location = None
            for index, word in enumerate(words):
                if word in {"PLACED", "FIXED", "COVER"}:
                    location = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["components"][name] = (master, location)
        elif section == "PINS" and words[0] == "-":
            name = plain(words[1])
            layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
            location = None
            for index, word in enumerate(words):
                if word in {"PLACED", "FIXED", "COVER"}:
                    location = (float(words[index + 2]), float(words[index + 3]))
            design["pins"][name] = (layers, location)
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words and "RECT" in words:
                numbers = [float(word) for word in words[words.index("RECT"):] if re.match(r"^-?\d+$", word)]
                kind = "soft" if "SOFT" in words else ("partial" if "PARTIAL" in words else "hard")
                design["blockages"].append((kind, numbers[:4]))
        elif section == "NETS" and words[0] == "-":
            name = plain(words[1])
            pins, index = [], 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    pins.append((plain(words[index + 1]), words[index + 2]))
                    index += 4
                else:
                    index += 1
            design["nets"][name] = pins
        elif section == "SPECIALNETS" and words[0] == "-":
            name = plain(words[1])
            for index, word in enumerate(words):
                if word in {"ROUTED", "NEW", "FIXED"} and index + 1 < len(words):
                    design["special"][name].add(words[index + 1])
    return design


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed.append(name)


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_boxes(design, sizes, classes):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if classes.get(master, "").startswith("BLOCK") and location:
            width, height = (value * design["dbu"] for value in sizes[master])
            x, y, orient = location
            if orient in {"W", "E", "FW", "FE"}:
                width, height = height, width
            boxes[name] = (master, orient, (x, y, x + width, y + height))
    return boxes


def check_settings(report, settings):
    wrong = []
    for key, target in TARGETS.items():
        value = settings.get(key)
        if value is None:
            wrong.append(f"{key} missing")
        elif isinstance(target, str):
            if value != target:
                wrong.append(f"{key} {value} (target {target})")
        elif abs(float(value) - target) > 1e-9:
            wrong.append(f"{key} {value} (target {target})")
    report.item("settings", not wrong, "; ".join(wrong) or "utilization, aspect, halo, chain count and signal layers as targeted")


def check_outline(report, design, settings, sizes, classes):
    dbu = design["dbu"]
    margin = float(settings.get("core_margin", 0)) * dbu
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    cells = macros = 0.0
    for master, location in design["components"].values():
        kind = classes.get(master, "")
        area = sizes[master][0] * sizes[master][1]
        if kind.startswith("BLOCK"):
            macros += area
        elif kind != "CORE WELLTAP":
            cells += area
    utilization = 100.0 * (cells + macros) / (width * height)
    target = 100.0 * TARGETS["core_utilization"]
    report.item("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{utilization:.2f}% at floorplan (cells {cells:.0f} um2, macros {macros:.0f} um2, core {width:.2f} x {height:.2f} um), "
                f"target {target:.0f}% within {UTILIZATION_TOLERANCE} points")
    aspect = width / height
    report.item("aspect", abs(aspect - TARGETS["core_aspect"]) <= 0.02,
                f"{aspect:.3f}:1, long side horizontal, target {TARGETS['core_aspect']}:1")
    return core


def check_macros(report, design, core, sizes, classes):
    dbu = design["dbu"]
    halo = TARGETS["macro_halo"] * dbu
    boxes = macro_boxes(design, sizes, classes)
    report.item("macro count", len(boxes) == 16, f"{len(boxes)} macros placed, 16 planned")

    wrong = [f"{name} {ORIENTATION.get(orient, orient)}" for name, (_, orient, _) in boxes.items() if orient not in {"N", "FN"}]
    faces = []
    by_name = {name: (orient, box) for name, (_, orient, box) in boxes.items()}
    pairs = [(f"u_nbr/u_above_mv{bank}", f"u_nbr/u_above_mode{bank}") for bank in range(4)]
    pairs += [(f"u_col/u_col_mv{half}", f"u_col/u_col_mode{half}") for half in range(2)]
    pairs += [("u_scratch/u_lo", "u_scratch/u_hi"), ("u_seq/u_ucode0", "u_seq/u_ucode1")]
    for west, east in pairs:
        west_macro = next((name for name in by_name if sram_of(name, west)), None)
        east_macro = next((name for name in by_name if sram_of(name, east)), None)
        if not west_macro or not east_macro:
            faces.append(f"{west} or {east} missing")
            continue
        (west_orient, west_box), (east_orient, east_box) = by_name[west_macro], by_name[east_macro]
        gap = (east_box[0] - west_box[2]) / dbu
        if west_orient != "FN" or east_orient != "N" or gap <= 0:
            faces.append(f"{west} and {east} do not face one channel")
        elif west == "u_seq/u_ucode0" and not MICROCODE_CHANNEL[0] <= gap <= MICROCODE_CHANNEL[1]:
            faces.append(f"microcode channel {gap:.1f} um")
    report.item("macro orientation", not wrong and not faces,
                "; ".join(wrong + faces) or "all R0 or MY, pairs and microcode banks face their channels")

    outside = [name for name, (_, _, box) in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    overlaps = [f"{a} {b}" for a in boxes for b in boxes if a < b and boxes_overlap(boxes[a][2], boxes[b][2])]
    report.item("macro legality", not outside and not overlaps, "; ".join(outside + overlaps) or "inside the core, no overlap")

    # Rows run east and west, so a short row lies beside a macro's west or east side:
    # each side touches the core edge or a neighbour's halo, or leaves 14 um of row.
    loose = []
    least_row = 14.0 * dbu
    for name, (_, _, box) in boxes.items():
        for side in ("west", "east"):
            gaps = [box[0] - core[0] - halo if side == "west" else core[2] - box[2] - halo]
            for other_name, (_, _, other) in boxes.items():
                if other_name == name or other[1] >= box[3] or other[3] <= box[1]:
                    continue
                gap = box[0] - other[2] if side == "west" else other[0] - box[2]
                if gap >= 0:
                    gaps.append(gap - 2 * halo)
            row = min(gaps)
            microcode = re.search(r"(^|[./])u_ucode[01]/u_macro$", name) is not None
            if 0.5 * dbu < row < least_row and not microcode:
                loose.append(f"{name} {side} {row / dbu:.1f} um")
    report.item("macros flush", not loose, "; ".join(loose) or
                "every macro side touches the core edge or a halo, or leaves rows of 14 um or more")
    return boxes


def check_keepouts(report, floorplan, placed, boxes, sizes, classes):
    dbu = floorplan["dbu"]
    halo = TARGETS["macro_halo"] * dbu - 1
    rows_in = [name for name, (_, _, box) in boxes.items()
               for row in floorplan["rows"]
               if boxes_overlap((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), (row[0], row[1], row[2], row[1] + ROW_HEIGHT * dbu))]
    cells_in = []
    for cell, (master, location) in placed["components"].items():
        if location is None or classes.get(master, "").startswith("BLOCK"):
            continue
        width, height = (value * dbu for value in sizes[master])
        cell_box = (location[0], location[1], location[0] + width, location[1] + height)
        for name, (_, _, box) in boxes.items():
            if boxes_overlap((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), cell_box):
                cells_in.append(cell)
                break
    report.item("halos", not rows_in and not cells_in,
                f"{len(set(rows_in))} macros with rows and {len(cells_in)} cells within {TARGETS['macro_halo']} um" if rows_in or cells_in
                else f"no row or cell within {TARGETS['macro_halo']} um of a macro")

    rows_at = collections.defaultdict(list)
    for row in floorplan["rows"]:
        rows_at[row[1]].append(row)
    taps = collections.Counter()
    for master, location in floorplan["components"].values():
        if location and classes.get(master) == "CORE WELLTAP":
            for row in rows_at[location[1]]:
                if row[0] <= location[0] < row[2]:
                    taps[row] += 1
    bare = [row for row in floorplan["rows"] if not taps.get(row)]
    report.item("row taps", not bare, f"{len(bare)} of {len(floorplan['rows'])} row pieces have no tap cell")

    soft = [numbers for kind, numbers in floorplan["blockages"] if kind == "soft"]
    open_channels, blocked_microcode = [], False
    names = sorted(boxes)
    for west in names:
        for east in names:
            a, b = boxes[west][2], boxes[east][2]
            gap = b[0] - a[2]
            if gap <= 0 or gap > 30 * dbu or min(a[3], b[3]) <= max(a[1], b[1]):
                continue
            channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            if any(boxes_overlap(channel, other[2]) for other in boxes.values()):
                continue
            covered = any(numbers[0] <= channel[0] + 1 and numbers[2] >= channel[2] - 1 and boxes_overlap(numbers, channel)
                          for numbers in soft)
            if sram_of(west, "u_seq/u_ucode0") and sram_of(east, "u_seq/u_ucode1"):
                blocked_microcode = covered
            elif not covered:
                open_channels.append(f"{west}|{east}")
    report.item("channel blockages", not open_channels and not blocked_microcode,
                "; ".join(open_channels) + (" microcode channel blocked" if blocked_microcode else "")
                or f"{len(soft)} soft blockages cover the channels between macros, the microcode channel is open")
    return soft


def check_eco_area(report, placed, boxes, sizes, classes):
    dbu = placed["dbu"]
    halo = TARGETS["macro_halo"] * dbu
    collocated = [box for name, (_, _, box) in boxes.items() if re.search(r"(^|[./])u_col[./]", name)]
    if not collocated:
        report.item("eco area", False, "no collocated macros")
        return
    top = max(box[3] for box in collocated)
    area = (min(box[0] for box in collocated), top + halo, max(box[2] for box in collocated), top + halo + ECO_DEPTH * dbu)
    row_area = sum(max(0, min(row[2], area[2]) - max(row[0], area[0])) * ROW_HEIGHT * dbu
                   for row in placed["rows"] if area[1] <= row[1] < area[3])
    cell_area = 0.0
    for master, location in placed["components"].values():
        kind = classes.get(master, "")
        if not location or kind.startswith("BLOCK") or kind == "CORE WELLTAP":
            continue
        width, height = (value * dbu for value in sizes[master])
        overlap_x = min(location[0] + width, area[2]) - max(location[0], area[0])
        overlap_y = min(location[1] + height, area[3]) - max(location[1], area[1])
        if overlap_x > 0 and overlap_y > 0:
            cell_area += overlap_x * overlap_y
    density = cell_area / row_area if row_area else 1.0
    report.item("eco area", density <= ECO_DENSITY,
                f"{100 * density:.1f}% of the rows north of the collocated store in use, at most {100 * ECO_DENSITY:.0f}%")


def check_pins(report, design):
    die = design["die"]
    dbu = design["dbu"]
    wrong = []
    sides = {}
    for name, (layers, location) in design["pins"].items():
        if name in {"VDD", "VSS"}:
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = location
        side = ("west" if x - die[0] < dbu else "east" if die[2] - x < dbu else
                "south" if y - die[1] < dbu else "north" if die[3] - y < dbu else "inside")
        sides[name] = (side, x, y)
        if name == "clk":
            expected = side == "south" and x - die[0] < 10 * dbu
        elif name.startswith("mc_"):
            expected = side == "east" and y - die[1] <= (die[3] - die[1]) * 2 / 3
        elif name.startswith("m_axi_"):
            expected = side == "south"
        elif name.startswith(WEST):
            expected = side == "west"
        else:
            expected = False
        if not expected:
            wrong.append(f"{name} {side}")
        if any(layer not in SIGNAL_LAYERS for layer in layers):
            wrong.append(f"{name} on {','.join(layers)}")
    buses = collections.defaultdict(list)
    for name, (side, x, y) in sides.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append((int(match.group(2)), x if side in {"south", "north"} else y))
    disordered = [bus for bus, bits in buses.items()
                  if [position for _, position in sorted(bits)] != sorted(position for _, position in bits)]
    report.item("pin sides", not wrong, "; ".join(wrong[:12]) or
                f"{len(sides)} pins by interface: west ed_ s_axil_ resets scan, east mc_ in the southern two thirds, south m_axi_, clk south-west")
    report.item("bus order", not disordered, "; ".join(disordered) or f"{len(buses)} buses with bits in order")


def check_scan(report, design, classes):
    components = design["components"]
    pin_net = {}
    loads = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))

    def following(net, seen=None):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        seen = seen or set()
        found = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = components.get(inst, ("", None))[0]
            if master.startswith("SDFH") and pin == "SI":
                found.append((inst, pin))
            elif re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                out = pin_net.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(following(out, seen))
        return found

    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in components.items() if re.match(r"^DFF", master)]
    firsts = set()
    for port in ("rst_n", "lite_rst_n"):
        frontier, seen = [pin_net.get(("PIN", port))], set()
        while frontier:
            net = frontier.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                master = components.get(inst, ("", None))[0]
                if master.startswith("SDFH") and pin == "D":
                    firsts.add(inst)
                elif re.match(r"^(BUF|HB|INV|CKINV)", master):
                    frontier.append(pin_net.get((inst, "Y")))

    chains, problems, visited = [], [], set()
    count = TARGETS["scan_chain_count"]
    for chain in range(count):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        if not net:
            problems.append(f"chain {chain} has no scan_in[{chain}] net")
        while net:
            nexts = following(net)
            if len(nexts) != 1:
                problems.append(f"chain {chain} branches or stops after {len(order)} flops ({len(nexts)} successors)")
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if inst in visited:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            visited.add(inst)
            order.append(inst)
            net = pin_net.get((inst, "QN"))
        chains.append(order)
        if order and order[-1] in firsts:
            problems.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
    lengths = [len(order) for order in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {min(lengths)} to {max(lengths)}")
    missing = len(flops - visited)
    if missing:
        problems.append(f"{missing} scan flops in no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan")
    report.item("scan chains", not problems and len(chains) == count,
                "; ".join(problems) or f"{count} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops, none ending on a synchronizer")


def check_layers(report, design, settings):
    problems = []
    if settings.get("signal_layers") != TARGETS["signal_layers"]:
        problems.append(f"signal layers {settings.get('signal_layers')}")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        if not SUPPLY_LAYERS <= layers:
            problems.append(f"{net} has no straps on {' '.join(sorted(SUPPLY_LAYERS - layers))}")
        pin_layers = set(design["pins"].get(net, ([], None))[0])
        if pin_layers != {"M9"}:
            problems.append(f"{net} pins on {' '.join(sorted(pin_layers)) or 'nothing'}")
    report.item("routing layers", not problems,
                "; ".join(problems) or "signals on M1 to M7, VDD and VSS straps on M8 and M9 with pins on M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--floorplan", required=True, help="DEF written at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written at the end of placement")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the kit's cells and SRAMs")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                              + [os.path.join(platform, name + ".lef") for name in
                                 ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")])
    for path in [args.settings, args.floorplan, args.placed] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: cannot read {path}")
    sizes, classes = read_lef_sizes(lefs)
    settings = read_settings(args.settings)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    unknown = {master for design in (floorplan, placed) for master, _ in design["components"].values() if master not in sizes}
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {' '.join(sorted(unknown))}")

    report = Report()
    check_settings(report, settings)
    core = check_outline(report, floorplan, settings, sizes, classes)
    boxes = check_macros(report, placed, core, sizes, classes)
    check_keepouts(report, floorplan, placed, boxes, sizes, classes)
    check_eco_area(report, placed, boxes, sizes, classes)
    check_pins(report, placed)
    check_scan(report, placed, classes)
    check_layers(report, placed, settings)
    if report.failed:
        print(f"check_floorplan: {len(report.failed)} failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
