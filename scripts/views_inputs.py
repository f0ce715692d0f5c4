#!/usr/bin/env python3
import argparse
import re
import sys

PORT_DELAY = re.compile(r"^set_(input|output)_delay\b")
CLOCK_OF = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
PORTS_OF = re.compile(r"\[get_ports \{([^}]+)\}\]")
INNER_OBJECTS = re.compile(r"\[get_(pins|cells|nets|lib_cells|lib_pins)\b")


def logical_lines(path):
    """Commands of an SDC file written by the timer, continuation lines joined."""
    lines = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            lines.append(pending + line)
            pending = ""
    if pending:
        lines.append(pending)
    return lines


def clock_ports(lines):
    ports = set()
    for line in lines:
        if line.startswith("create_clock"):
            ports.update(name for group in PORTS_OF.findall(line) for name in group.split())
    return ports


# MODEL CONSTRAINTS
# The timing model is written without a driving cell on the clock ports,
# because the writer would count that cell into every arc of the model.
def model_sdc(lines):
    clocks = clock_ports(lines)
    if not clocks:
        sys.exit("views_inputs: the constraints create no clock on a port")
    kept = []
    for line in lines:
        if line.startswith("set_driving_cell"):
            ports = {name for group in PORTS_OF.findall(line) for name in group.split()}
            if ports & clocks:
                if ports - clocks:
                    sys.exit(f"views_inputs: a driving cell names clock and data ports together: {line}")
                continue
        kept.append(line)
    return kept


# PORT CONSTRAINTS
# Each budget becomes a zero delay on the same clock, so that a slack at a
# port reads directly as the setup, hold or clock-to-output time that the
# timing model must carry.
def port_sdc(lines):
    kept = []
    zero = {}
    for line in lines:
        match = PORT_DELAY.match(line)
        if not match:
            kept.append(line)
            continue
        clock = CLOCK_OF.search(line)
        ports = PORTS_OF.findall(line)
        if not clock or len(ports) != 1:
            sys.exit(f"views_inputs: a port delay without one clock and one port list: {line}")
        for port in ports[0].split():
            zero[(match.group(1), clock.group(1), port)] = True
    if not zero:
        sys.exit("views_inputs: the constraints set no port delay")
    for kind, clock, port in sorted(zero):
        kept.append(f"set_{kind}_delay 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{port}}}]")
    return kept


def boundary_sdc(lines):
    """What a top sees of the port constraints: no object inside the block."""
    return [line for line in lines if not INNER_OBJECTS.search(line) and not line.startswith("current_design")]


# WRAPPER
def module_ports(path, top):
    """(direction, range, name) of each port of TOP, from its declarations."""
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;\s]+)\s*;")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_][\w$]*\s+\S+\s*\(", line):
                if ports:
                    break
    if not ports:
        sys.exit(f"views_inputs: no ports of module {top} in {path}")
    return ports


def wrapper(ports, top, name):
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    for direction, width, port in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    connections = ",\n    ".join(f".{port}({port})" for _, _, port in ports)
    lines.append(f"  {top} u_block (\n    {connections});")
    lines.append("endmodule")
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Constraints and a wrapper for writing and timing the block's views.")
    parser.add_argument("--sdc", required=True, help="the mode's constraints as the timer wrote them")
    parser.add_argument("--model-sdc", required=True)
    parser.add_argument("--port-sdc", required=True)
    parser.add_argument("--boundary-sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True)
    args = parser.parse_args()

    model = model_sdc(logical_lines(args.sdc))
    ports = port_sdc(model)
    write(args.model_sdc, model)
    write(args.port_sdc, ports)
    write(args.boundary_sdc, boundary_sdc(ports))
    write(args.wrapper, wrapper(module_ports(args.netlist, args.top), args.top, args.top + "_wrapper"))


if __name__ == "__main__":
    main()
