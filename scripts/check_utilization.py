#!/usr/bin/env -S openroad -python -no_splash -no_init -threads 1 -exit
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckFailed, Report, areas, load_block

# The floorplan sizes the die to the nearest row (a step of about 0.15 point
# of utilization) from the cell growth of the last routed run, so a layout
# of the same design lands within a point.
UTILIZATION_PCT = 63.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.02


def outline_at(figures, utilization_pct):
    """Die of ASPECT_RATIO that holds the same cells and macros at the given
    utilization, with the layout's own core margin. Taps keep their share of
    the core, since their count follows the row area."""
    tap_share = figures["tap_area"] / figures["core_area"]
    content = figures["cell_area"] + figures["macro_area"] + figures["other_area"]
    core = content / (utilization_pct / 100.0 - tap_share)
    margin = figures["margin"]
    # A die of r*h by h with margin m has a core of (r*h - 2m)(h - 2m).
    a = ASPECT_RATIO
    b = -2.0 * margin * (a + 1.0)
    c = 4.0 * margin * margin - core
    height = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
    return a * height, height, core


def main(report):
    parser = argparse.ArgumentParser(description="Utilization and outline of a placed layout, and the 2:1 outline at the planned utilization.")
    layout = parser.add_mutually_exclusive_group()
    layout.add_argument("--odb")
    layout.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="technology LEF first")
    args = parser.parse_args()

    try:
        _, block = load_block(args.odb, args.def_file, args.lef)
        figures = areas(block)
    except CheckFailed as error:
        report.fail("layout", str(error))
        return

    count = figures["count"]
    ratio = figures["die_width"] / figures["die_height"] if figures["die_height"] > 0 else 0.0
    report.info("die", f"{figures['die_width']:.3f} x {figures['die_height']:.3f} um, {figures['die_area']:.1f} um2,"
                f" {ratio:.3f}:1")
    report.info("core", f"{figures['core_width']:.3f} x {figures['core_height']:.3f} um, {figures['core_area']:.1f} um2,"
                f" margin {figures['margin']:.3f} um")
    report.info("macro_area", f"{figures['macro_area']:.1f} um2 ({count['macro']} macros)")
    report.info("cell_area", f"{figures['cell_area']:.1f} um2 ({count['cell']} cells, fill and decap left out)")
    report.info("tap_area", f"{figures['tap_area']:.1f} um2 ({count['tap']} taps)")
    if count["other"]:
        report.info("other_area", f"{figures['other_area']:.1f} um2 ({count['other']} instances of other classes)")
    report.info("fill_area", f"{figures['fill_area']:.1f} um2 ({count['fill']} fill and decap cells, not counted)")
    width, height, core = outline_at(figures, UTILIZATION_PCT)
    report.info(f"outline_at_{UTILIZATION_PCT:.0f}pct", f"{width:.3f} x {height:.3f} um, {width * height:.1f} um2"
                f" (core {core:.1f} um2)")

    # Width over height, so a die standing on its short edge fails too.
    report.item("outline_ratio", abs(ratio / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE,
                f"{ratio:.3f}:1 ({figures['die_width']:.3f} wide, {figures['die_height']:.3f} high)",
                f"{ASPECT_RATIO:.0f}:1 within {100 * ASPECT_TOLERANCE:.0f}%, long edge south")

    low = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    report.item("utilization", low <= figures["utilization"] <= high,
                f"{figures['utilization']:.2f}% (cells, taps and macros over the core)",
                f"{UTILIZATION_PCT:.0f}% +-{UTILIZATION_TOLERANCE_PCT:.0f} point")


if __name__ == "__main__":
    report = Report()
    try:
        main(report)
    except Exception as error:
        report.fail("check_utilization", f"{type(error).__name__}: {error}")
    report.finish()
