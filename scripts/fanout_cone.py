#!/usr/bin/env python3
"""Trace the fan-out of macro output pins through a flat gate netlist."""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+|[A-Za-z_][\w$]*) +\((.*?)\n  \);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
OUTPUT_DECL = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
BIT_INDEX = re.compile(r"\[\d+\]")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY
def read_liberty(paths):
    """Return {cell: ({pin: direction}, sequential)} from Liberty files."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)",
                                   body, re.M | re.S):
                pins[pin.group(1)] = pin.group(3)
            sequential = bool(re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, re.M))
            cells[match.group(1)] = (pins, sequential)
    return cells


# NETLIST
def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    outputs = set()
    for match in OUTPUT_DECL.finditer(text):
        if match.group(1) is None:
            outputs.add(match.group(3))
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                outputs.add(f"{match.group(3)}[{bit}]")
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {}
        for connection in CONNECTION.finditer(match.group(3)):
            pins[connection.group(1)] = split_bits(connection.group(2))
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return instances, outputs


def build_graph(instances, library, macro_cells):
    """Map each net to its loads (instance, pin, bit) and each instance to its outputs."""
    loads = collections.defaultdict(list)
    outputs_of = {}
    kind = {}
    unknown = set()
    for cell, name, pins in instances:
        if cell not in library:
            unknown.add(cell)
            continue
        directions, sequential = library[cell]
        kind[name] = (cell, "macro" if cell in macro_cells else "register" if sequential else "logic")
        driven = []
        for pin, bits in pins.items():
            direction = directions.get(pin)
            if direction is None:
                unknown.add(f"{cell}.{pin}")
                continue
            width = len(bits)
            for position, net in enumerate(bits):
                bit = width - 1 - position
                if direction == "output":
                    driven.append(net)
                else:
                    loads[net].append((name, pin, bit))
        outputs_of[name] = driven
    return loads, outputs_of, kind, unknown


def group_name(instance):
    """Drop bit indices and the synthesis suffix, so that a bus of registers is one row."""
    return BIT_INDEX.sub("[*]", instance.split("$")[0])


def trace(source_nets, loads, outputs_of, kind, ports, through_macros):
    """Walk every load from the source nets. Return the first registers, every sequential
    endpoint and the ports reached, each with the depth in register stages."""
    first = collections.Counter()
    reached = {}
    ports_hit = {}
    seen_nets = set()
    queue = collections.deque((net, 0) for net in source_nets)
    while queue:
        net, stage = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net in ports:
            ports_hit.setdefault(net, stage)
        for name, pin, bit in loads.get(net, ()):
            cell, role = kind[name]
            if role == "logic":
                next_stage = stage
            else:
                key = (name, pin if role == "macro" else None)
                if key not in reached:
                    reached[key] = stage + 1
                if stage == 0 and role == "register":
                    first[group_name(name)] += 1
                if role == "macro" and not through_macros:
                    continue
                next_stage = stage + 1
            for driven in outputs_of.get(name, ()):
                if driven not in seen_nets:
                    queue.append((driven, next_stage))
    return first, reached, ports_hit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", required=True,
                        help="instance name of a source macro (exact, without the escape)")
    parser.add_argument("--pin", default="rdata_out", help="output bus of the source macros")
    parser.add_argument("--stages", type=int, default=4, help="register stages of the cone to list")
    parser.add_argument("--through-macros", action="store_true",
                        help="carry the trace from any macro input to its outputs")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances, ports = read_netlist(args.netlist)
    macro_cells = {cell for cell in library if cell.startswith("fake")}
    loads, outputs_of, kind, unknown = build_graph(instances, library, macro_cells)
    if unknown:
        print("error: cells or pins without a Liberty view: " + ", ".join(sorted(unknown)[:10]))
        return 1
    if not ports:
        print("error: no output ports found in the netlist")
        return 1
    print(f"netlist {args.netlist}: {len(instances)} instances, {len(ports)} output port bits")

    by_name = {name: pins for _, name, pins in instances}
    status = 0
    for macro in args.macro:
        bits = by_name.get(macro, {}).get(args.pin)
        if not bits:
            print(f"error: {macro} has no pin {args.pin} in the netlist")
            status = 1
            continue
        width = len(bits)
        print(f"\n{macro}.{args.pin}, {width} bits")
        unloaded = [width - 1 - i for i, net in enumerate(bits) if not loads.get(net)]
        print(f"  bits without a load: {len(unloaded)}")
        per_bit_ports = 0
        total_first = collections.Counter()
        reached_all = {}
        ports_all = {}
        for position, net in enumerate(bits):
            first, reached, ports_hit = trace([net], loads, outputs_of, kind, ports, args.through_macros)
            total_first.update(first)
            for key, stage in reached.items():
                reached_all[key] = min(stage, reached_all.get(key, stage))
            for port, stage in ports_hit.items():
                ports_all[port] = min(stage, ports_all.get(port, stage))
            if ports_hit:
                per_bit_ports += 1
        print(f"  bits that reach an output port: {per_bit_ports} of {width}")
        print("  registers loaded directly (group: loads summed over bits)")
        for group, count in sorted(total_first.items()):
            print(f"    {group}: {count}")
        stages = collections.defaultdict(collections.Counter)
        for (name, pin), stage in reached_all.items():
            label = group_name(name) + (f".{pin}" if pin else "")
            stages[stage][label] += 1
        print("  sequential cone by register stage (group: instances or macro pins)")
        for stage in sorted(stage for stage in stages if stage <= args.stages):
            for label, count in sorted(stages[stage].items()):
                print(f"    stage {stage} {label}: {count}")
        port_groups = collections.Counter(BIT_INDEX.sub("[*]", port) for port in ports_all)
        print(f"  sequential cone: {len(reached_all)} registers and macro pins in {max(stages, default=0)} stages")
        print("  output ports reached: " + (", ".join(f"{p} ({n} bits)" for p, n in sorted(port_groups.items())) or "none"))
        if ports_all:
            print(f"  first output port after {min(ports_all.values())} register stages")
    return status


if __name__ == "__main__":
    sys.exit(main())
