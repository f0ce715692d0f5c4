#!/usr/bin/env python3
import argparse
import sys


def net_entries(lines):
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if not inside:
            if text.startswith("NETS "):
                inside = True
            continue
        if text.startswith("END NETS"):
            return
        if start is None and text.startswith("- "):
            start = number
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            yield name, start, number
            start = None
    raise SystemExit("splice: no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.changed) as file:
        changed = {line.split("\t")[0] for line in file if line.strip()}
    with open(args.patched) as file:
        patched = file.readlines()
    with open(args.routed) as file:
        routed = file.readlines()

    wiring = {}
    for name, first, last in net_entries(routed):
        if name in changed:
            wiring[name] = routed[first:last + 1]
    missing = sorted(changed - set(wiring))
    if missing:
        sys.exit(f"splice: {len(missing)} changed nets not in the routed DEF: {' '.join(missing[:10])}")
    unrouted = sorted(name for name, lines in wiring.items() if not any("ROUTED" in line for line in lines))
    if unrouted:
        sys.exit(f"splice: {len(unrouted)} changed nets have no wiring: {' '.join(unrouted[:10])}")

    output = []
    done = set()
    position = 0
    for name, first, last in net_entries(patched):
        if name not in changed:
            continue
        output.extend(patched[position:first])
        output.extend(wiring[name])
        done.add(name)
        position = last + 1
    output.extend(patched[position:])
    if done != changed:
        sys.exit(f"splice: {len(changed - done)} changed nets not in the patched DEF")

    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"splice: {len(done)} nets take their new wiring")


if __name__ == "__main__":
    main()
