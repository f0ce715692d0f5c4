#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Report
from pin_order import read_def_pins

# LIMITS
ARC_TOLERANCE_PS = 3.0
SDC_TOLERANCE_PS = 1.0

ARC_KINDS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock_to_output_late",
    ("output", "min"): "clock_to_output_early",
}


class Unreadable(Exception):
    pass


def show(names, limit=4):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def text_of(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# VIEWS
def lef_pins(path):
    """{pin: (direction, [(layer, xl, yl, xh, yh)])} of the signal pins, in microns."""
    text = text_of(path)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[match.group(1)] = (direction.group(1).lower() if direction else "", shapes)
    if not pins:
        raise Unreadable(f"{path} has no signal pin")
    return pins


def liberty_ports(path):
    text = text_of(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    ports = dict(re.findall(r"\bpin\(\"([^\"]+)\"\)\s*\{\s*direction\s*:\s*(\w+)", text))
    if len(cells) != 1 or not ports:
        raise Unreadable(f"{path} holds {len(cells)} cells and {len(ports)} pins; one cell with pins expected")
    return cells[0], ports


def nominal(path):
    text = text_of(path)
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
        if not match:
            raise Unreadable(f"{path} has no {key}")
        found[key] = float(match.group(1))
    return found


def netlist_ports(path, top):
    text = text_of(path)
    module = re.search(rf"^module {re.escape(top)}\b.*?\);\n(.*?)^\s*(?:wire|[A-Za-z_]\w*\s+\S+\s*\(|endmodule)", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path} has no module {top}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;", module.group(1), re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Unreadable(f"{path} declares no port of {top}")
    return ports


# TIMING TABLES
def read_table(path):
    """Slack rows of a timing session: {('clock', corner, clock, delay): (worst, total)} and
    {('port', direction, port, delay): slack}."""
    clocks = {}
    ports = {}
    for number, line in enumerate(text_of(path).splitlines(), 1):
        words = line.split("\t")
        try:
            if words[0] == "clock" and len(words) == 6:
                clocks[tuple(words[1:4])] = (float(words[4]), float(words[5]))
            elif words[0] == "port" and len(words) == 5:
                ports[tuple(words[1:4])] = float(words[4])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path} line {number} is not a slack row: {line}")
    if not ports:
        raise Unreadable(f"{path} has no port slack")
    return clocks, ports


# CHECKS
def check_ports(report, lef, netlist, liberties):
    named = {"netlist": netlist, "LEF": {name: direction for name, (direction, _) in lef.items()}}
    named.update({f"Liberty {corner}": ports for corner, ports in liberties.items()})
    faults = []
    for label, ports in named.items():
        if label == "netlist":
            continue
        missing = set(netlist) - set(ports)
        extra = set(ports) - set(netlist)
        turned = {name for name in set(netlist) & set(ports) if ports[name] != netlist[name]}
        if missing:
            faults.append(f"{label} lacks {show(missing)}")
        if extra:
            faults.append(f"{label} adds {show(extra)}")
        if turned:
            faults.append(f"{label} turns {show(turned)}")
    report.item("ports", not faults, f"{len(netlist)} ports in the netlist" + ("; " + "; ".join(faults) if faults else ""),
                "the same ports and directions in LEF, netlist and each Liberty model")


def check_pin_shapes(report, lef, def_path):
    units, _, pins = read_def_pins(def_path)
    faults = []
    for name, (direction, layer, *box) in pins.items():
        if name not in lef:
            faults.append(f"{name} not in the LEF")
            continue
        expected = [(layer, *box)]
        found = [(shape[0], *(round(value * units) for value in shape[1:])) for shape in lef[name][1]]
        if found != expected:
            faults.append(f"{name} {found[:1]} against {expected}")
    for name in set(lef) - set(pins):
        faults.append(f"{name} not in the DEF")
    report.item("lef_pins", not faults, f"{len(pins)} pins of the DEF" + (f", {len(faults)} differ: {show(faults, 3)}" if faults else ""),
                "every LEF pin on the routed DEF's layer and shape, to the DEF unit")


def check_conditions(report, corner, model, kit):
    found = nominal(model)
    wanted = nominal(kit)
    report.item(f"liberty_{corner}_conditions", found == wanted,
                ", ".join(f"{key} {value:g}" for key, value in found.items()),
                ", ".join(f"{key} {value:g}" for key, value in wanted.items()) + " of the corner's cells")


def check_arcs(report, corner, flat_path, model_path, latency_free):
    _, flat = read_table(flat_path)
    _, model = read_table(model_path)
    for (direction, delay), kind in ARC_KINDS.items():
        flat_rows = {key[1]: value for key, value in flat.items() if key[0] == direction and key[2] == delay}
        model_rows = {key[1]: value for key, value in model.items() if key[0] == direction and key[2] == delay}
        # A bound without clock latency has no form in a Liberty check arc,
        # whose setup counts the latency at the register, so these ports are
        # listed apart.
        if kind == "setup" and latency_free:
            apart = sorted(set(latency_free) & (set(flat_rows) | set(model_rows)))
            for port in apart:
                figure = ", ".join(f"{label} {rows[port]:.1f} ps" for label, rows in (("flat", flat_rows), ("model", model_rows))
                                   if port in rows)
                report.skip(f"arcs_{corner}_setup_{port}", f"bounded by a maximum delay without clock latency; slack {figure}")
                flat_rows.pop(port, None)
                model_rows.pop(port, None)
        only_flat = set(flat_rows) - set(model_rows)
        only_model = set(model_rows) - set(flat_rows)
        differences = {port: model_rows[port] - flat_rows[port] for port in set(flat_rows) & set(model_rows)}
        worst = max(differences, key=lambda port: abs(differences[port]), default=None)
        figure = f"{len(differences)} ports"
        if worst is not None:
            figure += f", model - flat from {min(differences.values()):+.1f} to {max(differences.values()):+.1f} ps (worst {worst})"
        if only_flat:
            figure += f"; timed flat only: {show(only_flat)}"
        if only_model:
            figure += f"; timed in the model only: {show(only_model)}"
        ok = bool(differences) and not only_flat and not only_model and abs(differences[worst]) <= ARC_TOLERANCE_PS
        report.item(f"arcs_{corner}_{kind}", ok, figure, f"within {ARC_TOLERANCE_PS:.0f} ps of flat timing at every port")


def check_sdc(report, mode, project_path, handoff_path):
    project_clocks, project_ports = read_table(project_path)
    handoff_clocks, handoff_ports = read_table(handoff_path)
    faults = []
    worst = 0.0
    for label, project, handoff in (("clock", project_clocks, handoff_clocks), ("port", project_ports, handoff_ports)):
        missing = set(project) - set(handoff)
        extra = set(handoff) - set(project)
        if missing:
            faults.append(f"{label} rows lost: {show(' '.join(key) for key in missing)}")
        if extra:
            faults.append(f"{label} rows added: {show(' '.join(key) for key in extra)}")
        for key in set(project) & set(handoff):
            first = project[key] if isinstance(project[key], tuple) else (project[key],)
            second = handoff[key] if isinstance(handoff[key], tuple) else (handoff[key],)
            gap = max(abs(a - b) for a, b in zip(first, second))
            worst = max(worst, gap)
            if gap > SDC_TOLERANCE_PS:
                faults.append(f"{' '.join(key)} {first[0]:.1f} against {second[0]:.1f} ps")
    report.item(f"sdc_{mode}", not faults,
                f"{len(project_clocks)} clock rows and {len(project_ports)} port slacks, largest gap {worst:.2f} ps"
                + (f"; {show(faults, 3)}" if faults else ""),
                f"the written file alone times as the project's constraints, within {SDC_TOLERANCE_PS:.0f} ps")


def main(report):
    parser = argparse.ArgumentParser(description="Holds the hand-off views to one another and to flat timing.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="buteo_rte")
    parser.add_argument("--liberty", nargs=3, action="append", default=[], metavar=("CORNER", "MODEL", "KIT_LIB"),
                        help="timing model of a corner and a cell library of the kit at that corner")
    parser.add_argument("--arcs", nargs=3, action="append", default=[], metavar=("CORNER", "FLAT", "MODEL"),
                        help="port slacks of flat timing and of the model at one corner")
    parser.add_argument("--latency-free", nargs="*", default=[], metavar="PORT",
                        help="input ports whose setup is a maximum delay without clock latency")
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("MODE", "PROJECT", "HANDOFF"),
                        help="slacks of a mode under the project's constraints and under the written file")
    args = parser.parse_args()

    steps = []
    try:
        lef = lef_pins(args.lef)
        netlist = netlist_ports(args.netlist, args.top)
        liberties = {}
        for corner, model, _ in args.liberty:
            cell, liberties[corner] = liberty_ports(model)
            if cell != args.top:
                report.fail(f"liberty_{corner}_cell", f"{model} describes {cell}, not {args.top}")
    except Unreadable as error:
        report.fail("views", str(error))
    else:
        steps.append(lambda: check_ports(report, lef, netlist, liberties))
        steps.append(lambda: check_pin_shapes(report, lef, args.def_file))
    if not args.liberty or not args.arcs:
        report.fail("arcs", "no timing model or no flat timing given")
    for corner, model, kit in args.liberty:
        steps.append(lambda corner=corner, model=model, kit=kit: check_conditions(report, corner, model, kit))
    for corner, flat, model in args.arcs:
        steps.append(lambda corner=corner, flat=flat, model=model: check_arcs(report, corner, flat, model, args.latency_free))
    for mode, project, handoff in args.sdc:
        steps.append(lambda mode=mode, project=project, handoff=handoff: check_sdc(report, mode, project, handoff))
    for step in steps:
        try:
            step()
        except (Unreadable, SystemExit) as error:
            report.fail("views", str(error))
    report.finish()


if __name__ == "__main__":
    report = Report("views")
    try:
        main(report)
    except Exception as error:
        report.fail("check_views", f"{type(error).__name__}: {error}")
        report.finish()
