#!/usr/bin/env python3
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
log = (folder / "route.log").read_text()
held = re.search(r"ECO route: (\d+) nets held, (\d+) to route", log)
counts = re.findall(r"Number of violations = (\d+)\.", log)
if not held or not counts:
    sys.exit(f"route check: {folder / 'route.log'} has no hold or violation count")
if int(held.group(2)) == 0:
    sys.exit("route check: no changed nets")
if int(counts[-1]) != 0:
    sys.exit(f"route check: {counts[-1]} router violations left")
report = folder / "route_drc.rpt"
if not report.exists() or report.stat().st_size > 0:
    sys.exit(f"route check: {report} is missing or lists violations")
print(f"route check: {held.group(2)} nets routed with {held.group(1)} held, 0 violations")
