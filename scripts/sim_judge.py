#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Report


def read_run(report, name, log):
    """Log text of one simulation run, or None after a FAIL line for a run
    that did not finish. The run's exit status stands in LOG.status."""
    status_file = log + ".status"
    if not os.path.isfile(log):
        report.fail(name, f"no simulation log {log}")
        return None
    with open(log, errors="replace") as handle:
        text = handle.read()
    status = None
    if os.path.isfile(status_file):
        with open(status_file) as handle:
            words = handle.read().split()
        status = int(words[0]) if words and words[0].lstrip("-").isdigit() else None
    if status is None:
        report.fail(name, f"the simulation left no exit status ({status_file})")
        return None
    if status == 124:
        report.fail(name, "the simulation ran out of time")
        return None
    if status != 0:
        errors = [line.strip() for line in text.splitlines() if re.search(r"\berror\b|ERROR|MISMATCH|FAIL", line)]
        report.fail(name, f"the simulator exited with {status}" + (f": {errors[0][:160]}" if errors else ""))
        return None
    return text


# RESULTS OF THE PREPARING SCRIPTS
def judge_results(args, report):
    for path in args.results:
        if not os.path.isfile(path):
            report.fail("preparation", f"no result file {path}")
            continue
        with open(path) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        if not lines:
            report.fail("preparation", f"{path} is empty")
        for line in lines:
            match = re.match(r"^(PASS|FAIL)  (\S+): (.*)$", line)
            if match:
                report._verdict(match.group(2), match.group(1) == "PASS", match.group(3))


# SCAN FLUSH
def judge_scan(args, report):
    text = read_run(report, "scan_flush", args.log[0])
    if text is None:
        return
    if "SCAN done" not in text:
        report.fail("scan_flush", "the bench did not finish the flush")
        return
    rows = re.findall(r"^SCAN chain (\d+) length (\d+) first_known (-?\d+) invert (\d) compared (\d+) mismatches (\d+)",
                      text, re.M)
    if len(rows) != 8:
        report.fail("scan_flush", f"{len(rows)} chains flushed, 8 expected")
    for chain, length, first_known, invert, compared, mismatches in rows:
        measured = int(first_known)
        report.item(f"scan_chain_{chain}_length", measured == int(length),
                    f"first known scan_out bit after {measured} shifts", f"report {length}")
        report.item(f"scan_chain_{chain}_flush", int(mismatches) == 0 and int(compared) > int(length),
                    f"{mismatches} of {compared} bits differ, {'inverted' if invert == '1' else 'not inverted'}", "0")


# X PROPAGATION
def judge_xprop(args, report):
    for label, log in zip(args.label, args.log):
        text = read_run(report, f"{label}_run", log)
        if text is None:
            continue
        if "XPROP done" not in text:
            report.fail(f"{label}_run", "the bench did not reach its end")
            continue
        rows = re.findall(r"^XPROP output (\S+) samples (\d+) unknown (\d+) first ([-\d.]+)", text, re.M)
        if not rows:
            report.fail(f"{label}_run", "the bench checked no output")
        for name, samples, unknown, first in rows:
            text_first = f", first at {first} ns" if int(unknown) else ""
            report.item(f"{label}_{name}", int(unknown) == 0 and int(samples) > 0,
                        f"{unknown} unknown of {samples} samples{text_first}", "0")
        for phase in re.findall(r"^XPROP phase (.*)$", text, re.M):
            report.info(f"{label} phase", phase)


# BENCH
def judge_bench(args, report):
    for label, log in zip(args.label, args.log):
        text = read_run(report, f"bench_{label}", log)
        if text is None:
            continue
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        summary = re.search(r"^RUN (.*)$", text, re.M)
        mismatches = [line for line in lines if line.startswith("MISMATCH")]
        # The reset pin checkers print their summaries after the verdict.
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        if passed:
            report._verdict(f"bench_{label}", True, summary.group(1) if summary else "BENCH PASS")
        elif not lines or "BENCH FAIL" not in lines:
            report.fail(f"bench_{label}", "the bench did not reach its verdict")
        else:
            first = mismatches[0] if mismatches else "BENCH FAIL"
            report.fail(f"bench_{label}", f"{len(mismatches)} mismatches shown, first: {first[:200]}")


