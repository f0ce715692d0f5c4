#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckFailed, Report, cell_kind, load_block

SLVT_LIMIT_PCT = 25.0

# ASAP7 names carry the threshold flavour after the last underscore.
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_layout(args):
    # The layout reader lives inside openroad, so start again there.
    try:
        import odb  # noqa: F401
    except ImportError:
        sys.stdout.flush()
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-no_init", "-threads", "1", "-exit",
                               os.path.abspath(__file__)] + sys.argv[1:])
    _, block = load_block(args.odb, args.def_file, args.lef)
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if cell_kind(master) != "cell":
            continue
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
    return masters


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def count_netlist(path, top):
    """Leaf instances of a structural netlist, each module counted as often
    as it is instantiated below the top."""
    if not os.path.isfile(path):
        raise CheckFailed(f"no netlist {path}")
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        # Instances follow ';' at the end of a port list or a statement.
        instances = re.findall(r";\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(",
                               body, re.S)
        modules[match.group(1)] = [cell for cell, _ in instances
                                   if cell not in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1")]
    if not modules:
        raise CheckFailed(f"{path} holds no module")
    if top is None:
        used = {cell for cells in modules.values() for cell in cells}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise CheckFailed(f"{path} has {len(roots)} top modules; give --top")
        top = roots[0]
    if top not in modules:
        raise CheckFailed(f"{path} has no module {top}")

    masters = {}

    def visit(name, weight, depth):
        if depth > 64:
            raise CheckFailed(f"module {name} instantiates itself")
        for cell in modules[name]:
            if cell in modules:
                visit(cell, weight, depth + 1)
            elif not PHYSICAL.match(cell):
                masters[cell] = masters.get(cell, 0) + weight

    visit(top, 1, 0)
    return masters


def main(report):
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a layout or netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    source.add_argument("--verilog")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="technology LEF first")
    parser.add_argument("--top", help="top module of the netlist")
    args = parser.parse_args()

    try:
        if args.verilog:
            masters = count_netlist(args.verilog, args.top)
        else:
            masters = count_layout(args)
    except CheckFailed as error:
        report.fail("slvt_share", str(error))
        return

    flavours = {}
    for name, number in masters.items():
        match = FLAVOUR.search(name)
        if match:
            flavour = FLAVOUR_NAMES[match.group(1)]
        elif name.startswith(("fakeram", "fakeregfile")):
            continue
        else:
            flavour = "unknown"
        flavours[flavour] = flavours.get(flavour, 0) + number
    total = sum(flavours.values())
    if total == 0:
        report.fail("slvt_share", "no standard cells found")
        return
    for flavour in sorted(flavours):
        report.info(flavour, f"{flavours[flavour]} cells, {100.0 * flavours[flavour] / total:.1f}%")
    if "unknown" in flavours:
        unknown = sorted(name for name in masters if not FLAVOUR.search(name) and not name.startswith(("fakeram", "fakeregfile")))
        report.fail("cell_names", f"{flavours['unknown']} cells of no known flavour: {', '.join(unknown[:4])}")
    share = 100.0 * flavours.get("SLVT", 0) / total
    report.item("slvt_share", share <= SLVT_LIMIT_PCT,
                f"{share:.2f}% ({flavours.get('SLVT', 0)} of {total} standard cells; taps, fill and decap left out)",
                f"at most {SLVT_LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    report = Report()
    try:
        main(report)
    except Exception as error:
        report.fail("check_vt_share", f"{type(error).__name__}: {error}")
    report.finish()
