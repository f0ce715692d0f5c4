#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import shutil
import sys


def strip_ports(text, ports, name):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{name}: no module header")
    names = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in names if port not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"{name}: ports {ports} not all in the module header")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        text = wire.sub("", text)
        output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = output.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text)
        if count != 1:
            sys.exit(f"{name}: no output declaration of {port}")
    return text


GATE = re.compile(r"^([ \t]*ICG\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\);\n)", re.S | re.M)
INSTANCE = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
COMBINATIONAL_OUTPUTS = ("Y", "CON", "SN")


def flat(instance):
    return re.sub(r"[.\[\]]", "_", instance.lstrip("\\"))


def original_of(clone):
    return re.sub(r"^clone_\d+_", "", clone)


# The repair names a copy clone_N_ followed by the original's name with dots
# and brackets flattened to underscores. Two originals that flatten alike
# would leave a copy with two candidates, so that stops the run.
def original_gates(text, name):
    originals = {}
    for match in GATE.finditer(text):
        instance = match.group(2).lstrip("\\")
        if instance.startswith("clone_"):
            continue
        key = flat(instance)
        if key in originals:
            sys.exit(f"{name}: clock gates {originals[key][0]} and {instance} both flatten to {key}")
        originals[key] = (instance, dict(PIN.findall(match.group(4))))
    return originals


def fold_clones(text, name):
    output = re.compile(r"\.GCLK\s*\(\s*(\S+?)\s*\)")
    originals = {key: pins["GCLK"] for key, (_, pins) in original_gates(text, name).items()}

    nets = {}
    def drop(match):
        instance = match.group(2)
        if not instance.startswith("clone_"):
            return match.group(0)
        original = original_of(instance)
        if original not in originals:
            sys.exit(f"{name}: no clock gate that {instance} copies")
        nets[output.search(match.group(4)).group(1)] = originals[original]
        return ""
    text = GATE.sub(drop, text)

    pin = re.compile(r"\(\s*([^()\s]+)\s*\)")
    text = pin.sub(lambda match: "(" + nets.get(match.group(1), match.group(1)) + ")", text)
    print(f"{name}: {len(nets)} cloned clock gates folded")
    return text


def drivers(text):
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        cells[match.group(2)] = (match.group(1), pins)
        for pin in COMBINATIONAL_OUTPUTS:
            if pin in pins:
                driver[pins[pin]] = match.group(2)
    return cells, driver


# The net behind buffers and inverters, and whether it arrives inverted
def source(net, cells, driver):
    inverted = False
    while net in driver:
        cell, pins = cells[driver[net]]
        if not cell.startswith(("BUF", "HB", "INV")):
            break
        inverted ^= cell.startswith("INV")
        net = pins["A"]
    return net, inverted


# Registers, ports and macro pins that a net's logic reads
def support(net, cells, driver, limit=2000):
    leaves = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            return None
        if net not in driver:
            leaves.add(net)
            continue
        _, pins = cells[driver[net]]
        pending.extend(value for pin, value in pins.items() if pin not in COMBINATIONAL_OUTPUTS)
    return leaves


# The equivalence tool pairs a cloned gate with its original only if both
# take ENA and SE from the same net, but the repair can build an enable's
# logic a second time for some clones (remap18817 on run 10). Such pins are
# moved onto the original's nets, and a job of its own proves the result
# against the routed netlist. A pin is only moved when both cones read the
# same signals.
def share_enables(text, name):
    originals = original_gates(text, name)
    cells, driver = drivers(text)
    moves = {}
    for instance, (cell, pins) in cells.items():
        if not cell.startswith("ICG") or not instance.startswith("clone_"):
            continue
        original = original_of(instance)
        if original not in originals:
            sys.exit(f"{name}: no clock gate that {instance} copies")
        original_name, original_pins = originals[original]
        for pin in ("ENA", "SE"):
            own = source(pins[pin], cells, driver)
            theirs = source(original_pins[pin], cells, driver)
            if own == theirs:
                continue
            if own[0] == theirs[0]:
                sys.exit(f"{name}: {instance}.{pin} takes the complement of {original_name}.{pin}")
            own_support = support(own[0], cells, driver)
            their_support = support(theirs[0], cells, driver)
            if own_support is None or their_support is None:
                sys.exit(f"{name}: the logic before {instance}.{pin} is too large to compare")
            if own_support != their_support:
                sys.exit(f"{name}: {instance}.{pin} and {original_name}.{pin} read different signals")
            moves[(instance, pin)] = original_pins[pin]

    def move(match):
        body = match.group(4)
        for pin in ("ENA", "SE"):
            net = moves.get((match.group(2), pin))
            if net:
                body = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", body)
        return match.group(1) + match.group(2) + match.group(3) + body + match.group(5)
    text = GATE.sub(move, text)
    print(f"{name}: {len(moves)} enable pins of cloned clock gates moved onto their originals' nets")
    return text