# CLOCK CONTROLLER
def judge_clock(args, report):
    for label, log in zip(args.label, args.log):
        text = read_run(report, label, log)
        if text is None:
            continue
        summary = re.search(r"^clock_ctrl: (.*)$", text, re.M)
        results = re.findall(r"^RESULT (\S+) latency ([-\d.]+) spacing ([-\d.]+) ([-\d.]+) "
                             r"shortest_high ([-\d.]+) shortest_low ([-\d.]+) glitches (\d+)$", text, re.M)
        mismatches = [line for line in text.splitlines() if line.startswith("MISMATCH")]
        passed = "BENCH PASS" in text and "BENCH FAIL" not in text and not mismatches
        if summary is None or len(results) != 2:
            report.fail(label, "the bench printed no summary and results for clk_out and sink_clk")
            continue
        captures = re.search(r"(\d+) captures, (\d+) test mode exits", summary.group(1))
        if not captures or int(captures.group(1)) == 0 or int(captures.group(2)) == 0:
            report.fail(label, f"the bench ran no capture or no exit from test mode: {summary.group(1)}")
            continue
        if passed:
            report._verdict(label, True, summary.group(1))
        else:
            first = mismatches[0] if mismatches else "BENCH FAIL"
            report.fail(label, f"{len(mismatches)} mismatches, first: {first}")
        for net, latency, spacing_low, spacing_high, high, low, glitches in results:
            spacing = "" if float(spacing_high) == 0.0 else f", capture pulses {spacing_low} to {spacing_high} ns apart"
            report.info(f"{label} {net}", f"latency {latency} ns{spacing}, shortest high {high} ns, "
                        f"shortest low {low} ns, {glitches} glitches")


# RESET PINS IN TEST MODE
RESET_DOMAINS = ("core", "link", "ring")


def judge_reset_pins(args, report):
    """The bench run, and the checker of each reset pin, which must have seen
    the pin change in test mode, only in shift and never near a scan_clk rise."""
    for label, log in zip(args.label, args.log):
        if not os.path.isfile(log):
            report.fail(label, f"no simulation log {log}")
            continue
        with open(log, errors="replace") as handle:
            text = handle.read()
        for domain in RESET_DOMAINS:
            name = f"reset_pin_{domain}"
            scope = f"u_reset_pin_quiet_{domain}"
            broken = [line.strip() for line in text.splitlines() if scope in line and "reset pin changed" in line]
            summary = re.search(rf"^RESET PIN \S*{re.escape(scope)}: (.*)$", text, re.M)
            if broken:
                report.fail(name, f"{len(broken)} failed assertions, first: {broken[0][:200]}")
            elif summary is None:
                report.fail(name, "the checker printed no summary, so it was not instantiated or the run stopped")
            elif summary.group(1).startswith("no change"):
                report.fail(name, "the pin never changed in test mode, so the run tested nothing")
            else:
                report._verdict(name, True, summary.group(1))
        if read_run(report, f"{label}_run", log) is not None:
            passed = "BENCH PASS" in text and "BENCH FAIL" not in text
            report.item(f"{label}_run", passed, "BENCH PASS" if passed else "no BENCH PASS", "BENCH PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scan", "xprop", "bench", "clock", "reset_pins"])
    parser.add_argument("--results", action="append", default=[], help="PASS and FAIL lines of a preparing script")
    parser.add_argument("--label", action="append", default=[])
    parser.add_argument("--log", action="append", default=[])
    args = parser.parse_args()
    report = Report()
    judge_results(args, report)
    if args.kind == "scan":
        if len(args.log) != 1:
            report.fail("scan_flush", "one simulation log expected")
        else:
            judge_scan(args, report)
    elif len(args.label) != len(args.log) or not args.label:
        report.fail("runs", "every run needs a label and a log")
    elif args.kind == "xprop":
        judge_xprop(args, report)
    elif args.kind == "bench":
        judge_bench(args, report)
    elif args.kind == "reset_pins":
        judge_reset_pins(args, report)
    else:
        judge_clock(args, report)
    report.finish()


if __name__ == "__main__":
    main()
