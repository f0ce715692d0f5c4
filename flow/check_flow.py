#!/usr/bin/env python3
"""Stage table and pass or fail of a flow run, from the flow's own reports and logs."""

import glob
import os
import re
import sys

STAGES = ["3_place", "4_cts", "5_1_grt", "5_route"]
DESIGN = "buteo_rte"

# Timer messages of a constraint that names nothing or does nothing
UNMATCHED = re.compile(r"\[WARNING (STA-036[0-9]|STA-047[0-9]|STA-3294)\]")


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


def read_int(path, pattern):
    """Last integer captured by the pattern in a file, or None."""
    if not os.path.exists(path):
        return None
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = int(match.group(1))
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_flow.py REPORTS FLOW_LOGS FLOW_REPORTS PENDING")
    reports, logs, flow_reports, pending_file = sys.argv[1:]

    overflow = read_int(os.path.join(logs, "5_1_grt.log"), r"^Total\s+\S+\s+\S+\s+\S+\s+(\d+)")
    violations = read_int(os.path.join(logs, "5_2_route.log"), r"Total (?:number of )?violations\s*[:=]?\s*(\d+)")
    drc_report = os.path.join(flow_reports, "5_route_drc.rpt")
    if os.path.exists(drc_report):
        with open(drc_report, errors="replace") as handle:
            violations = sum(1 for line in handle if line.startswith("violation type"))

    # STAGE TABLE
    columns = ["stage", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "overflow", "drc",
               "cell_area", "util_pct", "cells", "runtime_s"]
    rows = []
    for stage in STAGES:
        values = figures(reports, stage)
        if values is None:
            continue
        seconds_file = os.path.join(reports, stage + ".seconds")
        runtime = open(seconds_file).read().strip() if os.path.exists(seconds_file) else "-"
        rows.append([stage, values.get("setup_wns_ps", "-"), values.get("setup_tns_ps", "-"),
                     values.get("hold_wns_ps", "-"), values.get("hold_tns_ps", "-"),
                     str(overflow) if stage == "5_1_grt" and overflow is not None else "-",
                     str(violations) if stage == "5_route" and violations is not None else "-",
                     values.get("cell_area_um2", "-"), values.get("utilization_pct", "-"),
                     values.get("cells", "-"), runtime])
    widths = [max(len(str(row[i])) for row in [columns] + rows) for i in range(len(columns))]
    table = "\n".join("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths))
                      for row in [columns] + rows)
    print(table)
    with open(os.path.join(reports, "stages.txt"), "w") as handle:
        handle.write(table + "\n")

    # CHECKS
    failures = []
    final = figures(reports, "5_route")
    if final is None:
        failures.append("no report of the routed stage (5_route.figures)")
        final = {}

    pending = set()
    if os.path.exists(pending_file):
        with open(pending_file) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    pending.add(line.split()[0])
    slack_pending = f"{DESIGN}:slack" in pending

    for check in ("setup", "hold"):
        value = final.get(f"{check}_wns_ps")
        if value is None:
            failures.append(f"no {check} slack in the routed report")
        elif float(value) < 0 and not slack_pending:
            failures.append(f"{check} slack {value} ps, and {DESIGN}:slack is not pending")
        elif float(value) < 0:
            print(f"note: {check} slack {value} ps, accepted while {DESIGN}:slack is pending")

    if violations is None:
        failures.append("no router violation count found")
    elif violations > 0:
        failures.append(f"{violations} router violations")
    if overflow is None:
        failures.append("no global route overflow found")
    elif overflow > 0:
        failures.append(f"global route overflow {overflow}")

    for name, what in (("unconstrained_endpoints", "unconstrained endpoints"),
                       ("unconnected_supply_pins", "unconnected supply pins"),
                       ("unrouted_nets", "unrouted nets"),
                       ("unplaced_instances", "unplaced instances")):
        value = final.get(name)
        if value is None:
            failures.append(f"no count of {what}")
        elif int(value) > 0:
            failures.append(f"{value} {what}")
    if final.get("placement_legal") != "1":
        failures.append("placement is not legal (check_placement)")

    # Macros are checked in place by the floorplan script, which stops the
    # flow on one that is outside the core, off the row grid or overlapping.
    floorplan_log = os.path.join(logs, "2_1_floorplan.log")
    if not os.path.exists(floorplan_log) or "Floorplan: " not in open(floorplan_log, errors="replace").read():
        failures.append("no floorplan check of the macros")

    unmatched = []
    for log in sorted(glob.glob(os.path.join(logs, "[345]_*.log"))):
        with open(log, errors="replace") as handle:
            for line in handle:
                if UNMATCHED.search(line):
                    unmatched.append(f"{os.path.basename(log)}: {line.strip()[:160]}")
    if unmatched:
        failures.append(f"{len(unmatched)} constraints that match nothing, first: {unmatched[0]}")

    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print("flow check passed")


if __name__ == "__main__":
    main()
