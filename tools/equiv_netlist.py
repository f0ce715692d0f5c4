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


def fold_clones(text, name):
    gate = re.compile(r"^[ \t]*ICG\w+\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
    output = re.compile(r"\.GCLK\s*\(\s*(\S+?)\s*\)")
    originals = {}
    for match in gate.finditer(text):
        instance = match.group(1).lstrip("\\")
        if not instance.startswith("clone_"):
            originals[re.sub(r"[.\[\]]", "_", instance)] = output.search(match.group(2)).group(1)

    # The repair names a copy clone_N_ followed by the original's name with
    # dots and brackets flattened to underscores.
    nets = {}
    def drop(match):
        instance = match.group(1)
        if not instance.startswith("clone_"):
            return match.group(0)
        original = re.sub(r"^clone_\d+_", "", instance)
        if original not in originals:
            sys.exit(f"{name}: no clock gate that {instance} copies")
        nets[output.search(match.group(2)).group(1)] = originals[original]
        return ""
    text = gate.sub(drop, text)

    pin = re.compile(r"\(\s*([^()\s]+)\s*\)")
    text = pin.sub(lambda match: "(" + nets.get(match.group(1), match.group(1)) + ")", text)
    print(f"{name}: {len(nets)} cloned clock gates folded")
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


def copy_netlist(source, target, ports, boxes, fold):
    text = strip_ports(read(source), ports, source)
    if fold:
        text = fold_clones(text, source)

    # eqcheck reads each stage alone and leaves out one that instantiates a
    # macro it cannot find, so the reference's black boxes go into every copy.
    if boxes:
        text += "\n" + boxes
    write(target, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", type=pathlib.Path)
    parser.add_argument("--fold-clones", action="store_true")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("ports", nargs="*")
    args = parser.parse_args()
    boxes = args.boxes.read_text() if args.boxes else ""

    if not args.source.is_dir():
        copy_netlist(args.source, args.target, args.ports, boxes, args.fold_clones)
        return

    # Stage folder
    args.target.mkdir(parents=True, exist_ok=True)
    stages = 0
    for path in sorted(args.source.iterdir()):
        if path.name.endswith((".v", ".v.gz")):
            copy_netlist(path, args.target / path.name, args.ports, boxes, args.fold_clones)
            stages += 1
        elif path.is_dir():
            shutil.copytree(path, args.target / path.name)
        else:
            shutil.copy(path, args.target / path.name)
    if stages == 0:
        sys.exit(f"{args.source}: no stages")


if __name__ == "__main__":
    main()
