#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib


class SplitFailed(Exception):
    pass


# MACRO KINDS
# name in the tables, master, instance path
KINDS = [
    ("route table", "fakeram_256x128", re.compile(r"^gen_lane\[\d+\]\.u_lane\.g_route\[\d+\]\.u_route\.u_macro$")),
    ("health bits", "fakeregfile_64x64", re.compile(r"^gen_lane\[\d+\]\.u_lane\.u_health\.gen_macro\.u_macro$")),
    ("beat FIFO bank", "fakeregfile_64x64", re.compile(r"^u_beat_fifo\.gen_bank\[\d+\]\.u_sram\.gen_macro\.u_macro$")),
    ("replay queue", "fakeregfile_128x64", re.compile(r"^u_replay\.u_queue_(low|high)\.gen_macro\.u_macro$")),
    ("flow state", "fakeregfile_128x64", re.compile(r"^u_replay\.u_flow_state\.gen_macro\.u_macro$")),
]

# The enable that each macro clock pin samples
ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}

# STANDARD CELLS
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC_DFF)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
CELL_GROUPS = ["clock tree", "registers", "combinational", "fill, decap and tap"]
TREE_CELLS = [("ICG", "clock gates"), ("BUF", "buffers"), ("HB", "buffers"), ("INV", "inverters"),
              ("OR", "clock ORs"), ("AND", "clock ANDs")]

TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.1
CAP_UNITS = {"ff": 1e-15, "pf": 1e-12}


