#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ===========================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 12.0
ASPECT_MAX = 1.2
CLOCK_CORNER_UM = 10.0
# Partition SRAMs: the taps cut the rows this far around each macro, and the
# SRAM grid keeps the same halo (the flow's sram_halo)
SRAM_KEEPOUT_UM = 2.0

LEVELS = {
    "top": {
        "design": "stash_slice",
        "signal_layer": "M7",
        "supply_layer": "M7",
        "partition": "filter_part",
        "macro_orients": {"filter_part": {"N"}, "fakeram7_64x256": {"N", "FN"}},
        "chains": 10,
        "partition_chains": {chain: (f"u_part{chain // 2}", chain % 2) for chain in range(8)},
        "keepout_um": 0.0,
    },
    "partition": {
        "design": "filter_part",
        "signal_layer": "M6",
        "supply_layer": "M6",
        "macro_orients": {"fakeram_256x64": {"N", "FN"}},
        "chains": 2,
        "partition_chains": {},
        "keepout_um": SRAM_KEEPOUT_UM,
    },
}

SETTINGS = {
    "top": {"top_signal_layer": lambda value: value == "M7", "channel_width": lambda value: float(value) <= CHANNEL_MAX_UM},
    "partition": {"top_signal_layer": lambda value: value == "M6",
                  "target_utilization": lambda value: abs(100 * float(value) - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                  "sram_halo": lambda value: float(value) >= SRAM_KEEPOUT_UM},
}

KIT_LEFS = ["$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
            "$FLOW_HOME/platforms/asap7/lef/fakeram*.lef"]
LAYER_ORDER = [f"M{number}" for number in range(1, 10)]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")
# Edges that meet exactly at the keep-out are outside it
EPSILON = 1e-6
# Lockup latch between the clock domains of one chain
LOCKUP = re.compile(r"^DLL\w*_ASAP7_75t_\w+$")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF sizes
# ---------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


# ---------------------------------------------------------------------------
# DEF reader
# ---------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units[1])
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.design = (re.search(r"^\s*DESIGN\s+(\S+)", text, re.M) or [None, None])[1]
        self.rows = [self._row(match) for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
        self.components = {}
        for statement in self._section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise Unreadable(f"{path}: unparsed component: {statement[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
            self.components[name] = {
                "master": master,
                "at": (int(place[2]) / self.dbu, int(place[3]) / self.dbu) if place else None,
                "orient": place[4] if place else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for statement in self._section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                raise Unreadable(f"{path}: unparsed pin: {statement[:80]}")
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[match[1]] = {
                "at": (int(place[2]) / self.dbu, int(place[3]) / self.dbu) if place else None,
                "layers": layers,
                "use": use[1] if use else "SIGNAL",
            }
        self.nets = {}
        self.wire_layers = set()
        for statement in self._section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise Unreadable(f"{path}: unparsed net: {statement[:80]}")
            head, _, wiring = match[2].partition("+")
            self.nets[match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.wire_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", wiring))
        self.supply_layers = set()
        for statement in self._section(text, "SPECIALNETS"):
            self.supply_layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d)", statement))

    def _row(self, match):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        return (int(x) / self.dbu, int(y) / self.dbu, int(count_x), int(count_y), int(step_x) / self.dbu, int(step_y) / self.dbu)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in match[1].split(";") if part.strip().startswith("-")]


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def core_of(layout, site_height):
    if not layout.rows:
        raise Unreadable("the DEF has no rows")
    left = min(row[0] for row in layout.rows)
    bottom = min(row[1] for row in layout.rows)
    right = max(row[0] + row[2] * row[4] for row in layout.rows)
    top = max(row[1] + (row[3] - 1) * row[5] for row in layout.rows) + site_height
    return (left, bottom, right, top)


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def gap(one, two):
    """Distance that a rectangular keep-out measures: the larger of the x and y gaps."""
    return max(two[0] - one[2], one[0] - two[2], two[1] - one[3], one[1] - two[3], 0.0)


def side_of(point, die, tolerance=0.5):
    x, y = point
    sides = [name for name, distance in (("west", x - die[0]), ("south", y - die[1]), ("east", die[2] - x), ("north", die[3] - y)) if distance <= tolerance]
    return sides[0] if sides else "inside"


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Result:
    def __init__(self, only=()):
        self.misses = []
        self.only = only
        self.reported = 0

    def check(self, name, ok, detail):
        if self.only and not name.startswith(tuple(self.only)):
            return
        self.reported += 1
        print(f"{'PASS' if ok else 'MISS'}  {name:<28} {detail}")
        if not ok:
            self.misses.append(name)


def check_outline(result, layout):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    aspect = max(width, height) / min(width, height)
    result.check("aspect", aspect <= ASPECT_MAX, f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f} (at most {ASPECT_MAX})")


def check_macros(result, layout, sizes, level):
    orients = LEVELS[level]["macro_orients"]
    macros = {name: part for name, part in layout.components.items() if part["master"] in orients}
    result.check("macros/present", bool(macros), f"{len(macros)} macros of {', '.join(sorted(orients))}")
    wrong = [f"{name} {part['orient']}" for name, part in macros.items() if part["orient"] not in orients[part["master"]]]
    result.check("macros/orientation", not wrong, "; ".join(wrong[:4]) or "every macro at an allowed orientation")
    unplaced = [name for name, part in macros.items() if part["at"] is None]
    result.check("macros/placed", not unplaced, ", ".join(unplaced[:4]) or "every macro placed")
    # A level with its own keep-out distance cuts the rows there instead of
    # recording a halo, and the keep-out is then measured on cells and rows.
    distance = LEVELS[level]["keepout_um"]
    bare = [name for name, part in macros.items() if not part["halo"] or min(part["halo"]) <= 0]
    result.check("keepout/halo", not bare or distance > 0,
                 f"{len(bare)} macros record no halo; the {distance:g} um keep-out is measured on cells, taps and rows" if bare and distance
                 else ", ".join(bare[:4]) or "every macro has a halo on all four sides")

    # Keep-out: the recorded halo, or the level's distance where that is larger
    keepouts = []
    for name, part in macros.items():
        if part["at"] is None:
            continue
        left, bottom, right, top = (max(side, distance) for side in (part["halo"] or [0.0] * 4))
        if max(left, bottom, right, top) <= 0:
            continue
        x0, y0, x1, y1 = box_of(part, sizes)
        keepouts.append((name, (x0, y0, x1, y1),
                         (x0 - left + EPSILON, y0 - bottom + EPSILON, x1 + right - EPSILON, y1 + top - EPSILON)))
    intruders = []
    nearest = {}
    for name, part in layout.components.items():
        if part["master"] in orients or part["at"] is None or part["master"] not in sizes:
            continue
        box = box_of(part, sizes)
        kind = "tap" if TAP.match(part["master"]) else "cell"
        for macro, edges, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{name} {gap(box, edges):.3f} um from {macro}")
            if gap(box, edges) < nearest.get(kind, (math.inf,))[0]:
                nearest[kind] = (gap(box, edges), name)
    extent = f"{distance:g} um around each macro" if distance else "each macro's halo"
    figures = ", ".join(f"nearest {kind} {value:.3f} um ({name})" for kind, (value, name) in sorted(nearest.items()))
    result.check("keepout/cells", not intruders and bool(keepouts),
                 f"{len(intruders)} {'cell' if len(intruders) == 1 else 'cells'} within the keep-out ({extent}): " + "; ".join(intruders[:3]) if intruders
                 else f"no cell within the keep-out ({extent}); {figures or 'no cell placed'}" if keepouts
                 else "no macro keep-out to hold the cells to")
    if distance:
        check_keepout_rows(result, layout, keepouts, distance)
    return macros


def check_keepout_rows(result, layout, keepouts, distance, site_height=0.27):
    """No row reaches into a keep-out, so no later placement can either."""
    reaching = []
    nearest = (math.inf, None)
    for row in layout.rows:
        x, y, count_x, count_y, step_x, step_y = row
        box = (x, y, x + count_x * step_x, y + (count_y - 1) * step_y + site_height)
        for macro, edges, keepout in keepouts:
            if overlaps(box, keepout):
                reaching.append(f"row at ({x:.3f}, {y:.3f}) {gap(box, edges):.3f} um from {macro}")
            nearest = min(nearest, (gap(box, edges), f"({x:.3f}, {y:.3f})"))
    result.check("keepout/rows", not reaching and bool(layout.rows),
                 f"{len(reaching)} {'row reaches' if len(reaching) == 1 else 'rows reach'} into the keep-out: " + "; ".join(reaching[:3]) if reaching
                 else f"every row stops {distance:g} um short of each macro; nearest row {nearest[0]:.3f} um at {nearest[1]}")


def check_utilization(result, layout, sizes, macros, level, site_height):
    core = core_of(layout, site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({part["master"] for part in layout.components.values() if part["master"] not in sizes})
    if missing:
        raise Unreadable(f"no LEF size for {', '.join(missing[:5])}")
    used = 0.0
    for part in layout.components.values():
        if re.search(r"FILLER|DECAP", part["master"]):
            continue
        width, height = sizes[part["master"]]
        used += width * height
    percent = 100 * used / core_area
    if level == "partition":
        ok = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
        result.check("utilization", ok, f"{percent:.1f}% of the core (target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE:g})")
    else:
        print(f"note  utilization                  {percent:.1f}% of the core, not a target at this level")


def check_top_blocks(result, layout, sizes, macros):
    partitions = {name: box_of(part, sizes) for name, part in macros.items() if part["master"] == LEVELS["top"]["partition"]}
    result.check("partitions/count", sorted(partitions) == [f"u_part{index}" for index in range(4)], ", ".join(sorted(partitions)) or "none")
    if len(partitions) != 4:
        return
    boxes = sorted(partitions.values(), key=lambda box: (round(box[1]), box[0]))
    south, north = boxes[:2], boxes[2:]
    west_east = [sorted(row, key=lambda box: box[0]) for row in (south, north)]
    across = [row[1][0] - row[0][2] for row in west_east]
    up = [north_box[1] - south_box[3] for south_box, north_box in zip(west_east[0], west_east[1])]
    gaps = across + up
    ok = all(0 < gap <= CHANNEL_MAX_UM + 1e-6 for gap in gaps)
    result.check("channels", ok, "gaps " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um (at most {CHANNEL_MAX_UM:g})")
    band_top = min(box[1] for box in boxes)
    die = layout.die
    result.check("partitions/north", max(box[3] for box in boxes) >= die[3] - 10.0, f"partition block from {band_top:.2f} um to the north edge")
    buffers = [box_of(part, sizes) for part in macros.values() if part["master"] != LEVELS["top"]["partition"]]
    middle = (die[0] + die[2]) / 2
    stray = [box for box in buffers if box[3] > band_top]
    centre = sum((box[0] + box[2]) / 2 for box in buffers) / len(buffers) if buffers else middle
    result.check("line_buffer/band", bool(buffers) and not stray and centre < middle,
                 f"{len(buffers)} SRAMs, {len(stray)} outside the band, centred at x = {centre:.1f} um (west half below {middle:.1f} um)")
    return band_top


def pin_rule_top(name, band_top):
    if name == "clk_mesh":
        return None
    if name.startswith("br_"):
        return ("west", band_top)
    if name.startswith("mesh_"):
        return ("east", band_top)
    if name.startswith(("ahb_", "strap_", "scan_", "rst_", "clk_")):
        return ("south", None)
    return ("unknown", None)


def check_pins_top(result, layout, band_top):
    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        base = name.split("[")[0]
        rule = pin_rule_top(base, band_top)
        if rule is None:
            continue
        side = side_of(pin["at"], layout.die)
        wanted, below = rule
        if side != wanted or (below is not None and pin["at"][1] > below):
            wrong.append(f"{name} {side} at {pin['at'][0]:.1f},{pin['at'][1]:.1f}")
    unplaced = [name for name, pin in layout.pins.items() if pin["at"] is None and pin["use"] not in ("POWER", "GROUND")]
    result.check("pins/placed", not unplaced, ", ".join(unplaced[:4]) or f"{len(layout.pins)} pins placed")
    result.check("pins/sides", not wrong, "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "") or "every pin on its edge, bridge and mesh ports beside the band")
    clock = layout.pins.get("clk_mesh", {}).get("at")
    near = clock is not None and clock[0] - layout.die[0] <= CLOCK_CORNER_UM and clock[1] - layout.die[1] <= CLOCK_CORNER_UM
    result.check("pins/clock_corner", near, f"clk_mesh at {clock}" if clock else "clk_mesh not placed")


def check_pins_partition(result, layout):
    die = layout.die
    width = die[2] - die[0]
    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        x = pin["at"][0] - die[0]
        side = side_of(pin["at"], die)
        if side != "south":
            wrong.append(f"{name} on the {side}")
        elif name.startswith("req_hint_") and x > width / 2:
            wrong.append(f"{name} east of the middle")
        elif name.startswith("req_upd_") and x < width / 2:
            wrong.append(f"{name} west of the middle")
        elif name == "clk_mesh" and not width / 3 <= x <= 2 * width / 3:
            wrong.append(f"{name} outside the middle third")
    unplaced = [name for name, pin in layout.pins.items() if pin["at"] is None and pin["use"] not in ("POWER", "GROUND")]
    result.check("pins/placed", not unplaced, ", ".join(unplaced[:4]) or f"{len(layout.pins)} pins placed")
    result.check("pins/sides", not wrong, "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "") or "every pin on the south edge, hints west and updates east")


def check_layers(result, layout, level):
    signal, supply = LEVELS[level]["signal_layer"], LEVELS[level]["supply_layer"]
    above = lambda layers, top: sorted(layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top))
    pin_layers = {layer for pin in layout.pins.values() for layer in pin["layers"]}
    high = above(pin_layers | layout.wire_layers, signal)
    result.check("layers/signal", not high, f"pins and wires above {signal}: {', '.join(high)}" if high else f"pins and wires up to {signal}")
    high = above(layout.supply_layers, supply)
    result.check("layers/supply", not high and bool(layout.supply_layers), f"grid above {supply}: {', '.join(high)}" if high else f"grid on {', '.join(sorted(layout.supply_layers)) or 'no layer'}")


def check_settings(result, paths, level):
    values = {}
    for path in paths:
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\S+)", Path(path).read_text(errors="replace"), re.M):
            values[match[1]] = match[2]
    for key, rule in SETTINGS[level].items():
        if key not in values:
            raise Unreadable(f"the settings do not set {key}")
        try:
            ok = rule(values[key])
        except ValueError:
            raise Unreadable(f"the setting {key} = {values[key]} is not a number")
        result.check(f"settings/{key}", ok, f"{key} = {values[key]}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
def check_chains(result, layout, level):
    net_of = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            net_of[instance, pin] = net

    scan_flops = {name for name, part in layout.components.items() if part["master"].startswith("SDF")}
    # Flops with an asynchronous reset have no scan twin in the kit and stay off the chains
    plain_flops = {name for name, part in layout.components.items() if part["master"].startswith("DFF") and not part["master"].startswith("DFFASR")}

    def ends_of(net, chain, expected):
        """The chain pins that a net reaches through buffers and inverters alone."""
        found, seen, stack = [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout.nets.get(current, []):
                master = layout.components.get(instance, {}).get("master", "")
                if instance == "PIN" and pin == f"scan_out[{chain}]":
                    found.append((instance, pin))
                elif pin == "SI" or (expected and instance == expected[0] and pin == f"scan_in[{expected[1]}]"):
                    found.append((instance, pin))
                elif PASS_THROUGH.match(master) and pin == "A" and (instance, "Y") in net_of:
                    stack.append(net_of[instance, "Y"])
                elif LOCKUP.match(master) and pin == "D" and (instance, "Q") in net_of:
                    stack.append(net_of[instance, "Q"])
        return found

    on_chain, lengths, broken = set(), [], []
    for chain in range(LEVELS[level]["chains"]):
        expected = LEVELS[level]["partition_chains"].get(chain)
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, complete = 0, False
        while net is not None and length <= len(scan_flops):
            found = ends_of(net, chain, expected)
            if len(found) != 1:
                break
            instance, pin = found[0]
            if instance == "PIN":
                complete = True
                break
            if pin == "SI":
                if instance in on_chain:
                    break
                on_chain.add(instance)
                length += 1
                net = net_of.get((instance, "QN")) or net_of.get((instance, "Q"))
            else:
                net = net_of.get((instance, f"scan_out[{expected[1]}]"))
        if not complete:
            broken.append(f"chain {chain} after {length} flops")
        lengths.append(length)
    result.check("scan/chains", not broken, ", ".join(broken) or f"{len(lengths)} chains from scan_in to scan_out")
    left = sorted(scan_flops - on_chain)
    result.check("scan/flops", not left and bool(scan_flops), f"{len(left)} of {len(scan_flops)} scan flops on no chain" if left or not scan_flops else f"{len(scan_flops)} scan flops on chains of {', '.join(map(str, lengths))}")
    result.check("scan/plain_flops", not plain_flops, f"{len(plain_flops)} flops without scan, such as {sorted(plain_flops)[0]}" if plain_flops else "no plain flop left")


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
def run(level, def_path, lef_patterns, settings, site_height=0.27, only=()):
    lefs = [path for pattern in lef_patterns for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    if not lefs:
        raise Unreadable("no LEF file found")
    sizes = read_lef_sizes(lefs)
    layout = Def(def_path)
    if layout.design != LEVELS[level]["design"]:
        raise Unreadable(f"the DEF holds {layout.design}, not {LEVELS[level]['design']}")
    result = Result(only)
    check_outline(result, layout)
    macros = check_macros(result, layout, sizes, level)
    check_utilization(result, layout, sizes, macros, level, site_height)
    if level == "top":
        band_top = check_top_blocks(result, layout, sizes, macros)
        check_pins_top(result, layout, band_top if band_top is not None else layout.die[3])
    else:
        check_pins_partition(result, layout)
    check_layers(result, layout, level)
    check_settings(result, settings, level)
    check_chains(result, layout, level)
    if not result.reported:
        raise Unreadable(f"no item begins with {', '.join(only)}")
    return result.misses


def self_test():
    """The bad case in tests/cases must fail every check that it breaks."""
    case = Path(__file__).resolve().parent.parent / "tests" / "cases" / "floorplan_bad"
    planted = set((case / "misses.txt").read_text().split())
    print(f"self-test on {case}")
    misses = set(run("top", case / "top.def", [str(case / "*.lef"), *KIT_LEFS], [case / "setup.tcl"]))
    unseen = sorted(planted - misses)
    print(f"self-test: {len(planted)} planted misses, {len(planted & misses)} seen" + (f", not seen: {' '.join(unseen)}" if unseen else ""))
    return 0 if not unseen else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status: 0 when every target is met, 1 on a miss, 2 when an input cannot be read.")
    parser.add_argument("level", nargs="?", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or patterns of macros and blocks (the kit's are added)")
    parser.add_argument("--settings", action="append", default=[], help="the flow's settings files")
    parser.add_argument("--self-test", action="store_true", help="run on the planted bad case and require every miss")
    parser.add_argument("--pending", help="open items; a row KEY ITEM: REASON lets that miss stand, reported as open")
    parser.add_argument("--key", help="the key of this check's rows in the open items")
    parser.add_argument("--only", action="append", default=[], help="report only the items that begin so (keepout, scan, ...)")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return self_test()
        if not arguments.level or not arguments.def_path or not arguments.settings:
            parser.error("give a level, --def and --settings")
        misses = run(arguments.level, arguments.def_path, arguments.lef + KIT_LEFS, arguments.settings, only=arguments.only)
    except (Unreadable, OSError) as error:
        print(f"ERROR {error}")
        return 2
    listed = open_items(arguments.pending, arguments.key) if arguments.pending else set()
    for item in sorted(set(misses) & listed):
        print(f"OPEN  {item:<28} listed as open under {arguments.key}")
    misses = [item for item in misses if item not in listed]
    print(f"{len(misses)} misses" if misses else "floorplan targets met")
    return 1 if misses else 0


def open_items(path, key):
    if not key:
        raise Unreadable("--pending needs --key")
    items = set()
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 2)
            if len(words) >= 2 and words[0] == key:
                if not words[1].endswith(":"):
                    raise Unreadable(f"open item of {key} without an item name: {line.strip()}")
                items.add(words[1][:-1])
    return items


if __name__ == "__main__":
    sys.exit(main())
