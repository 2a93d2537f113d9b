#!/usr/bin/env python3
# ===========================================================================
# top_drop.py : the top's static drop to the partitions' supply pins
# ===========================================================================
"""Static drop of the top's grid from the feed points to the partitions.

Sign-off's drop check ties each hardened partition's current to the middle
of each of its M6 supply pins, while the partition's cells draw it along the
whole of each pin. This check stands in for the partitions' part of the
top's drop with the current spread evenly along the pins.

The network, per supply net, from the top's final DEF and the partition's
abstract:
- the top's M7 straps, from the feed points (scripts/feed_points.py) to
  each V6 array that joins a strap to a partition pin;
- each V6 array, with its cut count from the DEF's via definition;
- each partition M6 pin, with one sink every 5.4 um along it (the pitch of
  the partition's M5 straps, which feed its M6 straps from its cells).
Each partition draws its sign-off power (runs/signoff.csv) at the supply
voltage, shared evenly over its sinks. Sheet resistances are the kit's
per-length resistances at minimum width (the platform's RC settings and the
technology LEF). Left out, which can only raise the figure: the band's grid,
which also joins the straps to each other, and the partition's M5 straps,
which join its M6 pins. The band's own cells are not loaded here.

The drop at a node is solved by conjugate gradients; a solve that does not
reach its tolerance fails.
"""
import argparse
import csv
import importlib.util
import math
import re
import sys
import tomllib
from pathlib import Path

SINK_PITCH = 5.4
NETS = ("VDD", "VSS")
TOLERANCE = 1e-10
MAX_ITERATIONS = 200000


def load_feed_points():
    path = Path(__file__).with_name("feed_points.py")
    spec = importlib.util.spec_from_file_location("feed_points", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_resistances(rc_file, tech_lef):
    """Ohms per square of M6 and M7 and ohms per V6 cut."""
    rc = Path(rc_file).read_text()
    lef = Path(tech_lef).read_text()
    per_length = {}
    for layer in ("M6", "M7"):
        found = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)", rc)
        width = re.search(rf"^LAYER {layer}\b.*?^\s*WIDTH ([\d.]+) ;", lef, re.M | re.S)
        if not found or not width:
            raise ValueError(f"no resistance or width for {layer} in {rc_file} or {tech_lef}")
        # kohm per um at minimum width, as the kit's Liberty counts resistance
        per_length[layer] = float(found.group(1)) * 1000.0 * float(width.group(1))
    via = re.search(r"set_layer_rc\s+-via\s+V6\s+-resistance\s+(\S+)", rc)
    if not via:
        raise ValueError(f"no V6 resistance in {rc_file}")
    return per_length["M6"], per_length["M7"], float(via.group(1)) * 1000.0


