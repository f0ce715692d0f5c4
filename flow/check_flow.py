#!/usr/bin/env python3
"""Stage table and pass or fail of a flow run, from the flow's own reports and logs."""

import glob
import os
import re
import sys

STAGES = ["3_place", "4_cts", "5_1_grt", "5_2_route", "5_route"]
DESIGN = "buteo_rte"

# Timer messages of a constraint that names nothing or does nothing
UNMATCHED = re.compile(r"\[WARNING STA-0*(349|35[0-9]|36[0-9]|47[0-9]|3294)\]")

# Congestion table of the global router, and its note on edges over capacity
OVERFLOW_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
OVERFLOW_NOTE = re.compile(r"\[INFO GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks")

# Violations that the detailed router leaves at its end
ROUTER_TOTAL = re.compile(r"Total (?:number of )?violations\s*[:=]?\s*(\d+)")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, text):
        self.passed += bool(ok)
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed or not self.passed else 0)


def figures(reports, stage):
    path = os.path.join(reports, stage + ".figures")
    if not os.path.exists(path):
        return None
    values = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.strip().partition(" ")
            values[name] = value
    return values


def last_match(path, patterns):
    """Integer of the last line that one of the patterns matches, or None."""
    if not os.path.exists(path):
        return None
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            for pattern in patterns:
                match = pattern.search(line)
                if match:
                    found = int(match.group(1))
    return found


def count_markers(path):
    """Markers in a router report, one block each, or None without the report."""
    if not os.path.exists(path):
        return None
    with open(path, errors="replace") as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


def router_violations(logs, flow_reports):
    # The report of the last iteration holds one block per marker. Without
    # it the count comes from the router's log.
    count = count_markers(os.path.join(flow_reports, "5_route_drc.rpt"))
    if count is not None:
        return count
    return last_match(os.path.join(logs, "5_2_route.log"), [ROUTER_TOTAL])


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_flow.py REPORTS FLOW_LOGS FLOW_REPORTS PENDING")
    reports, logs, flow_reports, pending_file = sys.argv[1:]

    overflow = last_match(os.path.join(logs, "5_1_grt.log"), [OVERFLOW_TOTAL, OVERFLOW_NOTE])
    violations = router_violations(logs, flow_reports)
    # The routed ECO checks the whole routed result again once it has routed
    # its changes; that count judges the flow.
    eco_violations = count_markers(os.path.join(flow_reports, "5_4_eco_drc.rpt"))

    # STAGE TABLE
    columns = ["stage", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "overflow", "drc",
               "cell_area", "util_pct", "cells", "runtime_s"]
    stage_of_run = {"3_place": "place", "4_cts": "cts", "5_1_grt": "grt", "5_2_route": "route",
                    "5_route": "eco"}
    drc_of_stage = {"5_2_route": violations, "5_route": eco_violations}
    rows = []
    for stage in STAGES:
        values = figures(reports, stage)
        if values is None:
            continue
        seconds_file = os.path.join(reports, stage_of_run[stage] + ".seconds")
        runtime = open(seconds_file).read().strip() if os.path.exists(seconds_file) else "-"
        rows.append([stage, values.get("setup_wns_ps", "-"), values.get("setup_tns_ps", "-"),
                     values.get("hold_wns_ps", "-"), values.get("hold_tns_ps", "-"),
                     str(overflow) if stage == "5_1_grt" and overflow is not None else "-",
                     str(drc_of_stage[stage]) if drc_of_stage.get(stage) is not None else "-",
                     values.get("cell_area_um2", "-"), values.get("utilization_pct", "-"),
                     values.get("cells", "-"), runtime])
    widths = [max(len(str(row[i])) for row in [columns] + rows) for i in range(len(columns))]
    table = "\n".join("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths))
                      for row in [columns] + rows)
    print(table)
    if os.path.isdir(reports):
        with open(os.path.join(reports, "stages.txt"), "w") as handle:
            handle.write(table + "\n")

    # CHECKS
    report = Report()
    final = figures(reports, "5_route")
    report.check("routed_report", final is not None,
                 "5_route.figures found" if final is not None else "no report of the routed stage (5_route.figures)")
    final = final or {}

    pending = set()
    if os.path.exists(pending_file):
        with open(pending_file) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    pending.add(line.split()[0])
    slack_pending = f"{DESIGN}:slack" in pending
    routing_pending = f"{DESIGN}:routing" in pending
    overflow_key = f"{DESIGN}:routing" if routing_pending else "flow.overflow"
    overflow_pending = overflow_key in pending

    for check in ("setup", "hold"):
        value = number(final.get(f"{check}_wns_ps"))
        if value is None:
            report.check(f"{check}_slack", False, "no slack in the routed report")
        elif value < 0 and not slack_pending:
            report.check(f"{check}_slack", False, f"{value} ps, and {DESIGN}:slack is not pending")
        elif value < 0:
            report.check(f"{check}_slack", True, f"{value} ps, accepted while {DESIGN}:slack is pending")
        else:
            report.check(f"{check}_slack", True, f"{value} ps")

    violations = eco_violations
    if violations is None:
        report.check("router_violations", False, "no violation count of the routed ECO found (5_4_eco_drc.rpt)")
    else:
        if violations and routing_pending:
            report.check("router_violations", True, f"{violations}, accepted while {DESIGN}:routing is pending")
        else:
            report.check("router_violations", violations == 0, f"{violations} (limit 0)")
    if overflow is None:
        report.check("overflow", False, "no congestion table of the global router found")
    else:
        if overflow and overflow_pending:
            report.check("overflow", True, f"{overflow} tracks at global routing, accepted while {overflow_key} is pending")
        else:
            report.check("overflow", overflow == 0, f"{overflow} tracks (limit 0)")

    for name in ("unconstrained_endpoints", "unconnected_supply_pins", "unrouted_nets",
                 "unplaced_instances", "illegal_macros"):
        value = final.get(name)
        if value is None or not value.isdigit():
            report.check(name, False, "no count in the routed report")
        else:
            report.check(name, int(value) == 0, f"{value} (limit 0)")
    legal = final.get("placement_legal")
    report.check("placement_legal", legal == "1", "check_placement is clean" if legal == "1" else "check_placement failed")

    # The floorplan script stops the flow on a macro outside the core, off the
    # row grid or overlapping another, and prints its summary only after that.
    floorplan_log = os.path.join(logs, "2_1_floorplan.log")
    checked = os.path.exists(floorplan_log) and re.search(
        r"^Floorplan: \d+ lanes", open(floorplan_log, errors="replace").read(), re.MULTILINE)
    report.check("macro_floorplan", bool(checked),
                 "macros checked by the floorplan" if checked else "no floorplan check of the macros")

    unmatched = []
    for log in sorted(glob.glob(os.path.join(logs, "[345]_*.log")) + glob.glob(os.path.join(reports, "[345]_*.log"))):
        with open(log, errors="replace") as handle:
            for line in handle:
                if UNMATCHED.search(line):
                    unmatched.append(f"{os.path.basename(log)}: {line.strip()[:160]}")
    report.check("unmatched_constraints", not unmatched,
                 f"{len(unmatched)}, first: {unmatched[0]}" if unmatched else "0 (limit 0)")

    report.finish()


if __name__ == "__main__":
    main()
