#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
CHAIN_COUNT = 8


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# MODELS
def output_pins(model_files):
    """Output ports of every module in the cell and macro models."""
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        for line in text.splitlines():
            line = line.split("//", 1)[0]
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(.*?);", line)
            if match and module:
                for name in match.group(1).split(","):
                    outputs[module].add(name.strip())
    return outputs


# NETLIST
class Netlist:
    def __init__(self, path, outputs):
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if not match:
            raise NetlistError(f"{path} holds no module")
        self.top = match.group(1)
        body = match.group(3)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1] if len(words) > 1 else "")
                continue
            if words[0] == "assign":
                raise NetlistError(f"assign statements are not read: {statement[:60]}")
            self.instance(statement, outputs)

    @staticmethod
    def statements(body):
        # Escaped names may hold ';', so split outside them only.
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    def declare(self, kind, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = match.group(3) if match else text
        bits = None
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            bits = range(min(high, low), max(high, low) + 1)
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            nets = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if kind == "input":
                self.inputs.update(nets)
            elif kind == "output":
                self.outputs.update(nets)

    def instance(self, statement, outputs):
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"cannot read the statement {statement[:80]}")
        cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if cell not in outputs:
            raise NetlistError(f"no model for cell {cell} ({name})")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = plain(net.strip())
            if not net:
                continue
            pins[pin] = net
            if pin in outputs[cell]:
                if net in self.driver:
                    raise NetlistError(f"net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        self.instances[name] = (cell, pins)

    def source(self, net):
        """Driver of a net behind buffers and inverters: (kind, name, inversions)."""
        inversions = 0
        seen = set()
        while True:
            if net in self.inputs:
                return "port", net, inversions
            if net not in self.driver:
                return "open", net, inversions
            name, pin = self.driver[net]
            if name in seen:
                raise NetlistError(f"loop of buffers at {net}")
            seen.add(name)
            cell, pins = self.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins.get("A")
                if net is None:
                    return "open", name, inversions
                continue
            if SCAN_FLOP.match(cell) and pin == "QN":
                return "flop", name, inversions
            if LOCKUP.match(cell) and pin == "Q":
                return "lockup", name, inversions
            return "logic", f"{name} ({cell} pin {pin})", inversions


# CHAIN REPORT
def read_report(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no chain report {path}")
    chains = {}
    lockups = []
    members = {}
    section = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("chain", "lockup"):
                section += 1
                continue
            if section == 1 and len(words) >= 5:
                chains[int(words[0])] = int(words[1])
            elif section == 2 and len(words) >= 7:
                lockups.append((words[0], int(words[1]), words[4], words[6]))
            elif section == 3 and len(words) >= 4:
                members.setdefault(int(words[0]), []).append(words[3])
    if not chains:
        raise NetlistError(f"{path} lists no chains")
    return chains, lockups, members


# CHAINS
def trace_chains(netlist):
    successor = {}
    scan_flops = []
    for name, (cell, pins) in netlist.instances.items():
        if SCAN_FLOP.match(cell):
            scan_flops.append(name)
            net = pins.get("SI")
        elif LOCKUP.match(cell):
            net = pins.get("D")
        else:
            continue
        if net is None:
            raise NetlistError(f"{name} has no scan input")
        kind, source, inversions = netlist.source(net)
        if kind not in ("port", "flop", "lockup"):
            raise NetlistError(f"scan input of {name} comes from {kind} {source}")
        if source in successor:
            raise NetlistError(f"{source} feeds two scan inputs ({successor[source][0]} and {name})")
        successor[source] = (name, inversions)
    chains = {}
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        if out_port not in netlist.outputs:
            raise NetlistError(f"no port {out_port}")
        kind, last, out_inversions = netlist.source(out_port)
        flops, latches = [], []
        inversions = 0
        current = port
        while current != last:
            if current not in successor:
                raise NetlistError(f"chain {chain} breaks after {current}")
            current, step = successor[current]
            inversions += step
            cell = netlist.instances[current][0]
            if SCAN_FLOP.match(cell):
                flops.append(current)
                inversions += 1
            else:
                latches.append((current, flops[-1] if flops else port))
            if len(flops) > len(netlist.instances):
                raise NetlistError(f"chain {chain} loops")
        if kind not in ("flop", "lockup"):
            raise NetlistError(f"{out_port} is driven by {kind} {last}")
        chains[chain] = {"flops": flops, "lockups": latches, "inversions": inversions + out_inversions}
    return chains, scan_flops


def scan_enable_sources(netlist, scan_flops):
    """Scan flops whose SE does not come from the scan_en port."""
    wrong = []
    for name in scan_flops:
        net = netlist.instances[name][1].get("SE")
        kind, source, inversions = netlist.source(net) if net else ("open", name, 0)
        if kind != "port" or source != "scan_en" or inversions % 2:
            wrong.append(name)
    return wrong


def check_chains(args):
    results = []

    def verdict(name, ok, text):
        results.append(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")

    # The flush runs on the report's lengths even where the trace fails.
    report_lengths = {}
    try:
        report_lengths, report_lockups, report_members = read_report(args.report)
        verdict("scan_report_chains", sorted(report_lengths) == list(range(CHAIN_COUNT)),
                f"report lists chains {sorted(report_lengths)}")
    except NetlistError as error:
        verdict("scan_report", False, str(error))
    with open(args.plusargs, "w") as handle:
        for chain, length in sorted(report_lengths.items()):
            handle.write(f"+chain_length_{chain}={length}\n+chain_invert_{chain}={length % 2}\n")

    try:
        netlist = Netlist(args.netlist, output_pins(read_list(args.models)))
        chains, scan_flops = trace_chains(netlist)
    except NetlistError as error:
        verdict("scan_structure", False, str(error))
        chains = None
    if chains is not None and report_lengths:
        on_chains = sum(len(chain["flops"]) for chain in chains.values())
        verdict("scan_flops_stitched", on_chains == len(scan_flops),
                f"{on_chains} of {len(scan_flops)} scan flops on the {CHAIN_COUNT} chains")
        wrong = scan_enable_sources(netlist, scan_flops)
        verdict("scan_enable", not wrong,
                f"{len(wrong)} scan flops with SE not driven from scan_en" + (f", first {wrong[0]}" if wrong else ""))
        for chain, traced in chains.items():
            flops = traced["flops"]
            expected = report_lengths.get(chain, -1)
            listed = report_members.get(chain, [])
            order = next((i for i, (a, b) in enumerate(zip(flops, listed)) if a != b), None)
            same_order = order is None and len(flops) == len(listed)
            text = f"{len(flops)} flops traced, report {expected}"
            if not same_order:
                position = order if order is not None else min(len(flops), len(listed))
                text += f", order differs from the report at position {position}"
            verdict(f"scan_chain_{chain}_structure", len(flops) == expected and same_order, text)
            traced_lockups = set(traced["lockups"])
            reported = {(name, after) for name, listed_chain, after, _ in report_lockups if listed_chain == chain}
            verdict(f"scan_chain_{chain}_lockups", traced_lockups == reported,
                    f"{len(traced['lockups'])} lockup latches traced, report {len(reported)}")

            # Every flop inverts and the stitching adds no inverter, so the
            # report's length alone gives the polarity that patterns assume.
            verdict(f"scan_chain_{chain}_polarity", traced["inversions"] % 2 == expected % 2,
                    f"{traced['inversions']} inversions from scan_in to scan_out, {expected} flops")
    with open(args.result, "w") as handle:
        handle.write("\n".join(results) + "\n")
    print("\n".join(results))


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


# CLOCK CONTROLLER
REGISTER = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")


def sink_path(netlist, clock_out):
    """Buffers from clock_out to the register clock pin with the most buffers
    in between and no clock gate, as (buffers, register); ties go to the
    first name."""
    best = None
    pending = [(clock_out, [], 0)]
    seen = {clock_out}
    while pending:
        net, buffers, inversions = pending.pop(0)
        for name, pin in sorted(netlist.loads.get(net, [])):
            cell, pins = netlist.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                out = pins.get("Y")
                if out and out not in seen:
                    seen.add(out)
                    pending.append((out, buffers + [name], inversions + bool(INVERTER.match(cell))))
            elif REGISTER.match(cell) and pin == "CLK" and inversions % 2 == 0:
                if best is None or len(buffers) > len(best[0]):
                    best = (buffers, name)
    return best


def extract_controller(args):
    netlist = Netlist(args.netlist, output_pins(read_list(args.models)))
    prefix = args.instance + "."
    root = f"{args.instance}.u_or.u_or"
    if root not in netlist.instances:
        raise NetlistError(f"no clock OR {root} in the netlist")
    clock_out = netlist.instances[root][1].get("Y")
    if clock_out is None:
        raise NetlistError(f"{root} drives nothing")

    # Fan-in cone of the OR output, back to the ports
    cone = set()
    ports = set()
    pending = [clock_out]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in netlist.inputs:
            ports.add(net)
            continue
        if net not in netlist.driver:
            raise NetlistError(f"net {net} in the controller cone has no driver")
        name, _ = netlist.driver[net]
        if name in cone:
            continue
        cone.add(name)
        cell, pins = netlist.instances[name]
        if SEQUENTIAL.match(cell) and not name.startswith(prefix) and not cell.startswith("ICG"):
            raise NetlistError(f"register {name} ({cell}) outside {args.instance} feeds its clock")
        for pin, pin_net in pins.items():
            if (name, pin) != netlist.driver.get(pin_net):
                pending.append(pin_net)

    mapping = {args.port_clock: "port_clk", "scan_clk": "scan_clk", "test_mode": "test_mode", "scan_en": "scan_en"}
    foreign = sorted(ports - set(mapping))
    if foreign:
        raise NetlistError(f"the controller cone reaches the ports {', '.join(foreign)}")
    for port in ("port_clk", "scan_clk"):
        if port not in {mapping[p] for p in ports}:
            raise NetlistError(f"the controller cone does not reach {port}")

    # Tree from the OR to one register clock pin
    path = sink_path(netlist, clock_out)
    if path is None:
        raise NetlistError(f"no register clock pin behind {root} without a clock gate")
    buffers, sink = path
    sink_net = netlist.instances[sink][1]["CLK"]
    cells = cone | set(buffers) | {sink}
    path_nets = {clock_out} | {netlist.instances[name][1]["Y"] for name in buffers}

    def net_name(net):
        if net in mapping:
            return mapping[net]
        if net == clock_out:
            return "clk_out"
        if net == sink_net:
            return "sink_clk"
        return "\\" + net + " " if not re.fullmatch(r"[A-Za-z_]\w*", net) else net

    # The sink register keeps only its clock, with its data inputs tied low
    # and its output open, and the tree buffers only their path.
    def connection(name, pin, net):
        if name == sink and pin != "CLK":
            return "" if (name, pin) == netlist.driver.get(net) else "1'b0"
        return net_name(net)

    used = {net for name in cone for net in netlist.instances[name][1].values()} | path_nets | {sink_net}
    internal = sorted(used - set(mapping) - {clock_out, sink_net})
    lines = [f"module {args.module} (port_clk, scan_clk, test_mode, scan_en, clk_out, sink_clk);",
             "  input port_clk;", "  input scan_clk;", "  input test_mode;", "  input scan_en;",
             "  output clk_out;", "  output sink_clk;"]
    lines += [f"  wire {net_name(net)};" for net in internal]
    for name in sorted(cells):
        cell, pins = netlist.instances[name]
        if name in buffers:
            pins = {"A": pins["A"], "Y": pins["Y"]}
        connections = ", ".join(f".{pin}({connection(name, pin, net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} \\{name} ({connections});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    kinds = {}
    for name in cone:
        cell = netlist.instances[name][0]
        kinds[cell] = kinds.get(cell, 0) + 1
    registers = sum(count for cell, count in kinds.items() if SEQUENTIAL.match(cell) and not cell.startswith("ICG"))
    gates = sum(count for cell, count in kinds.items() if cell.startswith("ICG"))
    return (f"{len(cone)} cells from {', '.join(sorted(ports))} to {clock_out}, "
            f"{registers} registers and {gates} clock gates; sink {sink} behind {len(buffers)} buffers")


# DELAYS OF THE CUT
def sdf_names(token):
    """Instance and pin of an SDF pin name, without escapes; a port has no
    instance."""
    split = None
    index = 0
    while index < len(token):
        if token[index] == "\\":
            index += 2
            continue
        if token[index] == ".":
            split = index
        index += 1
    unescape = lambda text: re.sub(r"\\(.)", r"\1", text)
    if split is None:
        return None, unescape(token)
    return unescape(token[:split]), unescape(token[split + 1:])


def cut_sdf(args):
    """Copies the delays of the cut's cells and wires out of the whole
    design's SDF, with the ports renamed as in the cut. Timing checks are left
    out."""
    if not os.path.isfile(args.cut):
        raise NetlistError(f"no controller cut {args.cut}")
    with open(args.cut) as handle:
        text = handle.read()
    # Tie cells have no timing arcs and no entry in the SDF
    instances = {name for cell, name in re.findall(r"^\s+(\w+) \\(\S+) \(", text, re.M) if not cell.startswith("TIE")}
    mapping = {args.port_clock: "port_clk", "scan_clk": "scan_clk", "test_mode": "test_mode", "scan_en": "scan_en"}
    if not instances:
        raise NetlistError(f"{args.cut} holds no cells")
    if not os.path.isfile(args.sdf):
        raise NetlistError(f"no SDF {args.sdf}")

    def keep_end(token):
        instance, pin = sdf_names(token)
        if instance is None:
            return pin in mapping
        return instance in instances

    def rename(token):
        instance, pin = sdf_names(token)
        return mapping[pin] if instance is None else token

    # The timer writes one statement a line, with each CELL closed by " )"
    header, wires, cells = [], [], []
    found = set()
    block = []
    in_cell = False
    with open(args.sdf) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_cell and stripped == "(CELL":
                block = [line]
                in_cell = True
                continue
            if not in_cell:
                if stripped != ")":
                    header.append(line)
                continue
            block.append(line)
            if stripped.startswith("(INTERCONNECT"):
                words = stripped.split()
                if keep_end(words[1]) and keep_end(words[2]):
                    wires.append(line.replace(words[1], rename(words[1]), 1))
            if line.startswith(" )"):
                in_cell = False
                match = next((re.match(r"\s*\(INSTANCE\s*(.*?)\)\s*$", item) for item in block
                              if item.strip().startswith("(INSTANCE")), None)
                name = sdf_names(match.group(1))[1] if match and match.group(1) else ""
                if name in instances:
                    found.add(name)
                    kept, skipping = [], False
                    for item in block:
                        if item.strip().startswith("(TIMINGCHECK"):
                            skipping = True
                        elif skipping and item.startswith("  )"):
                            skipping = False
                            continue
                        if not skipping:
                            kept.append(item)
                    cells.append("".join(kept))
    if not header or not header[0].startswith("(DELAYFILE"):
        raise NetlistError(f"{args.sdf} is no SDF file")
    missing = sorted(instances - found)
    with open(args.out, "w") as handle:
        handle.write("".join(line.replace('"buteo_rte"', f'"{args.module}"') for line in header))
        handle.write(f' (CELL\n  (CELLTYPE "{args.module}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
        handle.write("".join(wires))
        handle.write("   )\n  )\n )\n")
        handle.write("".join(cells))
        handle.write(")\n")
    text = f"{len(found)} of {len(instances)} cells and {len(wires)} wires annotated"
    if missing:
        raise NetlistError(text + f", no delays for {', '.join(missing[:3])}")
    return text


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--report", required=True)
    chains.add_argument("--models", required=True, help="file listing the cell and macro models")
    chains.add_argument("--plusargs", required=True)
    chains.add_argument("--result", required=True)
    controller = commands.add_parser("controller")
    controller.add_argument("--netlist", required=True)
    controller.add_argument("--models", required=True)
    controller.add_argument("--instance", required=True)
    controller.add_argument("--port-clock", required=True)
    controller.add_argument("--module", default="clock_unit")
    controller.add_argument("--out", required=True)
    controller.add_argument("--result", required=True)
    delays = commands.add_parser("sdf")
    delays.add_argument("--cut", required=True, help="controller cut written by the controller command")
    delays.add_argument("--sdf", required=True, help="SDF of the whole design")
    delays.add_argument("--port-clock", required=True)
    delays.add_argument("--module", default="clock_unit")
    delays.add_argument("--name", required=True, help="name of the result line")
    delays.add_argument("--out", required=True)
    delays.add_argument("--result", required=True)
    args = parser.parse_args()
    if args.command == "chains":
        check_chains(args)
        return 0
    name = f"{args.name}_delays" if args.command == "sdf" else f"{args.instance}_extraction"
    try:
        line = f"PASS  {name}: " + (cut_sdf(args) if args.command == "sdf" else extract_controller(args))
    except NetlistError as error:
        line = f"FAIL  {name}: {error}"
    with open(args.result, "w") as handle:
        handle.write(line + "\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
