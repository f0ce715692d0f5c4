#!/usr/bin/env python3
"""Copy of a layout netlist for eqcheck, with the named output ports turned into wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: equiv_netlist.py NETLIST COPY PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"{source}: ports {ports} not all in the module header")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        text = wire.sub("", text)
        output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = output.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
