#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : pattern shift through every scan chain
# ===========================================================================
"""Shift patterns through every scan chain of a netlist in the simulator.

The simulator command comes from SCAN_SIM (set by the tools make include)
and is called as: SCAN_SIM -f LIST, where LIST names library files with -v.
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
LEVELS = {
    "partition": {
        "design": "filter_part",
        "clocks": ["clk_mesh"],
        "held_high": ["rst_mesh_n", "scan_en", "scan_mode"],
        "partition_chains": {},
    },
    "top": {
        "design": "stash_slice",
        "clocks": ["clk_mesh", "clk_fabric"],
        "held_high": ["rst_mesh_n", "rst_fabric_n", "scan_en", "scan_mode"],
        "partition_chains": {chain: (f"u_part{chain // 2}", chain % 2) for chain in range(8)},
    },
}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"
MACRO_MODELS = ROOT / "tb" / "macros"
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")

# Shift clock of the scan mode, 100 MHz
PERIOD_NS = 10
# Every flop gets 50 ps from clock to output. With zero-delay cells a flop
# behind a deeper clock tree branch could otherwise see its neighbour's new
# value in the same edge.
CLOCK_TO_OUTPUT_NS = 0.05
MARGIN_CYCLES = 16


class TraceError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
def classify(info):
    directions = info["directions"]
    inputs = [pin for pin, kind in directions.items() if kind == "input"]
    outputs = [pin for pin, kind in directions.items() if kind == "output"]
    function = info["body"].split("specify")[0]
    if {"SI", "SE", "CLK"} <= set(inputs) and outputs in (["Q"], ["QN"]):
        return {"kind": "scan", "output": outputs[0], "inverts": outputs[0] == "QN"}
    if "CLK" in inputs and outputs in (["Q"], ["QN"]) and "altos_dff" in function:
        return {"kind": "flop", "output": outputs[0]}
    # A lockup latch between clock domains passes the bit on within the cycle
    if sorted(inputs) == ["CLK", "D"] and outputs == ["Q"] and "altos_latch" in function:
        return {"kind": "latch", "input": "D", "output": "Q"}
    gates = [match for match in re.finditer(r"^\s*([a-z_]\w*)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", function, re.M)
             if match.group(1) not in ("input", "output", "wire", "reg")]
    if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
        primitive = gates[0].group(1)
        arguments = [word.strip() for word in gates[0].group(2).split(",")]
        if primitive in ("buf", "not") and arguments == [outputs[0], inputs[0]]:
            return {"kind": "buffer" if primitive == "buf" else "inverter", "input": inputs[0], "output": outputs[0]}
    return {"kind": "logic"}


class Library:
    """Masters of the netlists: kit cells, their other flavours, macros and modules."""

    def __init__(self, flow_home, modules):
        kit_files = sorted((Path(flow_home)).glob(KIT_MODELS))
        if not kit_files:
            raise TraceError(f"no cell models under {flow_home}/{KIT_MODELS}")
        self.kit_files = [str(path) for path in kit_files]
        self.kit_cells = netlist.read_cell_models(kit_files)
        self.kit_names = set()
        for path in kit_files:
            self.kit_names |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
        self.macro_files = sorted(str(path) for path in MACRO_MODELS.glob("*.sv"))
        self.macros = netlist.read_ansi_models(self.macro_files)
        self.modules = modules
        self.flavour_copies = {}
        self.physical = set()
        self.kinds = {}

    def resolve(self, master, connected):
        """Return pin directions and widths of a master, or raise."""
        if master in self.modules:
            module = self.modules[master]
            return {"directions": module.directions,
                    "widths": {port: len(module.bits_of(port)) for port in module.ports}}
        if master in self.kit_cells:
            return self.kit_cells[master]
        if master in self.macros:
            return self.macros[master]
        flavour = FLAVOUR.match(master)
        if flavour and flavour.group(1) + "R" in self.kit_cells:
            self.flavour_copies[master] = flavour.group(1) + "R"
            return self.kit_cells[flavour.group(1) + "R"]
        if not connected and master not in self.kit_names:
            self.physical.add(master)
            return {"directions": {}, "widths": {}}
        raise TraceError(f"no model for master {master}")

    def kind(self, master):
        if master not in self.kinds:
            source = self.kit_cells.get(self.flavour_copies.get(master, master))
            self.kinds[master] = classify(source) if source else {"kind": "macro"}
        return self.kinds[master]

    def write_extra_models(self, path):
        """Other flavours as renamed copies of the kit's models, and empty physical cells."""
        lines = []
        for master, base in sorted(self.flavour_copies.items()):
            source = self.kit_cells[base]
            text = Path(source["path"]).read_text(errors="replace")
            scales = re.findall(r"`timescale\s+\S+\s*/\s*\S+", text[:source["start"]])
            block = re.search(r"^\s*module\s+" + re.escape(base) + r"\b.*?^\s*endmodule", text, re.S | re.M).group(0)
            lines += [scales[-1] if scales else "`timescale 1ns/10ps", "`celldefine",
                      re.sub(r"\bmodule\s+" + re.escape(base) + r"\b", "module " + master, block, count=1),
                      "`endcelldefine", ""]
        for master in sorted(self.physical):
            lines += ["`timescale 1ns/10ps", f"module {master};", "endmodule", ""]
        Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        for port in module.ports:
            if module.directions[port] == "input":
                for bit in module.bits_of(port):
                    self.add_driver(bit, ("port", bit))
        self.scan_flops = []
        for instance in module.instances:
            info = library.resolve(instance.master, bool(instance.connections))
            for pin, bits in instance.connections.items():
                if pin not in info["directions"]:
                    raise TraceError(f"{module.name}: pin {pin} of {instance.name} is not on {instance.master}")
                if bits and len(bits) != info["widths"][pin]:
                    raise TraceError(f"{module.name}: {len(bits)} bits on pin {pin} of {instance.name}, "
                                     f"{instance.master} has {info['widths'][pin]}")
                if info["directions"][pin] == "output":
                    for position, bit in enumerate(bits):
                        self.add_driver(bit, ("pin", instance, pin, position))
            if instance.master not in library.modules and library.kind(instance.master)["kind"] == "scan":
                self.scan_flops.append(instance.name)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "'":
                first, second = second, first
            self.parent[first] = second

    def add_driver(self, bit, driver):
        self.drivers.setdefault(self.find(bit), []).append(driver)


