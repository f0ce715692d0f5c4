#!/usr/bin/env python3
import argparse
import sys

CLASSES = [
    ("scan", "scan Q to SI"),
    ("flops", "short functional paths, flop to flop"),
    ("logic", "functional paths ending in logic"),
    ("sram", "SRAM data, mask and address pins"),
    ("ports", "link and ring inputs"),
]


def read_estimates(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"hold_need: {path}: unparsed line: {line.rstrip()}")
            klass, head, count, _slack, _delay, estimate = fields
            rows[head] = (klass, int(count), None if estimate == "-" else float(estimate))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", action="append", nargs=2, metavar=("NAME", "FILE"), required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="need is an estimate under this slack (ps)")
    args = parser.parse_args()

    modes = [name for name, _ in args.mode]
    estimates = {name: read_estimates(path) for name, path in args.mode}
    heads = set(estimates[modes[0]])
    for name in modes[1:]:
        if set(estimates[name]) != heads:
            sys.exit(f"hold_need: the chains of {name} differ from those of {modes[0]}")

    table = {klass: dict.fromkeys(modes + ["none", "total"], 0) for klass, _ in CLASSES}
    for head in heads:
        klass, count, _ = estimates[modes[0]][head]
        if klass not in table:
            sys.exit(f"hold_need: chain {head} has an unknown class {klass}")
        needed = [name for name in modes
                  if estimates[name][head][2] is not None and estimates[name][head][2] < args.margin]
        for name in needed:
            table[klass][name] += count
        if not needed:
            table[klass]["none"] += count
        table[klass]["total"] += count

    columns = [f"needed by {name}" for name in modes] + ["needed by none", "total"]
    widths = [36] + [max(9, len(column)) for column in columns]
    rule = " ".join("=" * width for width in widths)
    print(f"Hold buffers by need, removal estimated under {args.margin:g} ps\n")
    print(rule)
    print(" ".join(f"{title:<{width}}" for title, width in zip(["Class"] + columns, widths)))
    print(rule)
    sums = dict.fromkeys(modes + ["none", "total"], 0)
    for klass, title in CLASSES:
        cells = [table[klass][key] for key in modes + ["none", "total"]]
        for key, value in zip(modes + ["none", "total"], cells):
            sums[key] += value
        print(" ".join([f"{title:<36}"] + [f"{value:>{width},}" for value, width in zip(cells, widths[1:])]))
    print(" ".join([f"{'total':<36}"] + [f"{sums[key]:>{width},}" for key, width in zip(modes + ["none", "total"], widths[1:])]))
    print(rule)
    print("\nA chain needed by several modes counts in each of their columns.")


if __name__ == "__main__":
    main()