# A spare flop that a metal-only ECO turns into an RTL register keeps its
# spare name in the layout. Each such flop takes the name that synthesis
# gives the register, as the ladder of the synthesis stages lists it, so
# that the stages' hints pair it; without a ladder it takes the RTL name.
def read_register_map(path, ladder_path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error}")
    entries = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: expected 'NETLIST_INSTANCE RTL_REGISTER', got {line.strip()!r}")
        entries.append(fields)
    if not entries:
        sys.exit(f"{path}: names no register")
    if not ladder_path:
        return entries

    kept = {}
    for line in read(ladder_path).splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 3:
            continue
        if fields[1] == "kept":
            kept[fields[0]] = fields[2]
    renames = []
    for instance, register in entries:
        if register not in kept:
            sys.exit(f"{ladder_path}: synthesis keeps no register {register}")
        renames.append((instance, kept[register]))
    return renames


def netlist_name(name):
    name = name.lstrip("\\")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def rename_registers(text, renames, name):
    for old, new in renames:
        declaration = re.compile(r"^([ \t]*)(\w+)(\s+)" + re.escape(netlist_name(old)) + r"(?=\s*\()", re.M)
        found = declaration.findall(text)
        if len(found) != 1:
            sys.exit(f"{name}: {len(found)} instances named {old}")
        if not found[0][1].startswith(("DFF", "SDF")):
            sys.exit(f"{name}: {old} is not a flop ({found[0][1]})")
        taken = re.compile(r"^[ \t]*\w+\s+" + re.escape(netlist_name(new)) + r"\s*\(", re.M)
        if taken.search(text):
            sys.exit(f"{name}: the netlist already has an instance named {new}")
        text = declaration.sub(lambda match: match.group(1) + match.group(2) + match.group(3) + netlist_name(new), text)
    print(f"{name}: {len(renames)} spare flops renamed after the RTL registers they hold")
    return text


def read(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def write(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt") as handle:
            handle.write(text)
    else:
        path.write_text(text)


def copy_netlist(path, target, ports, boxes, fold, share, renames):
    text = strip_ports(read(path), ports, path)
    if renames:
        text = rename_registers(text, renames, path)
    if fold:
        text = fold_clones(text, path)
    if share:
        text = share_enables(text, path)

    # eqcheck reads each stage alone and leaves out one that instantiates a
    # macro it cannot find, so the reference's black boxes go into every copy.
    if boxes:
        text += "\n" + boxes
    write(target, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", type=pathlib.Path)
    parser.add_argument("--fold-clones", action="store_true")
    parser.add_argument("--share-enables", action="store_true")
    parser.add_argument("--rename-registers", type=pathlib.Path, metavar="MAP")
    parser.add_argument("--ladder", type=pathlib.Path)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("ports", nargs="*")
    args = parser.parse_args()
    boxes = args.boxes.read_text() if args.boxes else ""
    if args.ladder and not args.rename_registers:
        parser.error("--ladder goes with --rename-registers")
    renames = read_register_map(args.rename_registers, args.ladder) if args.rename_registers else []

    if not args.source.is_dir():
        copy_netlist(args.source, args.target, args.ports, boxes, args.fold_clones, args.share_enables, renames)
        return
    if renames:
        parser.error("--rename-registers takes a netlist, not a stage folder")

    # Stage folder
    args.target.mkdir(parents=True, exist_ok=True)
    stages = 0
    for path in sorted(args.source.iterdir()):
        if path.name.endswith((".v", ".v.gz")):
            copy_netlist(path, args.target / path.name, args.ports, boxes, args.fold_clones, args.share_enables, [])
            stages += 1
        elif path.is_dir():
            shutil.copytree(path, args.target / path.name)
        else:
            shutil.copy(path, args.target / path.name)
    if stages == 0:
        sys.exit(f"{args.source}: no stages")


if __name__ == "__main__":
    main()