# INPUTS
def read_text(path):
    if not os.path.isfile(path):
        raise SplitFailed(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_COLUMNS:
            raise SplitFailed(f"{path}:1: header is not {' '.join(TSV_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_COLUMNS) or not fields[0] or not fields[1]:
                raise SplitFailed(f"{path}:{number}: {len(fields)} fields, not {len(TSV_COLUMNS)}: "
                                  f"{line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise SplitFailed(f"{path}:{number}: a power is not a number: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise SplitFailed(f"{path}:{number}: a power is not finite")
            if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
                raise SplitFailed(f"{path}:{number}: total_w is not the sum of the other three")
            if fields[0] in rows:
                raise SplitFailed(f"{path}:{number}: {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise SplitFailed(f"{path} holds no instance")
    return rows


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', text)
    position = 0

    def group_body():
        nonlocal position
        body = {"attrs": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                body["attrs"][name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = []
                for token in tokens[position + 1:end]:
                    args += [token.strip('"')] if token.startswith('"') else [arg for arg in token.split(",") if arg]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group = group_body()
                    position += 1
                    group.update(kind=name, args=args)
                    body["groups"].append(group)
                else:
                    body["attrs"][name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise SplitFailed(f"Liberty: cannot read near '{name} {tokens[position]}'")
        return body

    try:
        top = group_body()
    except (IndexError, ValueError):
        raise SplitFailed("Liberty: a group or attribute is not closed")
    if len(top["groups"]) != 1 or top["groups"][0]["kind"] != "library":
        raise SplitFailed("Liberty: no single library group")
    return top["groups"][0]


def table_values(group):
    values = []
    for arg in group["attrs"].get("values", []):
        values += [float(value) for value in arg.replace(",", " ").split()]
    return values


def pin_energy(pin, scale, what):
    # The timer averages the rise and fall energies at the pin's slew.
    # Only flat tables give one figure whatever the slew, so refuse others.
    energies = []
    for power in (group for group in pin["groups"] if group["kind"] == "internal_power"):
        for edge in (group for group in power["groups"] if group["kind"] in ("rise_power", "fall_power")):
            values = table_values(edge)
            if not values or max(values) != min(values):
                raise SplitFailed(f"{what}: the energy table of {edge['kind']} is not flat")
            energies.append(values[0])
    return scale * sum(energies) / len(energies) if energies else 0.0


def read_macro_liberty(paths):
    """{master: {"clock": {pin: joules an edge}, "scalar": {pin: joules}, "bus": {bus: joules}}}"""
    macros = {}
    for path in paths:
        library = parse_liberty(read_text(path))
        attrs = library["attrs"]
        cap = attrs.get("capacitive_load_unit", ["1", "pf"])
        if len(cap) != 2 or cap[1].lower() not in CAP_UNITS:
            raise SplitFailed(f"{path}: capacitive_load_unit {cap} is not known")
        cap_scale = float(cap[0]) * CAP_UNITS[cap[1].lower()]
        volt_scale = float(re.match(r"([\d.]+)", attrs.get("voltage_unit", "1V"))[1])
        scale = cap_scale * volt_scale ** 2
        for cell in (group for group in library["groups"] if group["kind"] == "cell"):
            master = cell["args"][0]
            clock, scalar, bus = {}, {}, {}
            for pin in cell["groups"]:
                what = f"{os.path.basename(path)}: {master}/{pin['args'][0] if pin['args'] else '?'}"
                if pin["kind"] == "pin" and pin["attrs"].get("clock") == "true":
                    clock[pin["args"][0]] = pin_energy(pin, scale, what)
                elif pin["kind"] == "pin" and pin["attrs"].get("direction") == "input":
                    scalar[pin["args"][0]] = pin_energy(pin, scale, what)
                elif pin["kind"] == "bus" and pin["attrs"].get("direction") == "input":
                    bus[pin["args"][0]] = pin_energy(pin, scale, what)
            if not clock:
                raise SplitFailed(f"{path}: {master} has no clock pin")
            macros[master] = {"clock": clock, "scalar": scalar, "bus": bus}
    return macros


def read_activity(path, macro_names):
    """{macro instance: {pin: (toggles a second, duty)}}"""
    found = collections.defaultdict(dict)
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = entry.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if instance in macro_names:
                found[instance][pin] = (float(match.group(2)), float(match.group(3)))
    return found


def trace_clock_tree(path, clock_ports, macro_masters):
    """Cells from the clock ports up to register and macro clock pins."""
    text = read_text(path)
    header = text.find(");")
    if not text.lstrip().startswith("module") or header < 0:
        raise SplitFailed(f"{path} is not a flat netlist")
    masters = {}
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    macro_pins = collections.defaultdict(dict)
    statement = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text, header + 2):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        masters[name] = master
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            for net in (net.strip().lstrip("\\") for net in nets.strip().strip("{}").split(",")):
                if not net:
                    continue
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
                    if master in macro_masters:
                        macro_pins[name][pin] = net
    if not masters:
        raise SplitFailed(f"{path} holds no instance")

    # Each clock is traced on its own, the shortest period first. A macro clock
    # pin takes the first clock that reaches it, so a tree that the scan clock
    # also reaches through a controller's scan gate keeps its functional clock.
    tree = set()
    clock_of = {}
    if not any(port in loads for port in clock_ports):
        raise SplitFailed(f"{path}: no clock port ({', '.join(clock_ports)}) drives a cell")
    for port in sorted(clock_ports, key=lambda port: clock_ports[port]):
        reached = {port}
        nets = [port]
        seen = set()
        while nets:
            for name in loads[nets.pop()]:
                master = masters[name]
                if name in seen or REGISTER.match(master) or master in macro_masters:
                    continue
                seen.add(name)
                reached.update(outputs[name])
                nets += outputs[name]
        tree |= seen
        for name, pins in macro_pins.items():
            for pin, net in pins.items():
                if net in reached:
                    clock_of.setdefault((name, pin), port)
    return masters, tree, clock_of


# TABLES
def mw(watts):
    return f"{watts * 1e3:.3f}"


def rst_table(header, rows):
    """A simple table, first column to the left and the figures to the right."""
    header = [cell.split("\n") for cell in header]
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(line) for line in header[column]] + [len(row[column]) for row in rows])
              for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        text = [cells[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return " ".join(text).rstrip()

    # Header lines stay to the left: a cell whose lines start at different
    # depths reads as a block quote.
    lines = [rule]
    for depth in range(max(len(cell) for cell in header)):
        lines.append(" ".join((cell[depth] if depth < len(cell) else "").ljust(width)
                              for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    words, lines, width = text.split(), [""], 76
    for word in words:
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}".strip()
    return "\n".join(lines)


# SPLIT
def split(args):
    folder = args.signoff
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise SplitFailed(f"report.json has no figure {key}")
    periods = {match.group(1): value for key, value in figures.items()
               if (match := re.match(r"^period_(\w+)_ns$", key))}
    if not periods:
        raise SplitFailed("report.json names no clock period")

    # The bench may run a clock a little slower than signed off (clk_core at
    # 0.71 ns against 0.709), so count cycles at the period it applied.
    bench = {name: (float(period), int(cycles)) for name, period, cycles in re.findall(
        r"^SIGNOFF clock (\S+) (\S+) (\d+)$", read_text(os.path.join(folder, "activity", "run.log")), re.M)}
    if not bench:
        raise SplitFailed("the activity's run.log names no clock of the bench")

    with open(args.limits, "rb") as handle:
        fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    liberty_paths = sorted(os.path.join(folder, "power", name) for name in os.listdir(os.path.join(folder, "power"))
                           if re.match(r"^macro\d+\.lib$", name))
    if not liberty_paths:
        raise SplitFailed(f"no macro Liberty in {os.path.join(folder, 'power')}")
    macros = read_macro_liberty(liberty_paths)
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    netlist, tree, clock_of = trace_clock_tree(os.path.join(folder, "layout", "final.v"), periods, macros)

    # Groups
    kind_of, group_of = {}, {}
    for name, (master, *_) in rows.items():
        if master in macros:
            kind = next((kind for kind, kind_master, path in KINDS if master == kind_master and path.match(name)), None)
            if kind is None:
                raise SplitFailed(f"macro {name} ({master}) falls in no macro kind")
            kind_of[name] = kind
        elif not STANDARD.search(master):
            raise SplitFailed(f"{name} ({master}) falls in no group: neither a macro nor a standard cell")
        elif PHYSICAL.match(master):
            group_of[name] = "fill, decap and tap"
        elif name in tree:
            group_of[name] = "clock tree"
        elif REGISTER.match(master):
            group_of[name] = "registers"
        else:
            group_of[name] = "combinational"
    if missing := [name for name in netlist if name not in rows]:
        raise SplitFailed(f"{len(missing)} instances of the netlist are missing from the power table, "
                          f"e.g. {missing[0]}")
    if unknown := sorted({rows[name][0] for name in kind_of} - set(fixed_mw)):
        print(f"power_split: no fixed share for {', '.join(unknown)}; counted as 0", file=sys.stderr)

    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"), kind_of)
    workload_ns = figures["workload_ns"]

    # Macro parts
    kinds = [kind for kind, _, _ in KINDS]
    parts = {kind: collections.Counter() for kind in kinds}
    access = {}
    bus_w = scalar_w = 0.0
    for name, kind in kind_of.items():
        master, internal, switching, leakage = rows[name]
        part = parts[kind]
        clock_w = floor_w = 0.0
        for pin, energy in macros[master]["clock"].items():
            enable = ENABLES.get(pin)
            if enable is None:
                raise SplitFailed(f"{master}: no enable is known for clock pin {pin}")
            if pin not in activity[name] or enable not in activity[name]:
                raise SplitFailed(f"the activity has no {pin} or {enable} of {name}")
            toggles, _ = activity[name][pin]
            _, duty = activity[name][enable]
            clock = clock_of.get((name, pin))
            if clock is None or clock not in bench:
                raise SplitFailed(f"no clock of the bench reaches {name}/{pin}")
            period_ns, cycles = bench[clock]
            if toggles * period_ns * 1e-9 > 2.0 * (1 + 1e-3):
                raise SplitFailed(f"{name}/{pin} toggles faster than its clock {clock}")
            accesses = duty * workload_ns / period_ns
            clock_w += energy * toggles
            floor_w += 2 * energy * accesses / (workload_ns * 1e-9)
            row = access.setdefault((kinds.index(kind), pin), {
                "kind": kind, "enable": enable, "clock": clock, "period_ns": period_ns, "cycles": cycles,
                "macros": 0, "accesses": 0.0, "gap": 0.0})
            row["macros"] += 1
            row["accesses"] += accesses
            row["gap"] = max(row["gap"], abs(accesses - round(accesses)))
        if clock_w > internal * (1 + 1e-4):
            raise SplitFailed(f"{name}: the clock pins' derived {mw(clock_w)} mW exceed "
                              f"the timer's internal {mw(internal)} mW")
        for pin, (toggles, _) in activity[name].items():
            bus = re.sub(r"\[\d+\]$", "", pin)
            if bus != pin:
                bus_w += macros[master]["bus"].get(bus, 0.0) * toggles
            else:
                scalar_w += macros[master]["scalar"].get(pin, 0.0) * toggles
        part["count"] += 1
        part["fixed"] += fixed_mw.get(master, 0.0) / 1e3
        part["clock"] += clock_w
        part["other"] += internal - clock_w
        part["switching"] += switching
        part["leakage"] += leakage
        part["floor_clock"] += floor_w

    cells = {group: collections.Counter() for group in CELL_GROUPS}
    tree_kinds = collections.Counter()
    for name, group in group_of.items():
        master, internal, switching, leakage = rows[name]
        cells[group].update(count=1, internal=internal, switching=switching, leakage=leakage)
        if group == "clock tree":
            tree_kinds[next((text for prefix, text in TREE_CELLS if master.startswith(prefix)), master)] += 1

    for part in parts.values():
        part["total"] = part["fixed"] + part["clock"] + part["other"] + part["switching"] + part["leakage"]
        part["floor"] = part["fixed"] + part["floor_clock"] + part["other"] + part["switching"] + part["leakage"]
    for cell in cells.values():
        cell["total"] = cell["internal"] + cell["switching"] + cell["leakage"]

    macro_sum = collections.Counter()
    for part in parts.values():
        macro_sum.update(part)
    cell_sum = collections.Counter()
    for cell in cells.values():
        cell_sum.update(cell)
    total_w = macro_sum["total"] + cell_sum["total"]
    power_mw = figures["power_mw"]
    off_mw = total_w * 1e3 - power_mw + 0.0
    floor_w = macro_sum["floor"] + cell_sum["total"]

    # Output
    out = []
    out.append(paragraph(
        f"Macros by kind, in mW. The timer gives one internal figure per macro. The clock-pin column is derived "
        f"from the Liberty energy of each clock pin's edge times the pin's toggle rate in the activity. The other-pin "
        f"column is the rest of the timer's internal figure. The fixed share is the sign-off setting "
        f"power.macro_mw of each master."))
    out.append(rst_table(
        ["Kind", "Count", "Fixed\nshare", "Clock pins\n(derived)", "Other\npins", "Switching", "Leakage", "Total"],
        [[kind, parts[kind]["count"], mw(parts[kind]["fixed"]), mw(parts[kind]["clock"]), mw(parts[kind]["other"]),
          mw(parts[kind]["switching"]), mw(parts[kind]["leakage"]), mw(parts[kind]["total"])] for kind in kinds]
        + [["all macros", macro_sum["count"], mw(macro_sum["fixed"]), mw(macro_sum["clock"]), mw(macro_sum["other"]),
            mw(macro_sum["switching"]), mw(macro_sum["leakage"]), mw(macro_sum["total"])]]))

    tree_text = ", ".join(f"{count:,} {kind}" for kind, count in sorted(tree_kinds.items(), key=lambda item: -item[1]))
    out.append(paragraph(
        f"Standard cells by group, in mW. The clock tree is every cell on the nets from the clock ports "
        f"({', '.join(periods)}) to the register and macro clock pins, traced through the routed netlist "
        f"({tree_text}). Registers are the DFF, SDF and latch cells. The table gives one figure per instance, so "
        f"the internal power of the registers' own clock pins stays with the registers, and the switching of "
        f"each clock net stays with the tree cell that drives it."))
    out.append(rst_table(
        ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"],
        [[group, f"{cells[group]['count']:,}", mw(cells[group]["internal"]), mw(cells[group]["switching"]),
          mw(cells[group]["leakage"]), mw(cells[group]["total"])] for group in CELL_GROUPS]
        + [["all standard cells", f"{cell_sum['count']:,}", mw(cell_sum["internal"]), mw(cell_sum["switching"]),
            mw(cell_sum["leakage"]), mw(cell_sum["total"])]]))

    out.append(paragraph(
        f"Totals, in mW, against the figures of report.json. The sum differs from power_mw by "
        f"{round(off_mw, 4) + 0.0:.4f} mW."))
    report_row = [figures.get(f"{part}_power_mw") for part in ("internal", "switching", "leakage")]
    out.append(rst_table(
        ["Part", "Internal", "Switching", "Leakage", "Fixed\nshare", "Total"],
        [["macros", mw(macro_sum["clock"] + macro_sum["other"]), mw(macro_sum["switching"]), mw(macro_sum["leakage"]),
          mw(macro_sum["fixed"]), mw(macro_sum["total"])],
         ["standard cells", mw(cell_sum["internal"]), mw(cell_sum["switching"]), mw(cell_sum["leakage"]), "0.000",
          mw(cell_sum["total"])],
         ["sum", mw(macro_sum["clock"] + macro_sum["other"] + cell_sum["internal"]),
          mw(macro_sum["switching"] + cell_sum["switching"]), mw(macro_sum["leakage"] + cell_sum["leakage"]),
          mw(macro_sum["fixed"]), mw(total_w)],
         ["report.json"] + [f"{value:.3f}" if isinstance(value, (int, float)) else "-" for value in report_row]
         + ["-", f"{power_mw:.3f}"]]))

    command = command_groups(folder, rows, kind_of, fixed_mw, figures)
    if command:
        out.append(paragraph(
            "The command's own groups, in mW, rebuilt from the GROUP lines of its clock session. Its clock group "
            "holds only cells that carry a clock of the power mode, and it counts the rest of the standard cells "
            "outside the registers as combinational."))
        out.append(rst_table(["Group", "Rebuilt", "report.json"], command))

    gap = max(row["gap"] for row in access.values())
    out.append(paragraph(
        f"Macro accesses on the workload ({workload_ns:,.1f} ns). Each count is the high time of the port's enable "
        f"pin (its duty in the activity times the workload's length) over the period that the bench applied to "
        f"the clock at the macro's clock pin. The activity comes from a zero-delay simulation, so an enable "
        f"changes only at clock edges, and every macro's count lies within {gap:.3f} of a whole number."))
    access_rows = []
    for (_, pin), row in sorted(access.items()):
        per_macro = row["accesses"] / row["macros"]
        access_rows.append([row["kind"], pin, row["enable"], row["clock"], f"{row['period_ns']:.3f}",
                            f"{row['cycles']:,}", f"{per_macro:,.1f}", f"{100 * per_macro / row['cycles']:.2f}"])
    out.append(rst_table(["Kind", "Clock\npin", "Enable", "Clock", "Period\n(ns)", "Cycles", "Accesses\nper macro",
                          "Share\n(%)"], access_rows))

    out.append(paragraph(
        f"Floor, in mW, with each macro clock pin pulsed only in the cycles that access its port, at the Liberty's "
        f"energy of one rise and one fall per access. Fixed share, other pins, switching and leakage stay as "
        f"measured, and so do the standard cells. With gated macro clocks power_mw would be about "
        f"{floor_w * 1e3:.1f} mW on this workload, against {power_mw:.1f} mW."))
    out.append(rst_table(
        ["Kind", "Count", "Fixed\nshare", "Clock pins\nat access", "Other pins,\nswitching,\nleakage", "Floor",
         "Measured"],
        [[kind, parts[kind]["count"], mw(parts[kind]["fixed"]), mw(parts[kind]["floor_clock"]),
          mw(parts[kind]["other"] + parts[kind]["switching"] + parts[kind]["leakage"]), mw(parts[kind]["floor"]),
          mw(parts[kind]["total"])] for kind in kinds]
        + [["all macros", macro_sum["count"], mw(macro_sum["fixed"]), mw(macro_sum["floor_clock"]),
            mw(macro_sum["other"] + macro_sum["switching"] + macro_sum["leakage"]), mw(macro_sum["floor"]),
            mw(macro_sum["total"])],
           ["standard cells", f"{cell_sum['count']:,}", "", "", "", mw(cell_sum["total"]), mw(cell_sum["total"])],
           ["power_mw", "", "", "", "", mw(floor_w), mw(total_w)]]))

    out.append(paragraph(
        f"The other-pin column of all macros, {macro_sum['other'] * 1e6:.2f} uW, is what the Liberty gives for "
        f"the scalar enable pins at their toggle rates ({scalar_w * 1e6:.2f} uW). The Liberty also gives an "
        f"energy for each toggle of the address, data and mask bus bits, which the timer's figures leave out. At "
        f"the workload's toggle rates the bus bits would add {mw(bus_w)} mW, which no table here includes."))

    print("\n\n".join(out))
    if abs(off_mw) > TOLERANCE_MW:
        raise SplitFailed(f"the sum {total_w * 1e3:.3f} mW differs from power_mw {power_mw:.3f} mW "
                          f"by more than {TOLERANCE_MW} mW")


def command_groups(folder, rows, kind_of, fixed_mw, figures):
    path = os.path.join(folder, "power", "clocks.log")
    if not os.path.isfile(path):
        return None
    # Later lines win, as in the command, so a register that drives a clock counts as clock.
    group_of = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(path), re.M)}
    group_of |= {name: "macro" for name in kind_of}
    sums = collections.Counter()
    for name, (master, internal, switching, leakage) in rows.items():
        group = group_of.get(name, "combinational")
        sums[group] += internal + switching + leakage
        if name in kind_of:
            sums[group] += fixed_mw.get(master, 0.0) / 1e3
    table = []
    for group in ("clock", "sequential", "combinational", "macro"):
        given = figures.get(f"{group}_power_mw")
        table.append([group, mw(sums[group]), f"{given:.3f}" if isinstance(given, (int, float)) else "-"])
    return table


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run, split by macro kind and cell group.")
    parser.add_argument("--signoff", required=True, help="the sign-off command's folder of the block")
    parser.add_argument("--limits", required=True, help="sign-off limits file with [power] macro_mw")
    args = parser.parse_args()
    try:
        split(args)
    except (SplitFailed, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        sys.stdout.flush()
        print(f"power_split: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
