#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Report


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


def property_names(folder):
    """Names of the asserted properties, in the order of the prover's outputs."""
    text = read_text(os.path.join(folder, "model", "design_aiger.ywa"))
    if text is None:
        return None
    # Unnamed checks are called by their place in the source.
    design = read_text(os.path.join(folder, "model", "design.il")) or ""
    places = dict((cell, place) for place, cell in
                  re.findall(r'attribute \\src "([^":]+:\d+)[^"]*"\n\s*(?:attribute .*\n\s*)*cell \$check \\_witness_\.(\S+)', design))
    names = []
    for path in json.loads(text).get("asserts", []):
        name = path[-1].lstrip("\\").split(".")[-1]
        names.append(places.get(name, name))
    return names


def judge_run(report, name, folder):
    status = read_text(os.path.join(folder, "status"))
    log = read_text(os.path.join(folder, "logfile.txt"))
    if status is None or log is None:
        report.fail(name, f"no verdict in {folder}: the prover did not finish")
        return
    verdict = status.split()[0] if status.split() else "none"
    elapsed = re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    seconds = f"{elapsed.group(1)} s" if elapsed else "time not reported"
    engines = sorted(set(re.findall(r"\] (engine_\d+): (abc \w+|smtbmc \w+)$", log, re.M)))
    engine = ", ".join(kind for _, kind in engines) or "engine not reported"
    failed = [path.split(".")[-1] for path in re.findall(r"summary:\s+(?:failed assertion|unreached cover statement) (\S+) at", log)]

    if verdict != "PASS" or "DONE (PASS, rc=0)" not in log:
        detail = f", failed: {', '.join(sorted(set(failed)))}" if failed else ""
        report.fail(name, f"{verdict} ({engine}, {seconds}){detail}")
        return

    # PROVE RUNS
    names = property_names(folder)
    covers = [(path.split(".")[-1], step) for path, step in
              re.findall(r"summary:\s+reached cover statement (\S+) at \S+ step (\d+)", log)]
    if covers:
        for cover, step in covers:
            report.info(f"{name}.{cover}", f"reached in step {step}")
        report._verdict(name, True, f"{len(covers)} covers reached ({engine}, {seconds})")
        return
    if not names:
        report.fail(name, "the run holds no asserted property")
        return
    frames = dict(re.findall(r"Proved output (\d+) in frame (\d+)", log))
    for index, prop in enumerate(names):
        frame = frames.get(str(index))
        report.info(f"{name}.{prop}", f"proved in frame {frame}" if frame else "proved")
    report._verdict(name, True, f"{len(names)} properties proved ({engine}, {seconds})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], metavar="NAME=FOLDER",
                        help="a prover run and its work folder")
    args = parser.parse_args()
    report = Report()
    if not args.run:
        report.fail("runs", "no prover run given")
    for run in args.run:
        name, _, folder = run.partition("=")
        judge_run(report, name, folder)
    report.finish()


if __name__ == "__main__":
    main()
