#!/usr/bin/env python3
import argparse
import re
import sys

CLASSES = [
    "scan Q to SI",
    "short functional paths, flop to flop",
    "functional paths ending in logic",
    "SRAM data, mask and address pins",
    "link and ring inputs",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census", help="class table of one database from the hold census")
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    try:
        text = open(args.census).read()
    except OSError as error:
        print(f"FAIL  census: {error}")
        print("0 passed, 1 failed")
        return 1

    counts = {}
    for line in text.splitlines():
        match = re.match(r"^(.*?)\s+(\d+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1).strip()] = int(match.group(2))

    passed = failed = 0
    missing = [name for name in CLASSES + ["total"] if name not in counts]
    if missing:
        print(f"FAIL  census: no line for {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    if sum(counts[name] for name in CLASSES) != counts["total"]:
        print(f"FAIL  census: the classes add up to {sum(counts[name] for name in CLASSES)}, the total reads {counts['total']}")
        print("0 passed, 1 failed")
        return 1
    for name in CLASSES:
        print(f"NOTE  {name}: {counts[name]}")

    if counts["total"] <= args.limit:
        print(f"PASS  hold_buffers: {counts['total']} (limit {args.limit})")
        passed += 1
    else:
        print(f"FAIL  hold_buffers: {counts['total']} (limit {args.limit})")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
