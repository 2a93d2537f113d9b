#!/usr/bin/env python3
# ===========================================================================
# drop_split.py : parts of sign-off's drop at the worst partition
# ===========================================================================
"""Split sign-off's static drop at the top's worst partition node by layer,
and give the worst drop at the top's own cells."""

import argparse
import csv
import itertools
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
STRAP_LAYER = "M7"
PIN_LAYER = "M6"
VIA_LAYER = "V6"
# Coordinates are kept in units of 0.1 nm, the CSVs' resolution
SCALE = 10000
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[RLS]$")
# Summed currents carry the CSV's four digits
KCL_TOLERANCE = 2e-3
CLOSE_MV = 0.05
CLOSE_SHARE = 0.005


class Unreadable(Exception):
    pass


def grid(value):
    return int(round(float(value) * SCALE))


def um(value):
    return value / SCALE


# ---------------------------------------------------------------------------
# Sign-off's drop files
# ---------------------------------------------------------------------------
def read_log(path):
    text = Path(path).read_text()
    figures = {}
    for key, pattern in (("volts", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("percent", r"Percentage drop\s*:\s*(\S+) %")):
        found = re.search(pattern, text)
        if not found:
            raise Unreadable(f"{path}: no '{key}' figure")
        figures[key] = float(found[1])
    return figures


def read_script(path):
    """Supply, layer resistances, feed boxes and instance powers of the run."""
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set ::so::(volts|ohms|sources|watts) (.*)$", line)
        if found:
            values[found[1]] = re.findall(r'"([^"]*)"', found[2])
    missing = [key for key in ("volts", "ohms", "sources", "watts") if key not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    try:
        ohms = {layer: float(value) for layer, value in zip(values["ohms"][::2], values["ohms"][1::2])}
        watts = {name.replace("\\", ""): float(value) for name, value in zip(values["watts"][::2], values["watts"][1::2])}
        words = values["sources"]
        if len(words) % 5:
            raise ValueError("sources are not layer and box")
        sources = [(words[k], *(int(value) for value in words[k + 1:k + 5])) for k in range(0, len(words), 5)]
        volts = float(values["volts"][0])
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    for layer in (PIN_LAYER, VIA_LAYER, STRAP_LAYER):
        if layer not in ohms:
            raise Unreadable(f"{path}: no resistance for {layer}")
    return volts, ohms, sources, watts


def read_currents(path):
    """Edges that touch the pin or strap layer, and the layers seen."""
    edges = {}
    layers = set()
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            raise Unreadable(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7 or not re.fullmatch(r"M\d", row[0]) or not re.fullmatch(r"M\d", row[3]):
                    raise ValueError
                one = (row[0], grid(row[1]), grid(row[2]))
                two = (row[3], grid(row[4]), grid(row[5]))
                amps = float(row[6])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {','.join(row)[:80]}")
            layers.update((row[0], row[3]))
            if {one[0], two[0]} & {PIN_LAYER, STRAP_LAYER}:
                edges[min(one, two), max(one, two)] = amps
    return edges, layers


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise Unreadable(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                yield row[0], grid(row[3]), grid(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {','.join(row)[:80]}")


# ---------------------------------------------------------------------------
# Layout: top DEF and the partition's abstract
# ---------------------------------------------------------------------------
def read_def(path, master):
    masters, parts, straps, vias, placed = {}, {}, {}, {}, {}
    dbu = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                if "LAYERS M6 V6 M7" in line:
                    rowcol = re.search(r"ROWCOL (\d+) (\d+)", line)
                    vias[words[1]] = int(rowcol[1]) * int(rowcol[2]) if rowcol else line.count("RECT V6")
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
                if words[2] == master:
                    found = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if not found:
                        raise Unreadable(f"{path}: {words[1]} is not placed")
                    parts[words[1]] = (int(found[1]), int(found[2]), found[3])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    straps.setdefault(net, {})
                    placed.setdefault(net, {})
                found = re.search(rf"{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if found and found[4] in ("*", found[2]):
                    straps[net][int(found[2])] = int(found[1])
                found = re.search(r"M6 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) (\S+)", line)
                if found:
                    placed[net][int(found[1]), int(found[2])] = found[3]
    if not dbu or not masters or not parts:
        raise Unreadable(f"{path}: no units, components or instance of {master}")
    for name, (_, _, orient) in parts.items():
        if orient != "N":
            raise Unreadable(f"{path}: {name} stands at {orient}; only N is handled")
    if not vias:
        raise Unreadable(f"{path}: no V6 via definition")
    scale = SCALE / dbu
    cuts = {net: {(round(x * scale), round(y * scale)): vias[name] for (x, y), name in where.items() if name in vias}
            for net, where in placed.items()}
    widths = {net: {round(x * scale): um(width * scale) for x, width in found.items()} for net, found in straps.items()}
    parts = {name: (round(x * scale), round(y * scale)) for name, (x, y, _) in parts.items()}
    return dbu, masters, parts, widths, cuts


def read_abstract(path, master):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(master)}\b(.*?)^END {re.escape(master)}", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no macro {master}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[1])
    if not size:
        raise Unreadable(f"{path}: {master} has no size")
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", macro[1], re.M | re.S)
        if not pin:
            raise Unreadable(f"{path}: no pin {net}")
        shapes, layer = [], None
        for line in pin[1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == PIN_LAYER:
                shapes.append(tuple(grid(value) for value in words[1:5]))
        heights = {y2 - y1 for _, y1, _, y2 in shapes}
        if not shapes or len(heights) != 1:
            raise Unreadable(f"{path}: {net} has no {PIN_LAYER} pins of one width")
        pins[net] = shapes
    return (grid(size[1]), grid(size[2])), pins


# ---------------------------------------------------------------------------
# Network from the current file
# ---------------------------------------------------------------------------
class Network:
    def __init__(self, edges):
        self.edges = edges
        self.links = {}
        self.straps = {}
        for one, two in edges:
            self.links.setdefault(one, []).append(two)
            self.links.setdefault(two, []).append(one)
            for node in (one, two):
                if node[0] == STRAP_LAYER:
                    self.straps.setdefault(node[1], set()).add(node[2])

    def current(self, one, two):
        return self.edges[min(one, two), max(one, two)]

    def via_of(self, node):
        ups = [other for other in self.links.get(node, []) if other[0] == STRAP_LAYER]
        return ups[0] if len(ups) == 1 else None


def choose_flow(incoming, taps, outgoing):
    """Signed flow onward from a strap node, taps drawing out first (Kirchhoff)."""
    best = None
    for signs in itertools.product((1, -1), repeat=len(taps)):
        rest = incoming - sum(sign * tap for sign, tap in zip(signs, taps))
        for direction in (1, -1):
            miss = abs(rest - direction * outgoing)
            if best is None or miss < best[0] - 1e-15:
                best = (miss, direction * outgoing)
    scale = max([abs(incoming), outgoing, *taps, 1e-12])
    return best[1], best[0] / scale


def strap_drop(network, x, node_y, feeds, width, ohms):
    """Drop at node_y on the strap at x, the feed that its current comes from, and the length."""
    ys = sorted(network.straps.get(x, ()))
    fed = [y for y in ys if (x, y) in feeds]
    lower = [y for y in fed if y <= node_y]
    upper = [y for y in fed if y >= node_y]
    if not lower and not upper:
        raise Unreadable(f"strap at x = {um(x):.3f}: no feed point")
    start = lower[-1] if lower else upper[0]
    end = upper[0] if lower and upper else (ys[-1] if lower else ys[0])
    path = [y for y in ys if min(start, end) <= y <= max(start, end)]
    if start > end:
        path.reverse()
    if node_y not in path:
        raise Unreadable(f"strap at x = {um(x):.3f}: no node at y = {um(node_y):.3f}")
    drop, flow, arriving = {start: 0.0}, None, {}
    for previous, here in zip(path, path[1:]):
        one, two = (STRAP_LAYER, x, previous), (STRAP_LAYER, x, here)
        if (min(one, two), max(one, two)) not in network.edges:
            raise Unreadable(f"strap at x = {um(x):.3f}: no segment from y = {um(previous):.3f} to {um(here):.3f}")
        amps = network.current(one, two)
        if flow is None:
            flow = amps
        else:
            taps = [network.current(one, other) for other in network.links[one]
                    if not (other[0] == STRAP_LAYER and other[1] == x)]
            if len(taps) > 4:
                raise Unreadable(f"strap node ({um(x):.3f}, {um(previous):.3f}) has {len(taps)} taps")
            flow, miss = choose_flow(flow, taps, amps)
            if miss > KCL_TOLERANCE:
                raise Unreadable(f"strap node ({um(x):.3f}, {um(previous):.3f}): currents do not add up ({miss:.1%})")
        drop[here] = drop[previous] + flow * ohms * um(abs(here - previous)) / width
        arriving[here] = flow
    if lower and upper and start != end:
        closure = abs(drop[end])
        if closure > max(CLOSE_MV / 1000, CLOSE_SHARE * max(drop.values())):
            raise Unreadable(f"strap at x = {um(x):.3f}: drop at the far feed is {closure * 1000:.3f} mV, not 0")
    # The feed that the current at node_y comes from
    feed = start if arriving.get(node_y, 1.0) > 0 or not (lower and upper) else end
    return drop[node_y], feed, um(abs(node_y - feed))


def split_pin(network, middle, context):
    """Each way from a pin's middle node to the feed, by layer, in V."""
    ohms, cuts, widths, feeds, pin_height = context
    ways = []
    for step in (-1, 1):
        here, length, amps = middle, 0, None
        while True:
            onward = [node for node in network.links.get(here, [])
                      if node[0] == PIN_LAYER and node[2] == here[2] and (node[1] - here[1]) * step > 0]
            if len(onward) != 1:
                raise Unreadable(f"pin at y = {um(middle[2]):.3f}: no single way {'west' if step < 0 else 'east'} "
                                 f"from x = {um(here[1]):.3f}")
            segment = network.current(here, onward[0])
            if amps is not None and abs(segment - amps) > KCL_TOLERANCE * amps:
                raise Unreadable(f"pin at y = {um(middle[2]):.3f}: current changes between vias")
            amps = segment
            length += abs(onward[0][1] - here[1])
            here = onward[0]
            strap = network.via_of(here)
            if strap:
                break
        x = here[1]
        if x not in widths:
            raise Unreadable(f"no {STRAP_LAYER} strap at x = {um(x):.3f} in the DEF")
        if (x, here[2]) not in cuts:
            raise Unreadable(f"no V6 array at ({um(x):.3f}, {um(here[2]):.3f}) in the DEF")
        via_amps = network.current(here, strap)
        m7, feed, m7_length = strap_drop(network, x, strap[2], feeds, widths[x], ohms[STRAP_LAYER])
        v6 = via_amps * ohms[VIA_LAYER] / cuts[x, here[2]]
        m6 = amps * ohms[PIN_LAYER] * um(length) / pin_height
        ways.append({"x": um(x), "feed": um(feed), "amps": amps, "m7": m7, "m7_length": m7_length,
                     "cuts": cuts[x, here[2]], "v6": v6, "m6": m6, "m6_length": um(length), "sum": m7 + v6 + m6})
    return ways


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def closes(value, reference):
    return abs(value - reference) <= max(CLOSE_MV / 1000, CLOSE_SHARE * reference)


def report_net(net, folder, layout, abstract, limit):
    dbu, masters, parts, widths, cuts = layout
    size, pins = abstract
    log = read_log(folder / f"{net}.log")
    volts, ohms, sources, watts = read_script(folder / f"{net}.tcl")
    edges, layers = read_currents(folder / f"{net}.current.csv")
    network = Network(edges)
    high = sorted(layer for layer in layers if int(layer[1:]) > int(STRAP_LAYER[1:]))
    if high or any(layer != STRAP_LAYER for layer, *_ in sources):
        raise Unreadable(f"{net}: feeds or layers above {STRAP_LAYER} ({', '.join(high) or 'feeds'}) are not handled")
    scale = SCALE / dbu
    boxes = [tuple(round(value * scale) for value in box) for _, *box in sources]
    feeds = {(x, y) for x, ys in network.straps.items() for y in ys
             if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)}

    # Terminals: partitions, then the top's own cells by kind
    terminals, worst = {}, {}
    part_bottom = min(y for _, y in parts.values())
    for name, x, y, voltage in read_voltages(folder / f"{net}.voltage.csv"):
        drop = abs(voltage - log["volts"])
        if name in parts:
            terminals[name] = (x, y, drop)
            continue
        cell = masters.get(name)
        if cell is None:
            raise Unreadable(f"{net}.voltage.csv: {name} is not in the DEF")
        if not STANDARD_CELL.search(cell):
            kinds = ["macro"]
        elif PHYSICAL_ONLY.match(cell):
            kinds = ["fill and taps"]
        else:
            kinds = ["logic", "logic, south band"] if y < part_bottom else ["logic"]
        for kind in kinds:
            if drop > worst.get(kind, (-1.0,))[0]:
                worst[kind] = (drop, name, cell, x, y)
    if sorted(terminals) != sorted(parts):
        raise Unreadable(f"{net}.voltage.csv: partitions {', '.join(sorted(terminals))}, not {', '.join(sorted(parts))}")

    part = max(terminals, key=lambda name: terminals[name][2])
    x_mid, y_mid, node_drop = terminals[part]
    middle = (PIN_LAYER, x_mid, y_mid)
    if middle not in network.links:
        raise Unreadable(f"{net}: no {PIN_LAYER} node at the terminal of {part} ({um(x_mid):.3f}, {um(y_mid):.3f})")
    pin_height = um(pins[net][0][3] - pins[net][0][1])
    context = (ohms, cuts.get(net, {}), widths.get(net, {}), feeds, pin_height)
    amps_in = watts.get(part, 0.0) / volts
    if amps_in <= 0:
        raise Unreadable(f"{net}.tcl: no power for {part}")

    print(f"{net}: the check's worst {log['worst'] * 1000:.2f} mV ({log['percent']:.2f}%) of {volts} V; "
          f"{len(edges)} edges on {PIN_LAYER} and {STRAP_LAYER}, {len(feeds)} feed nodes")
    print(f"{net}: worst partition node {part} at ({um(x_mid):.3f}, {um(y_mid):.3f}): "
          f"{node_drop * 1000:.3f} mV, {100 * node_drop / volts:.3f}% "
          f"(limit {limit:g}%)")

    # Every way from the worst node
    print(f"  {'way':<8}{'strap x':>9}{'feed y':>9}{'M7 um':>8}{'M7 mV':>9}{'cuts':>6}{'V6 mV':>8}"
          f"{'M6 um':>8}{'M6 mV':>8}{'mA':>8}{'sum mV':>9}")
    failed = False
    for way, label in zip(split_pin(network, middle, context), ("west", "east")):
        print(f"  {label:<8}{way['x']:>9.3f}{way['feed']:>9.3f}{way['m7_length']:>8.3f}{way['m7'] * 1000:>9.3f}"
              f"{way['cuts']:>6d}{way['v6'] * 1000:>8.3f}{way['m6_length']:>8.3f}{way['m6'] * 1000:>8.3f}"
              f"{way['amps'] * 1000:>8.3f}{way['sum'] * 1000:>9.3f}")
        failed |= not closes(way["sum"], node_drop)
    print(f"  feed to {STRAP_LAYER}: 0 mV, since each feed is a source box on the {STRAP_LAYER} strap "
          f"(no V7 or M8 in the check's network)")
    if failed:
        raise Unreadable(f"{net}: the split does not add up to the check's {node_drop * 1000:.3f} mV")

    # Every pin of that partition, through its heavier way
    px, py = parts[part]
    print(f"  pins of {part}: middle node, current in, and the heavier way's parts")
    print(f"  {'pin y':>9}{'mA':>8}{'strap x':>9}{'M7 mV':>9}{'V6 mV':>8}{'M6 mV':>8}{'sum mV':>9}{'other way':>11}")
    total = 0.0
    for _, y1, _, y2 in sorted(pins[net], key=lambda shape: shape[1]):
        node = (PIN_LAYER, x_mid, py + (y1 + y2) // 2)
        if node not in network.links:
            raise Unreadable(f"{net}: no middle node on the pin at y = {um(node[2]):.3f}")
        ways = split_pin(network, node, context)
        heavy, other = sorted(ways, key=lambda way: -way["amps"])
        print(f"  {um(node[2]):>9.3f}{(ways[0]['amps'] + ways[1]['amps']) * 1000:>8.3f}{heavy['x']:>9.3f}"
              f"{heavy['m7'] * 1000:>9.3f}{heavy['v6'] * 1000:>8.3f}{heavy['m6'] * 1000:>8.3f}"
              f"{heavy['sum'] * 1000:>9.3f}{other['sum'] * 1000:>11.3f}")
        if not all(closes(way["sum"], node_drop) for way in ways):
            raise Unreadable(f"{net}: the pin at y = {um(node[2]):.3f} is not at the node's drop")
        total += ways[0]["amps"] + ways[1]["amps"]

    # V6 current from the partition's pins to each strap
    shares = {}
    for (one, two), amps in network.edges.items():
        pin_end = one if one[0] == PIN_LAYER else two
        if {one[0], two[0]} == {PIN_LAYER, STRAP_LAYER} and px <= pin_end[1] <= px + size[0] \
                and py <= pin_end[2] <= py + size[1]:
            shares[pin_end[1]] = shares.get(pin_end[1], 0.0) + amps
    close_by = [x for x in shares if abs(x - x_mid) <= 10 * SCALE]
    share = sum(shares[x] for x in close_by) / sum(shares.values())
    print(f"  {part} draws {total * 1000:.1f} mA into its pins' middle nodes, {100 * total / amps_in:.1f}% of "
          f"its {watts.get(part, 0) * 1000:.1f} mW at {volts} V")
    print(f"  the {len(close_by)} straps within 10 um of the middle carry {100 * share:.0f}% of its V6 current; "
          f"spread evenly over its {len(shares)} straps they would carry {100 * len(close_by) / len(shares):.0f}%")

    # The top's own cells
    verdict = "pass"
    for kind in ("logic", "logic, south band", "fill and taps", "macro"):
        if kind not in worst:
            continue
        drop, name, cell, x, y = worst[kind]
        percent = 100 * drop / volts
        mark = ""
        if kind == "logic":
            mark = "pass" if percent <= limit else "FAIL"
            verdict = mark
        print(f"{net}: top {kind:<18} worst {drop * 1000:7.3f} mV {percent:6.3f}% at ({um(x):.3f}, {um(y):.3f}) "
              f"{name} ({cell}) {mark}")
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status: 0 when the top's own logic cells are "
                                     "within the limit, 1 when one is over it, 2 when an input cannot be read or the "
                                     "split does not add up to the check's figure.")
    parser.add_argument("ir", type=Path, help="the drop check's folder (NET.current.csv, NET.voltage.csv, NET.tcl, NET.log)")
    parser.add_argument("--def", dest="def_path", type=Path, help="the layout that the check read "
                        "(default: layout/final.def beside the folder)")
    parser.add_argument("--lef", type=Path, required=True, help="the partition's abstract")
    parser.add_argument("--master", default="filter_part")
    parser.add_argument("--limits", type=Path, required=True, help="the top's limits, with ir_drop_pct")
    parser.add_argument("--nets", nargs="+", default=list(NETS), choices=NETS)
    arguments = parser.parse_args()
    try:
        with open(arguments.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        def_path = arguments.def_path or arguments.ir.parent / "layout" / "final.def"
        for net in arguments.nets:
            for suffix in ("current.csv", "voltage.csv", "tcl", "log"):
                if not (arguments.ir / f"{net}.{suffix}").is_file():
                    raise Unreadable(f"{arguments.ir / f'{net}.{suffix}'}: missing")
        print(f"drop_split: {arguments.ir} on {def_path}")
        layout = read_def(def_path, arguments.master)
        abstract = read_abstract(arguments.lef, arguments.master)
        results = [report_net(net, arguments.ir, layout, abstract, limit) for net in arguments.nets]
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"drop_split: ERROR {error}")
        return 2
    print("drop_split: the top's own logic cells are within the limit" if all(results)
          else "drop_split: FAIL, a logic cell of the top is over the limit")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