def read_top(def_path, master):
    text = Path(def_path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M):
            if "LAYERS M6 V6 M7" in body:
                rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
                vias[name] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
    if not vias:
        raise ValueError(f"{def_path}: no V6 via definition")
    parts = {}
    for name, x, y, orient in re.findall(
            rf"^\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if orient != "N":
            raise ValueError(f"{def_path}: {name} stands at {orient}; only N is modelled")
        parts[name] = (int(x) / scale, int(y) / scale)
    if not parts:
        raise ValueError(f"{def_path}: no instance of {master}")
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = {net: [] for net in NETS}
    placed = {net: [] for net in NETS}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
            if x2 in ("*", x1):
                straps[net].append((int(x1) / scale, int(y1) / scale, int(y2) / scale, int(width) / scale))
        for x, y, name in re.findall(r"\+ SHAPE STRIPE \( (\d+) (\d+) \) (\S+)", block):
            if name in vias:
                placed[net].append((int(x) / scale, int(y) / scale, vias[name]))
    for net in NETS:
        if not straps[net] or not placed[net]:
            raise ValueError(f"{def_path}: no M7 strap or V6 array on {net}")
    return parts, straps, placed


def read_pins(lef_path, master):
    text = Path(lef_path).read_text()
    macro = re.search(rf"^MACRO {re.escape(master)}\b(.*?)^END {re.escape(master)}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{lef_path}: no macro {master}")
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", macro.group(1), re.M | re.S)
        if not pin:
            raise ValueError(f"{lef_path}: no pin {net}")
        shapes = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                if x2 - x1 <= y2 - y1:
                    raise ValueError(f"{lef_path}: {net} pin on M6 is not a horizontal strap")
                shapes.append((x1, y1, x2, y2))
        if not shapes:
            raise ValueError(f"{lef_path}: {net} has no M6 pin")
        pins[net] = shapes
    return pins


def read_power(csv_path, name):
    with open(csv_path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["name"] == name and row["figure"] == "power_mw":
                return float(row["value"]) / 1000.0
    raise ValueError(f"{csv_path}: no power_mw of {name}")


# ---------------------------------------------------------------------------
# Network and solve
# ---------------------------------------------------------------------------
class Network:
    def __init__(self):
        self.index = {}
        self.names = []
        self.edges = []
        self.fixed = set()
        self.current = {}

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(key)
        return self.index[key]

    def resistor(self, a, b, ohms):
        if ohms <= 0:
            raise ValueError(f"resistance {ohms} between {a} and {b}")
        self.edges.append((self.node(a), self.node(b), 1.0 / ohms))

    def solve(self):
        """Drop at each node (0 at the feed points), by conjugate gradients."""
        count = len(self.names)
        diagonal = [0.0] * count
        neighbours = [[] for _ in range(count)]
        for a, b, conductance in self.edges:
            diagonal[a] += conductance
            diagonal[b] += conductance
            if a not in self.fixed and b not in self.fixed:
                neighbours[a].append((b, conductance))
                neighbours[b].append((a, conductance))
        free = [n for n in range(count) if n not in self.fixed]
        reached = self.reached()
        unfed = [self.names[n] for n in free if n not in reached and self.current.get(n, 0) > 0]
        if unfed:
            raise ValueError(f"{len(unfed)} sinks have no path to a feed point, such as {unfed[0]}")
        free = [n for n in free if n in reached]

        def apply(vector):
            out = [0.0] * count
            for n in free:
                total = diagonal[n] * vector[n]
                for m, conductance in neighbours[n]:
                    total -= conductance * vector[m]
                out[n] = total
            return out

        drop = [0.0] * count
        residual = [0.0] * count
        for n in free:
            residual[n] = self.current.get(n, 0.0)
        direction = [0.0] * count
        for n in free:
            direction[n] = residual[n] / diagonal[n]
        preconditioned = list(direction)
        rho = sum(residual[n] * preconditioned[n] for n in free)
        norm = math.sqrt(sum(residual[n] ** 2 for n in free))
        for iteration in range(MAX_ITERATIONS):
            if math.sqrt(sum(residual[n] ** 2 for n in free)) <= TOLERANCE * norm:
                return drop, iteration
            product = apply(direction)
            alpha = rho / sum(direction[n] * product[n] for n in free)
            for n in free:
                drop[n] += alpha * direction[n]
                residual[n] -= alpha * product[n]
                preconditioned[n] = residual[n] / diagonal[n]
            rho_next = sum(residual[n] * preconditioned[n] for n in free)
            beta = rho_next / rho
            rho = rho_next
            for n in free:
                direction[n] = preconditioned[n] + beta * direction[n]
        raise ValueError(f"the solve did not reach its tolerance in {MAX_ITERATIONS} iterations")

    def reached(self):
        links = [[] for _ in self.names]
        for a, b, _ in self.edges:
            links[a].append(b)
            links[b].append(a)
        seen = set(self.fixed)
        stack = list(self.fixed)
        while stack:
            for m in links[stack.pop()]:
                if m not in seen:
                    seen.add(m)
                    stack.append(m)
        return seen


def build(net, parts, straps, placed, pins, points, ohms, watts, volts):
    m6_ohms, m7_ohms, cut_ohms = ohms
    network = Network()
    sinks = {}
    # Partition pins in die coordinates, each with the via columns on it
    shapes = []
    for name, (px, py) in sorted(parts.items()):
        for x1, y1, x2, y2 in pins[net]:
            shapes.append([name, px + x1, py + y1, px + x2, py + y2, set()])
    strap_nodes = {}
    for x, y, cuts in placed[net]:
        shape = next((s for s in shapes if s[1] <= x <= s[3] and s[2] <= y <= s[4]), None)
        if shape is None:
            continue
        # An array cut short at a pin's end stands off the strap's centre.
        strap = next((s for s in straps[net] if abs(s[0] - x) <= s[3] / 2 and s[1] <= y <= s[2]), None)
        if strap is None:
            raise ValueError(f"{net}: V6 array at ({x}, {y}) on no M7 strap")
        yc = (shape[2] + shape[4]) / 2
        network.resistor(("M7", strap[0], y), ("M6", x, yc), cut_ohms / cuts)
        shape[5].add(x)
        strap_nodes.setdefault(strap, set()).add(y)
    fed = 0
    for x, y in points[net]:
        strap = next((s for s in straps[net] if abs(s[0] - x) < 1e-6 and s[1] <= y <= s[2]), None)
        if strap is None:
            raise ValueError(f"{net}: feed point ({x}, {y}) on no M7 strap")
        strap_nodes.setdefault(strap, set()).add(y)
        network.fixed.add(network.node(("M7", x, y)))
        fed += 1
    for (x, _, _, width), ys in strap_nodes.items():
        ordered = sorted(ys)
        for low, high in zip(ordered, ordered[1:]):
            network.resistor(("M7", x, low), ("M7", x, high), m7_ohms * (high - low) / width)
    for name, x1, y1, x2, y2, columns in shapes:
        yc = (y1 + y2) / 2
        height = y2 - y1
        count = int((x2 - x1) / SINK_PITCH)
        offset = x1 + ((x2 - x1) - (count - 1) * SINK_PITCH) / 2
        stops = set(columns)
        for k in range(count):
            sx = round(offset + k * SINK_PITCH, 4)
            stops.add(sx)
            sinks.setdefault(name, []).append(network.node(("M6", sx, yc)))
        ordered = sorted(stops)
        for low, high in zip(ordered, ordered[1:]):
            network.resistor(("M6", low, yc), ("M6", high, yc), m6_ohms * (high - low) / height)
    for name, nodes in sinks.items():
        amps = watts / volts / len(nodes)
        for node in nodes:
            network.current[node] = network.current.get(node, 0.0) + amps
    return network, sinks, fed


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def run(arguments):
    with open(arguments.limits, "rb") as handle:
        arguments.limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    ohms = read_resistances(arguments.rc, arguments.tech_lef)
    parts, straps, placed = read_top(arguments.def_file, arguments.master)
    pins = read_pins(arguments.lef, arguments.master)
    watts = read_power(arguments.power, arguments.power_name or arguments.master)
    feed = load_feed_points()
    die_box, _ = feed.read_straps(arguments.def_file)
    points = feed.feed_points(die_box, {net: [(x, y1, y2) for x, y1, y2, _ in straps[net]] for net in NETS})
    if arguments.feed_rows is not None:
        for net in NETS:
            rows = sorted({y for _, y in points[net]})[:arguments.feed_rows]
            points[net] = [(x, y) for x, y in points[net] if y in rows]
    print(f"top_drop: M6 {ohms[0]:.3f} and M7 {ohms[1]:.3f} ohm a square, V6 {ohms[2]:.2f} ohm a cut; "
          f"{watts * 1000:.1f} mW a partition at {arguments.volts} V; limit {arguments.limit}%")
    failed = False
    for net in NETS:
        network, sinks, fed = build(net, parts, straps, placed, pins, points, ohms, watts, arguments.volts)
        drop, iterations = network.solve()
        print(f"{net}: {fed} feed points, {len(network.names)} nodes, {len(network.edges)} resistors, "
              f"solved in {iterations} iterations")
        for name in sorted(sinks):
            worst = max(sinks[name], key=lambda node: drop[node])
            millivolts = drop[worst] * 1000.0
            percent = drop[worst] / arguments.volts * 100.0
            verdict = "pass" if percent <= arguments.limit else "FAIL"
            failed |= verdict == "FAIL"
            _, x, y = network.names[worst]
            print(f"{verdict} {net} {name}: {millivolts:.2f} mV, {percent:.3f}% (at most {arguments.limit}%) "
                  f"at ({x:.3f}, {y:.3f}) over {len(sinks[name])} sinks")
    print("top_drop: FAIL" if failed else "top_drop: PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--master", default="filter_part")
    parser.add_argument("--power", required=True, help="runs/signoff.csv, with the partition's power_mw")
    parser.add_argument("--power-name", help="the partition's configuration in that file, if not the master's name")
    parser.add_argument("--rc", required=True, help="the platform's RC settings")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limits", required=True, help="the top's limits, with [limits] ir_drop_pct")
    parser.add_argument("--feed-rows", type=int, help="keep only the lowest rows of feed points (a bad input)")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (OSError, ValueError, KeyError, ZeroDivisionError, tomllib.TOMLDecodeError) as error:
        print(f"top_drop: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
