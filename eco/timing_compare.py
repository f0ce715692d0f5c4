#!/usr/bin/env python3
import argparse
import math
from pathlib import Path

CHECKS = {"setup": "max", "hold": "min"}


def signoff_slacks(table):
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            raise ValueError(f"{table}: slack line with {len(fields)} fields")
        key = (fields[5], fields[1])
        value = float(fields[4]) * 1000.0
        slacks[key] = min(value, slacks.get(key, math.inf))
    return slacks


def session_slacks(report):
    lines = report.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["name", "check", "slack_ps"]:
        raise ValueError(f"{report}: no header")
    slacks = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 3 or fields[1] not in CHECKS:
            raise ValueError(f"{report}: unreadable line: {line}")
        slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ends", type=Path, required=True)
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()

    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("PASS  " if ok else "FAIL  ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    ends = [line.strip() for line in args.ends.read_text().splitlines() if line.strip()] \
        if args.ends.is_file() else []
    if not ends:
        verdict(False, f"inputs: {args.ends} is missing or lists no ends")

    for mode in args.mode:
        for corner in args.corner:
            place = f"{mode}/{corner}"
            report = args.sessions / f"{mode}_{corner}.rpt"
            table = args.signoff / mode / corner / "sta.tsv"
            try:
                session = session_slacks(report)
                signoff = signoff_slacks(table)
            except (OSError, ValueError) as error:
                verdict(False, f"inputs: {place}: {error}")
                continue
            worst = math.inf
            for end in ends:
                for check, delay in CHECKS.items():
                    label = f"{place} {end} {check}"
                    if (end, check) not in session:
                        verdict(False, f"{label}: not in the session's report")
                        continue
                    ours = session[(end, check)]
                    theirs = signoff.get((end, delay))
                    if ours is None and theirs is None:
                        verdict(True, f"{label}: no path in either")
                        continue
                    if ours is None or theirs is None:
                        verdict(False, f"{label}: session {ours}, sign-off {theirs}")
                        continue
                    difference = ours - theirs
                    worst = min(worst, ours)
                    text = f"{label}: {ours:.2f} ps, sign-off {theirs:.2f} ps ({difference:+.2f})"
                    verdict(ours >= 0 and abs(difference) <= args.limit, text)
            if worst < math.inf:
                print(f"      {place} worst new-path slack {worst:.2f} ps")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
