#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from metal_splice import net_entries

KEYWORDS = {"(", ")", "*", ";", "RECT", "VIRTUAL", "TAPER"}
WITH_VALUE = {"MASK", "TAPERRULE", "STYLE", "SHAPE"}


def allowed_layers(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match or int(match.group(1)) > int(match.group(2)):
        sys.exit(f"route check: layers {text} are not Mn-Mm")
    top = int(match.group(2))
    return {f"M{level}" for level in range(1, top + 1)} | {f"V{level}" for level in range(1, top)}


# Layers of each via that the DEF defines
def via_layers(lines):
    vias = {}
    inside = False
    entry = ""
    for line in lines:
        text = line.strip()
        if not inside:
            inside = text.startswith("VIAS ")
            continue
        if text.startswith("END VIAS"):
            return vias
        entry += " " + text
        if text.endswith(";"):
            fields = entry.split()
            layers = set()
            for index, field in enumerate(fields):
                if field == "LAYERS":
                    layers.update(fields[index + 1:index + 4])
                elif field in ("RECT", "POLYGON") and index + 1 < len(fields):
                    layers.add(fields[index + 1])
            vias[fields[1]] = layers
            entry = ""
    return vias


def wiring_layers(lines, vias):
    layers = set()
    fields = " ".join(line.strip() for line in lines).split()
    wiring = False
    for index, field in enumerate(fields):
        previous = fields[index - 1]
        if field in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and (previous == "+" or field == "NEW"):
            wiring = True
        elif field == "+":
            wiring = False
        elif not wiring or previous in WITH_VALUE:
            continue
        elif previous in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layers.add(field)
        elif field in KEYWORDS or field in WITH_VALUE or re.fullmatch(r"-?\d+", field):
            continue
        elif field in vias:
            layers |= vias[field]
        # A via of the technology is named after its two metals.
        elif re.fullmatch(r"VIA\d\d\w*", field):
            bottom = int(field[3])
            layers |= {f"M{bottom}", f"V{bottom}", f"M{bottom + 1}"}
        else:
            raise ValueError(f"unknown via or keyword {field}")
    return layers


def main():
    folder = Path(sys.argv[1])
    allowed = allowed_layers(sys.argv[2])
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

    # LAYERS OF THE NEW WIRING
    changed = {line.split("\t")[0] for line in (folder / "changed_nets.txt").read_text().splitlines() if line.strip()}
    routed = (folder / "routed_changes.def").read_text().splitlines()
    vias = via_layers(routed)
    outside = {}
    found = set()
    for name, first, last in net_entries(routed):
        if name not in changed:
            continue
        found.add(name)
        try:
            layers = wiring_layers(routed[first:last + 1], vias)
        except ValueError as error:
            sys.exit(f"route check: net {name}: {error}")
        if layers - allowed:
            outside[name] = sorted(layers - allowed)
    if found != changed:
        sys.exit(f"route check: {len(changed - found)} changed nets not in the routed DEF")
    if outside:
        listed = ", ".join(f"{name} ({' '.join(layers)})" for name, layers in sorted(outside.items())[:10])
        sys.exit(f"route check: {len(outside)} nets routed off the layers {sys.argv[2]} and their pin access: {listed}")
    print(f"route check: {held.group(2)} nets routed with {held.group(1)} held, 0 violations, "
          f"every wire and via on {' '.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