def bit_name(bit):
    name, index = bit
    if name == "'":
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.connectivity = {}
        self.port_traces = {}

    def of(self, module_name):
        if module_name not in self.connectivity:
            self.connectivity[module_name] = Connectivity(self.modules[module_name], self.library)
        return self.connectivity[module_name]

    def trace_port(self, module_name, port_bit):
        """Walk back from an output port bit to the input port bit that feeds it.

        Returns (input bit, flops from input to output, inversions, partition crossings).
        """
        key = (module_name, port_bit)
        if key not in self.port_traces:
            self.port_traces[key] = self.walk(module_name, port_bit)
        return self.port_traces[key]

    def walk(self, module_name, start):
        graph = self.of(module_name)
        net = graph.find(start)
        flops, crossings = [], []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{module_name}: loop at net {bit_name(net)}")
            seen.add(net)
            if net[0] == "'":
                raise TraceError(f"{module_name}: chain tied to {bit_name(net)}")
            drivers = graph.drivers.get(net, [])
            if not drivers:
                raise TraceError(f"{module_name}: net {bit_name(net)} has no driver")
            if len(drivers) > 1:
                raise TraceError(f"{module_name}: net {bit_name(net)} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                flops.reverse()
                crossings.reverse()
                return driver[1], flops, inversions, crossings
            _, instance, pin, position = driver
            if instance.master in self.modules:
                sub = self.modules[instance.master]
                source, sub_flops, sub_inversions, _ = self.trace_port(instance.master, sub.bits_of(pin)[position])
                flops += [f"{instance.name}/{name}" for name in reversed(sub_flops)]
                inversions += sub_inversions
                crossings.append((instance.name, source, sub.bits_of(pin)[position]))
                index = sub.bits_of(source[0]).index(source)
                bits = instance.connections.get(source[0], [])
                if not bits:
                    raise TraceError(f"{module_name}: pin {bit_name(source)} of {instance.name} is open")
                net = graph.find(bits[index])
                continue
            kind = self.library.kind(instance.master)
            if kind["kind"] == "scan" and pin == kind["output"]:
                flops.append(instance.name)
                inversions += kind["inverts"]
                follow = "SI"
            elif kind["kind"] in ("buffer", "inverter", "latch"):
                inversions += kind["kind"] == "inverter"
                follow = kind["input"]
            else:
                raise TraceError(f"{module_name}: chain passes through {instance.master} {instance.name}")
            bits = instance.connections.get(follow, [])
            if not bits:
                raise TraceError(f"{module_name}: pin {follow} of {instance.name} is open")
            net = graph.find(bits[0])

    def all_flops(self, module_name, prefix=""):
        names = [prefix + name for name in self.of(module_name).scan_flops]
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                names += self.all_flops(instance.master, f"{prefix}{instance.name}/")
        return names


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
def trace_chains(modules, library, level):
    """Return the chains of the level's design and the structural faults found."""
    settings = LEVELS[level]
    design = modules[settings["design"]]
    tracer = Tracer(modules, library)
    tracer.of(design.name)
    for sub in modules:
        tracer.of(sub)
    outputs = design.bits_of(SCAN_OUT)
    inputs = design.bits_of(SCAN_IN)
    faults = []
    if len(outputs) != len(inputs):
        faults.append(f"{len(inputs)} scan inputs but {len(outputs)} scan outputs")
    chains = {}
    for bit in outputs:
        chain = bit[1] if bit[1] is not None else 0
        try:
            source, flops, inversions, crossings = tracer.trace_port(design.name, bit)
        except TraceError as error:
            faults.append(f"chain {chain}: {error}")
            continue
        entry = {"source": source, "flops": flops, "inversions": inversions, "crossings": crossings}
        chains[chain] = entry
        if source != (SCAN_IN, bit[1]):
            faults.append(f"chain {chain}: {bit_name(bit)} is fed from {bit_name(source)}")
        expected = settings["partition_chains"].get(chain)
        found = [(name, port[1]) for name, port, _ in crossings]
        if expected and found != [expected]:
            faults.append(f"chain {chain}: runs through {found or 'no partition'}, expected {expected[0]} chain {expected[1]}")
        if not expected and found:
            faults.append(f"chain {chain}: runs through {found}, expected the level's own flops only")

    on_chain = {}
    for chain, entry in chains.items():
        for name in entry["flops"]:
            on_chain.setdefault(name, []).append(chain)
    every = tracer.all_flops(design.name)
    missing = [name for name in every if name not in on_chain]
    repeated = [name for name, found in on_chain.items() if len(found) > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if repeated:
        faults.append(f"{len(repeated)} scan flops on more than one chain, first {repeated[0]}")
    return chains, len(inputs), faults, len(every)


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
def write_testbench(path, design, level, chain_count, cycles, stimulus_path, response_path, sdf_path):
    settings = LEVELS[level]
    connections = []
    for port in design.ports:
        width = len(design.bits_of(port))
        if port in settings["clocks"]:
            value = "shift_clock"
        elif port in settings["held_high"]:
            value = "1'b1"
        elif port == SCAN_IN:
            value = "chain_in"
        elif port == SCAN_OUT:
            value = "chain_out"
        elif design.directions[port] == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    port_list = ",\n".join(connections)
    text = f"""// ===========================================================================
// scan_shift_tb.sv : scan shift of {design.name}
// ===========================================================================
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer            response;

  {design.name} u_dut (
{port_list}
  );

  initial begin
    $sdf_annotate("{sdf_path}", u_dut);
    $readmemb("{stimulus_path}", stimulus);
    response = $fopen("{response_path}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      chain_in = stimulus[cycle];
      #({PERIOD_NS // 2 - 1});
      $fdisplay(response, "%b", chain_out);
      #1 shift_clock = 1'b1;
      #({PERIOD_NS // 2}) shift_clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def write_sdf(path, design_name, library, masters):
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{design_name}")', " (TIMESCALE 1ns)"]
    for master in sorted(masters):
        kind = library.kind(master)
        if kind["kind"] in ("scan", "flop"):
            lines.append(f' (CELL (CELLTYPE "{master}") (INSTANCE *)')
            lines.append(f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) {kind['output']} "
                         f"({CLOCK_TO_OUTPUT_NS}) ({CLOCK_TO_OUTPUT_NS})))))")
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


def make_stimulus(chain_count, longest, seed):
    segment = longest + MARGIN_CYCLES
    patterns = []
    for chain in range(chain_count):
        draw = random.Random(seed * 1000 + chain)
        first = [draw.getrandbits(1) for _ in range(segment)]
        last = [draw.getrandbits(1) for _ in range(segment)]
        patterns.append(first + [0] * segment + [1] * segment + last)
    return patterns


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
def simulate(out_dir, netlists, library, design, level, chains, chain_count, seed, time_limit):
    """Return (passed, lines of the result table, summary)."""
    longest = max((len(entry["flops"]) for entry in chains.values()), default=0)
    patterns = make_stimulus(chain_count, longest, seed)
    cycles = len(patterns[0])
    stimulus_path = out_dir / "stimulus.mem"
    response_path = out_dir / "response.txt"
    sdf_path = out_dir / "flops.sdf"
    models_path = out_dir / "cell_flavours.v"
    bench_path = out_dir / "scan_shift_tb.sv"
    list_path = out_dir / "scan_shift.f"

    rows = ["".join(str(patterns[chain][cycle]) for chain in reversed(range(chain_count))) for cycle in range(cycles)]
    stimulus_path.write_text("\n".join(rows) + "\n")
    masters = {instance.master for module in library.modules.values() for instance in module.instances}
    write_sdf(sdf_path, design.name, library, masters)
    library.write_extra_models(models_path)
    write_testbench(bench_path, design, level, chain_count, cycles, stimulus_path, response_path, sdf_path)
    listing = [f"-v {path}" for path in library.kit_files + [str(models_path)] + library.macro_files]
    listing += [str(path) for path in netlists] + [str(bench_path)]
    list_path.write_text("\n".join(listing) + "\n")
    if response_path.exists():
        response_path.unlink()

    command = os.environ.get("SCAN_SIM", "")
    if not command:
        return False, [], "SCAN_SIM is not set, the simulation cannot run"
    started = time.monotonic()
    try:
        done = subprocess.run(shlex.split(command) + ["-f", str(list_path)], cwd=out_dir,
                              capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        return False, [], f"simulation timed out after {time_limit} s"
    except OSError as error:
        return False, [], f"simulator could not start: {error}"
    elapsed = time.monotonic() - started
    (out_dir / "simulation.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        tail = [line for line in (done.stdout + done.stderr).splitlines() if line.strip()][-3:]
        return False, [], f"simulator exit {done.returncode}: " + " | ".join(tail)
    if not response_path.exists():
        return False, [], "the simulation wrote no response"
    response = response_path.read_text().split()
    if len(response) != cycles or any(len(row) != chain_count for row in response):
        return False, [], f"response has {len(response)} rows, {cycles} expected"

    passed = True
    table = []
    for chain in range(chain_count):
        entry = chains.get(chain)
        if entry is None:
            table.append((chain, "-", "-", "-", "-", "-", "untraced"))
            passed = False
            continue
        length = len(entry["flops"])
        parity = entry["inversions"] % 2
        column = chain_count - 1 - chain
        mismatches = []
        for cycle in range(length, cycles):
            expected = str(patterns[chain][cycle - length] ^ parity)
            if response[cycle][column] != expected:
                mismatches.append(cycle)
        through = ", ".join(f"{name}:{port[1]}" for name, port, _ in entry["crossings"]) or "-"
        table.append((chain, length, entry["inversions"], "inverted" if parity else "true", through, len(mismatches),
                      f"first at cycle {mismatches[0]}" if mismatches else "pass"))
        passed = passed and not mismatches
    return passed, table, f"{cycles} shift cycles in {elapsed:.0f} s"


def run_level(level, netlist_paths, out_dir, flow_home, seed, time_limit):
    """Return (passed, report lines) for one netlist set."""
    out_dir.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        modules = {}
        for path in netlist_paths:
            for name, module in netlist.read_netlist(path).items():
                if name in modules:
                    raise TraceError(f"module {name} is defined twice")
                modules[name] = module
        design_name = LEVELS[level]["design"]
        if design_name not in modules:
            raise TraceError(f"no module {design_name} in {', '.join(map(str, netlist_paths))}")
        library = Library(flow_home, modules)
        chains, chain_count, faults, flop_count = trace_chains(modules, library, level)
    except (netlist.NetlistError, TraceError, OSError) as error:
        return False, [f"cannot trace: {error}"]

    report.append(f"{flop_count} scan flops, {chain_count} chains")
    report += [f"fault: {fault}" for fault in faults]
    if not chains:
        return False, report + ["no chain could be traced"]
    passed, table, summary = simulate(out_dir, netlist_paths, library, modules[design_name], level,
                                      chains, chain_count, seed, time_limit)
    report.append(summary)
    if table:
        report.append(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'output':<8}  {'through':<12}  "
                      f"{'mismatches':>10}  result")
        for chain, length, inversions, polarity, through, mismatches, result in table:
            report.append(f"{chain:>5}  {length!s:>6}  {inversions!s:>10}  {polarity:<8}  {through:<12}  "
                          f"{mismatches!s:>10}  {result}")
    return passed and not faults, report


# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
def instance_statement(text, master, name):
    printed = re.escape(name) if re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape("\\" + name) + r"(?=\s)"
    match = re.search(r"\b" + re.escape(master) + r"\s+" + printed + r"\s*\(", text)
    if not match:
        raise TraceError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.end()) + 1


def replace_pin(text, master, name, pin, value):
    """Return the text with one pin of one instance connected to value, and the old value."""
    start, end = instance_statement(text, master, name)
    statement = text[start:end]
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", statement)
    if not match:
        raise TraceError(f"pin {pin} of {name} not found in the netlist text")
    changed = statement[:match.start(1)] + value + statement[match.end(1):]
    return text[:start] + changed + text[end:], match.group(1)


def bad_copies(level, netlist_paths, out_dir, flow_home):
    """Write a copy with two SI pins swapped between chains, and one with a flop's SE tied low."""
    modules = {}
    for path in netlist_paths:
        modules.update(netlist.read_netlist(path))
    library = Library(flow_home, modules)
    chains, _, faults, _ = trace_chains(modules, library, level)
    if faults:
        raise TraceError("the netlist itself has faults: " + "; ".join(faults))
    own = [chain for chain, entry in sorted(chains.items()) if sum("/" not in name for name in entry["flops"]) >= 3]
    if len(own) < 2:
        raise TraceError("fewer than two chains of the level's own flops")
    design = modules[LEVELS[level]["design"]]
    masters = {instance.name: instance.master for instance in design.instances}

    def own_flop(chain, fraction):
        names = [name for name in chains[chain]["flops"] if "/" not in name]
        return names[int(len(names) * fraction)]

    source = Path(netlist_paths[0]).read_text(errors="replace")
    first, second = own_flop(own[0], 0.5), own_flop(own[1], 0.5)
    swapped, first_si = replace_pin(source, masters[first], first, "SI", "__SWAP__")
    swapped, second_si = replace_pin(swapped, masters[second], second, "SI", first_si)
    swapped, _ = replace_pin(swapped, masters[first], first, "SI", second_si)
    stuck = own_flop(own[0], 0.3)
    held, _ = replace_pin(source, masters[stuck], stuck, "SE", "1'b0")

    cases = []
    for label, text, note in (("swapped", swapped, f"SI of {first} (chain {own[0]}) and {second} (chain {own[1]}) swapped"),
                              ("enable_low", held, f"SE of {stuck} (chain {own[0]}) tied low")):
        case_dir = out_dir / label
        case_dir.mkdir(parents=True, exist_ok=True)
        copy = case_dir / Path(netlist_paths[0]).name
        copy.write_text(text)
        cases.append((label, note, [copy] + list(netlist_paths[1:]), case_dir))
    return cases


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partition-netlist", help="netlist of the partition, for the top")
    parser.add_argument("--out", required=True, help="folder for the testbench and results")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=7200, help="seconds for one simulation")
    parser.add_argument("--self-test", action="store_true",
                        help="run netlist copies with a swapped and a stuck scan connection, which must fail")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        print("scan_shift: FAIL: FLOW_HOME is not set")
        return 1
    paths = [Path(options.netlist)]
    if options.level == "top":
        if not options.partition_netlist:
            print("scan_shift: FAIL: the top needs --partition-netlist")
            return 1
        paths.append(Path(options.partition_netlist))
    for path in paths:
        if not path.is_file():
            print(f"scan_shift: FAIL: no netlist {path}")
            return 1
    shown = " ".join(map(str, paths))
    out_dir = Path(options.out).resolve()
    paths = [path.resolve() for path in paths]

    if not options.self_test:
        passed, report = run_level(options.level, paths, out_dir, flow_home, options.seed, options.time_limit)
        print(f"scan_shift {options.level}: {shown}")
        for line in report:
            print("  " + line)
        print(f"scan_shift {options.level}: {'PASS' if passed else 'FAIL'}")
        (out_dir / "result.txt").write_text("\n".join(report + ["PASS" if passed else "FAIL"]) + "\n")
        return 0 if passed else 1

    try:
        cases = bad_copies(options.level, paths, out_dir, flow_home)
    except (netlist.NetlistError, TraceError, OSError) as error:
        print(f"scan_shift self-test: FAIL: bad copies not written: {error}")
        return 1
    status = 0
    for label, note, case_paths, case_dir in cases:
        passed, report = run_level(options.level, case_paths, case_dir, flow_home, options.seed,
                                   options.time_limit)
        print(f"scan_shift self-test {label}: {note}")
        for line in report:
            print("  " + line)
        if passed:
            print(f"scan_shift self-test {label}: FAIL: the bad netlist passed")
            status = 1
        else:
            print(f"scan_shift self-test {label}: PASS: the bad netlist failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
