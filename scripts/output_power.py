#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys


class MeasureFailed(Exception):
    def __init__(self, item, text):
        super().__init__(f"{item}: {text}")
        self.item = item


# OUTPUT STAGE NAMES
FLOP = re.compile(r"^u_egress\.g_out\[(\d+)\]\.data_q\[(\d+)\]")
GATE = re.compile(r"^u_egress\.g_out\[(\d+)\]\.u_gate\.u_icg$")
GATE_COPY = re.compile(r"^clone_\d+_u_egress_g_out_(\d+)__u_gate_u_icg$")
READY_PORT = "out_ready"

# CELL CLASSES
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
ENABLE_PINS = ("ENA", "SE")

TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = [
    ("flops", "data flops"),
    ("gates", "clock gates"),
    ("copies", "clock gate copies"),
    ("clock_buffers", "gated clock buffers"),
    ("enable_buffers", "gate enable buffers"),
    ("multiplexers", "D-pin cone"),
    ("ready_tree", "out_ready tree"),
]


# INPUTS
def need_file(path):
    if not os.path.isfile(path):
        raise MeasureFailed("inputs", f"no file {path}")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    need_file(path)
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (json.JSONDecodeError, AttributeError) as error:
        raise MeasureFailed("report", f"{path} is not a sign-off report: {error}")
    power_mw = figures.get("power_mw")
    if not isinstance(power_mw, (int, float)) or not math.isfinite(power_mw):
        raise MeasureFailed("report", f"{path} has no figure power_mw; was the power check run?")
    return power_mw


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    need_file(path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_COLUMNS:
            raise MeasureFailed("instances", f"{path}:1: header is not {' '.join(TSV_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if len(fields) != len(TSV_COLUMNS) or not fields[0] or not fields[1]:
                raise MeasureFailed("instances", f"{where}: {len(fields)} fields, not {len(TSV_COLUMNS)}: "
                                    f"{line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise MeasureFailed("instances", f"{where}: a power is not a number: {line.strip()[:80]}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise MeasureFailed("instances", f"{where}: a power is negative or not finite")
            internal, switching, leakage, total = values
            if abs(total - internal - switching - leakage) > 1e-6 * total + 1e-15:
                raise MeasureFailed("instances", f"{where}: total_w is not the sum of the other three")
            if fields[0] in rows:
                raise MeasureFailed("instances", f"{where}: {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise MeasureFailed("instances", f"{path} holds no instance")
    return rows


class Netlist:
    def __init__(self, path):
        need_file(path)
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()

        # Statements end at semicolons, and none of the identifiers of a
        # written netlist holds one.
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        if not module:
            raise MeasureFailed("netlist", f"{path} holds no module header")
        position = module.end()
        line = text.count("\n", 0, position) + 1
        declaration = re.compile(r"^(input|output|inout|wire)\b(\s*\[\d+:\d+\])?\s*(.*)$", re.S)
        instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
        for statement in text[position:].split(";"):
            body = statement.strip()
            start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            if not body:
                continue
            if body == "endmodule":
                break
            if match := declaration.match(body):
                if match.group(1) == "input":
                    for name in match.group(3).split(","):
                        self.inputs.add(name.strip().lstrip("\\"))
                continue
            match = instance.match(body)
            if not match:
                text = " ".join(body.split())[:60]
                raise MeasureFailed("netlist", f"{path}:{start}: cannot read '{text}'")
            master, name = match.group(1), match.group(2).lstrip("\\")
            connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))
            if not connections and match.group(3).strip():
                raise MeasureFailed("netlist", f"{path}:{start}: cannot read the pins of {name}")
            if name in self.master:
                raise MeasureFailed("netlist", f"{path}: instance {name} stands twice")
            self.master[name] = master
            self.pins[name] = {}
            for pin, nets in connections:
                bits = [net.strip().lstrip("\\") for net in nets.strip().strip("{}").split(",")]
                for net in (net for net in bits if net):
                    if pin in OUTPUT_PINS or pin.endswith("_out"):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                if len(bits) == 1 and bits[0]:
                    self.pins[name][pin] = bits[0]
        if not self.master:
            raise MeasureFailed("netlist", f"{path} holds no instance")

    def family(self, name):
        return VT_SUFFIX.sub("", self.master[name])

    def is_buffer(self, name):
        return bool(BUFFER.match(self.family(name)))

    def output_nets(self, name):
        return [net for pin, net in self.pins[name].items() if pin in OUTPUT_PINS or pin.endswith("_out")]

    def input_nets(self, name):
        return [net for pin, net in self.pins[name].items() if not (pin in OUTPUT_PINS or pin.endswith("_out"))]


# GROUPS
def trace(netlist, banks, bits):
    group = {key: set() for key, _ in GROUPS}

    # Data flops
    bank_of = {}
    for name in netlist.master:
        if match := FLOP.match(name):
            if not REGISTER.match(netlist.family(name)):
                raise MeasureFailed("data_flops", f"{name} is a {netlist.master[name]}, not a register")
            bank_of[name] = int(match.group(1))
            group["flops"].add(name)
    if not group["flops"]:
        raise MeasureFailed("data_flops", f"{netlist.path} holds no u_egress.g_out[*].data_q[*] register")
    found = collections.Counter(bank_of.values())
    if sorted(found) != list(range(banks)) or set(found.values()) != {bits}:
        raise MeasureFailed("data_flops", f"{len(group['flops'])} flops in banks {sorted(found)}, "
                            f"not {banks} banks of {bits}")

    # Clock gates and their copies, by the clock pin of each flop
    gate_banks = collections.defaultdict(set)
    for flop in sorted(group["flops"]):
        net = netlist.pins[flop].get("CLK")
        path = []
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                raise MeasureFailed("clock_gates", f"the clock of {flop} comes from no gate ({net})")
            cell = driver[0]
            if CLOCK_GATE.match(netlist.family(cell)):
                break
            if not netlist.is_buffer(cell):
                raise MeasureFailed("clock_gates", f"the clock of {flop} passes {cell} "
                                    f"({netlist.master[cell]}) before any gate")
            path.append(cell)
            net = netlist.pins[cell].get("A")
        gate_banks[cell].add(bank_of[flop])
        group["clock_buffers"].update(path)
    for gate, served in gate_banks.items():
        match = GATE.match(gate) or GATE_COPY.match(gate)
        if not match:
            raise MeasureFailed("clock_gates", f"{gate} clocks output flops but is named as no output gate or copy")
        if served != {int(match.group(1))}:
            raise MeasureFailed("clock_gates", f"{gate} clocks flops of banks {sorted(served)}")
        group["gates" if GATE.match(gate) else "copies"].add(gate)
    for name in netlist.master:
        if (GATE.match(name) or GATE_COPY.match(name)) and name not in gate_banks:
            raise MeasureFailed("clock_gates", f"{name} clocks no output data flop")
    if not group["gates"]:
        raise MeasureFailed("clock_gates", "no u_egress.g_out[*].u_gate.u_icg clocks the data flops")

    # Nothing but these flops may hang on a gated clock.
    clocked = group["flops"] | group["clock_buffers"]
    for cell in gate_banks.keys() | group["clock_buffers"]:
        for net in netlist.output_nets(cell):
            if stray := [load for load, _ in netlist.loads[net] if load not in clocked]:
                raise MeasureFailed("clock_gates", f"{cell} also clocks {stray[0]}")

    # Clock leaves: the driver of each net that feeds an output gate's clock
    # pin, with the share of that net's pins that are output gates
    leaves = collections.Counter()
    for gate in gate_banks:
        net = netlist.pins[gate].get("CLK")
        driver = netlist.driver.get(net)
        if driver is None and net not in netlist.inputs:
            raise MeasureFailed("clock_gates", f"the clock pin of {gate} has no driver ({net})")
        if driver:
            leaves[driver[0]] += 1 / len(netlist.loads[net])

    # Enable buffers: those that drive nothing but output gates' enables
    gates = gate_banks.keys()
    exclusive = {}

    def serves_gates(cell):
        if cell not in exclusive:
            exclusive[cell] = False
            exclusive[cell] = all(
                (load in gates and pin in ENABLE_PINS) or (netlist.is_buffer(load) and serves_gates(load))
                for net in netlist.output_nets(cell) for load, pin in netlist.loads[net])
        return exclusive[cell]

    nets = [netlist.pins[gate][pin] for gate in gates for pin in ENABLE_PINS if pin in netlist.pins[gate]]
    while nets:
        driver = netlist.driver.get(nets.pop())
        if driver and netlist.is_buffer(driver[0]) and driver[0] not in group["enable_buffers"] \
                and serves_gates(driver[0]):
            group["enable_buffers"].add(driver[0])
            nets.append(netlist.pins[driver[0]].get("A"))

    # D-pin cone: the fan-in of each D pin through nets of a single load,
    # up to a register, a port, a macro or a net that drives more than one pin
    taken = group["flops"] | gates | group["clock_buffers"] | group["enable_buffers"]
    nets = [netlist.pins[flop].get("D") for flop in group["flops"]]
    if None in nets:
        raise MeasureFailed("data_multiplexers", "a data flop has no D pin connected")
    while nets:
        net = nets.pop()
        driver = netlist.driver.get(net)
        if driver is None or len(netlist.loads[net]) != 1:
            continue
        cell = driver[0]
        family = netlist.family(cell)
        if cell in taken or REGISTER.match(family) or CLOCK_GATE.match(family) or not VT_SUFFIX.search(
                netlist.master[cell]) or cell in group["multiplexers"]:
            continue
        group["multiplexers"].add(cell)
        nets += netlist.input_nets(cell)
    if not group["multiplexers"]:
        raise MeasureFailed("data_multiplexers", "no cell lies between a data flop's D pin and a shared net")
    cone_inputs = {net for cell in group["multiplexers"] for net in netlist.input_nets(cell)}

    # out_ready tree: buffers and inverters from the port up to the first
    # logic gates, and the buffers and inverters behind those gates that lead
    # into the D-pin cone
    if READY_PORT not in netlist.inputs:
        raise MeasureFailed("out_ready_tree", f"{netlist.path} has no input port {READY_PORT}")
    taken |= group["multiplexers"]
    first_gates = set()
    nets = [READY_PORT]
    while nets:
        for load, _ in netlist.loads[nets.pop()]:
            if load in taken or load in group["ready_tree"]:
                continue
            if netlist.is_buffer(load):
                group["ready_tree"].add(load)
                nets += netlist.output_nets(load)
            elif not REGISTER.match(netlist.family(load)) and VT_SUFFIX.search(netlist.master[load]):
                first_gates.add(load)
    reaches = {}

    def reaches_cone(cell):
        if cell not in reaches:
            reaches[cell] = False
            reaches[cell] = any(net in cone_inputs or any(
                netlist.is_buffer(load) and load not in taken and reaches_cone(load)
                for load, _ in netlist.loads[net]) for net in netlist.output_nets(cell))
        return reaches[cell]

    for gate in first_gates:
        nets = list(netlist.output_nets(gate))
        while nets:
            for load, _ in netlist.loads[nets.pop()]:
                if netlist.is_buffer(load) and load not in taken and load not in group["ready_tree"] \
                        and reaches_cone(load):
                    group["ready_tree"].add(load)
                    nets += netlist.output_nets(load)
    if not group["ready_tree"]:
        raise MeasureFailed("out_ready_tree", f"no buffer or inverter hangs on {READY_PORT}")
    return group, first_gates, leaves


# TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.4f}"


# MEASURE
def measure(label, folder, netlist_path, banks, bits):
    power_mw = read_report(folder)
    rows = read_instances(folder)
    netlist = Netlist(netlist_path)
    group, first_gates, leaves = trace(netlist, banks, bits)
    if missing := [name for name in netlist.master if name not in rows]:
        raise MeasureFailed("inputs", f"{len(missing)} instances of {netlist_path} are missing from the power "
                            f"table of {folder}, e.g. {missing[0]}; is it the run's own netlist?")

    def add(total, name, share=1.0):
        _, internal, switching, leakage = rows[name]
        total.update(cells=1, internal=share * internal, switching=share * switching, leakage=share * leakage,
                     total=share * (internal + switching + leakage))

    sums = {key: collections.Counter() for key, _ in ROWS}
    for key, _ in GROUPS:
        for name in group[key]:
            add(sums[key], name)
            add(sums["stage"], name)
    for name, share in leaves.items():
        add(sums["leaf_share"], name, share)
    sums["with_leaves"].update(sums["stage"])
    sums["with_leaves"].update(sums["leaf_share"])

    cone = collections.defaultdict(collections.Counter)
    for name in group["multiplexers"]:
        add(cone[netlist.family(name)], name)
    return {"label": label, "folder": folder, "netlist": netlist_path, "power_mw": power_mw, "sums": sums,
            "cone": cone, "first_gates": sorted({netlist.family(gate) for gate in first_gates})}


# The leaf share is an estimate, so it stays out of the stage's own sum.
ROWS = GROUPS + [("stage", "output stage"), ("leaf_share", "clock leaf share"),
                 ("with_leaves", "stage and leaf share")]


def print_run(run):
    sums = run["sums"]
    print(f"{run['label']}: {run['folder']}, {run['netlist']}")
    print()
    rows = [[text, f"{sums[key]['cells']:,}", mw(sums[key]["internal"]), mw(sums[key]["switching"]),
             mw(sums[key]["leakage"]), mw(sums[key]["total"])] for key, text in ROWS]
    rows.append(["power_mw", "", "", "", "", f"{run['power_mw']:.3f}"])
    print(table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows))
    print()
    print(f"Figures in mW. The output stage draws {100 * sums['stage']['total'] * 1e3 / run['power_mw']:.2f}% "
          f"of power_mw. First logic gates on {READY_PORT}: {', '.join(run['first_gates']) or 'none'}.")
    print()
    cone = sorted(run["cone"].items(), key=lambda item: (-item[1]["cells"], item[0]))
    print(table(["D-pin cone cell", "Cells", "Total"],
                [[family, f"{counts['cells']:,}", mw(counts["total"])] for family, counts in cone]))


def print_comparison(runs):
    first, last = runs[0], runs[-1]
    header = ["Group"] + [f"Cells, {run['label']}" for run in runs] + [f"mW, {run['label']}" for run in runs] \
        + ["Difference"]
    rows = []
    for key, text in ROWS:
        sums = [run["sums"][key] for run in runs]
        rows.append([text] + [f"{total['cells']:,}" for total in sums] + [mw(total["total"]) for total in sums]
                    + [f"{(sums[-1]['total'] - sums[0]['total']) * 1e3:+.4f}"])
    rows.append(["power_mw"] + [""] * len(runs) + [f"{run['power_mw']:.3f}" for run in runs]
                + [f"{last['power_mw'] - first['power_mw']:+.3f}"])
    print(table(header, rows))
    print()
    print(f"Difference: {last['label']} less {first['label']}, in mW.")


def main():
    parser = argparse.ArgumentParser(
        description="Power of the egress output stage on the workload, by group, from sign-off runs.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF", "NETLIST"),
                        help="a name for the run, its sign-off folder (power/instances.tsv, report.json) "
                             "and its final Verilog netlist; give two to compare them")
    parser.add_argument("--banks", type=int, default=16, help="output clock gates")
    parser.add_argument("--bits", type=int, default=32, help="data flops behind each gate")
    args = parser.parse_args()
    try:
        runs = [measure(label, folder, netlist, args.banks, args.bits) for label, folder, netlist in args.run]
    except (MeasureFailed, OSError, UnicodeDecodeError) as error:
        item = getattr(error, "item", "inputs")
        text = str(error).removeprefix(f"{item}: ")
        print(f"output_power: {item}: {text}", file=sys.stderr)
        sys.exit(1)
    for run in runs:
        print_run(run)
        print()
    if len(runs) > 1:
        print_comparison(runs)


if __name__ == "__main__":
    main()
