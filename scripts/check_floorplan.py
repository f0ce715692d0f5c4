#!/usr/bin/env -S openroad -python -no_splash -no_init -exit
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckFailed, Report, areas, core_rect, literal_setting, load_block, microns, read_make_settings, rect_of

# LIMITS
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_PCT = 63.0
UTILIZATION_TOLERANCE_PCT = 3.0
TOP_LAYER = "M7"
SCAN_CHAINS = 8
SCAN_SPREAD = 1
PIN_ORDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc", "pin_order.csv")
PIN_TOLERANCE_UM = 0.001

ROUTE_MACRO = "fakeram_256x128"
SMALL_MACRO = "fakeregfile_64x64"
REPLAY_MACRO = "fakeregfile_128x64"
ABUT_UM = 0.5
SPARE_REACH_UM = 20.0
UPRIGHT = {"R0", "MY", "MX", "R180"}
TURNED = {"R90", "R270", "MXR90", "MYR90"}


def expected_macros(lanes):
    return {ROUTE_MACRO: 8 * lanes, SMALL_MACRO: 8 + lanes, REPLAY_MACRO: 3}


def show(names, limit=4):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# OUTLINE
def check_outline(report, block):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = width / height if height > 0 else 0.0
    report.item("outline_ratio", abs(ratio / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE,
                f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1",
                f"{ASPECT_RATIO:.0f}:1 within {100 * ASPECT_TOLERANCE:.0f}%")
    report.item("outline_long_edge", width > height,
                "south edge " + ("longer" if width > height else "not longer") + " than the west edge",
                "long edge south")


def check_utilization(report, block):
    figures = areas(block)
    low = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    report.item("utilization", low <= figures["utilization"] <= high,
                f"{figures['utilization']:.1f}% (cells {figures['cell_area']:.0f} + taps {figures['tap_area']:.0f}"
                f" + macros {figures['macro_area']:.0f} um2 over core {figures['core_area']:.0f} um2, fill left out)",
                f"{UTILIZATION_PCT:.0f}% +-{UTILIZATION_TOLERANCE_PCT:.0f}%")


# MACROS
def netlist_macro_counts(path):
    counts = dict.fromkeys(expected_macros(1), 0)
    pattern = re.compile(r"^\s*(" + "|".join(counts) + r")\s+\S", re.M)
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            counts[match.group(1)] += 1
    return counts


def pin_edges(block, inst, tolerance):
    """Edges of the placed macro (west, east, south, north) that carry signal pins."""
    xl, yl, xh, yh = rect_of(inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pl, ql, ph, qh = rect_of(iterm.getBBox())
        if ph < pl:
            continue
        if pl - xl <= tolerance:
            edges.add("west")
        if xh - ph <= tolerance:
            edges.add("east")
        if ql - yl <= tolerance:
            edges.add("south")
        if yh - qh <= tolerance:
            edges.add("north")
    return edges


def check_macros(report, block, lanes, netlist, spacing):
    wanted = expected_macros(lanes)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = {name: 0 for name in wanted}
    strangers = []
    for inst in macros:
        master = inst.getMaster().getName()
        if master in found:
            found[master] += 1
        else:
            strangers.append(inst.getName())
    figure = ", ".join(f"{found[name]} {name}" for name in wanted)
    limit = ", ".join(f"{wanted[name]}" for name in wanted) + f" at LANES={lanes}"
    if netlist:
        in_netlist = netlist_macro_counts(netlist)
        figure += "; netlist " + ", ".join(str(in_netlist[name]) for name in wanted)
        counts_match = in_netlist == found
    else:
        counts_match = True
    if strangers:
        figure += f"; other macros {show(strangers)}"
    report.item("macro_count", found == wanted and counts_match and not strangers, figure, limit)

    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    report.item("macros_placed", not unplaced and macros,
                f"{len(macros) - len(unplaced)} of {len(macros)} placed" + (f", not {show(unplaced)}" if unplaced else ""),
                "every macro placed")

    cl, cb, cr, ct = core_rect(block)
    outside = []
    for inst in macros:
        xl, yl, xh, yh = rect_of(inst.getBBox())
        if xl < cl or yl < cb or xh > cr or yh > ct:
            outside.append(inst.getName())
    report.item("macros_in_core", not outside and macros,
                f"{len(macros) - len(outside)} of {len(macros)} inside" + (f", outside {show(outside)}" if outside else ""),
                "inside the core area")

    allowed = UPRIGHT | (TURNED if lanes == 2 else set())
    wrong = []
    for inst in macros:
        orient = inst.getOrient()
        if orient not in UPRIGHT and not (orient in allowed and inst.getMaster().getName() == ROUTE_MACRO):
            wrong.append(f"{inst.getName()} {orient}")
    report.item("macro_orientation", not wrong and macros,
                f"{len(macros) - len(wrong)} of {len(macros)} allowed" + (f", not {show(wrong)}" if wrong else ""),
                "/".join(sorted(UPRIGHT)) + (", route macros also turned at LANES=2" if lanes == 2 else ""))

    check_spacing(report, block, macros, spacing)


def check_spacing(report, block, macros, spacing):
    """Macros stand at least the spacing apart. Two macros may abut (up to
    half a micron apart) where neither facing edge carries a pin, as the
    pairs of a bank stand back to back. An overlap always fails."""
    if spacing is None:
        report.fail("macro_spacing", "no spacing given (--macro-spacing, or MACRO_ROWS_HALO_X/Y in the flow settings)")
        return
    dbu = block.getDbUnitsPerMicron()
    tolerance = int(0.5 * dbu)
    least = None
    offenders = []
    abutted = 0
    edges = {inst.getName(): pin_edges(block, inst, tolerance) for inst in macros}
    boxes = [(inst.getName(), rect_of(inst.getBBox())) for inst in macros]
    for index, (name, (xl, yl, xh, yh)) in enumerate(boxes):
        for other, (ol, ob, oh, ot) in boxes[index + 1:]:
            gap_x = max(ol - xh, xl - oh)
            gap_y = max(ob - yh, yl - ot)
            gap = max(gap_x, gap_y) / dbu
            if gap_x < 0 and gap_y < 0:
                offenders.append(f"{name} overlaps {other}")
                continue
            if gap >= spacing:
                if gap < spacing * 3 and (least is None or gap < least[0]):
                    least = (gap, name, other)
                continue
            if gap_y < 0:
                west, east = (name, other) if xh <= ol else (other, name)
                facing = ("east" in edges[west]) or ("west" in edges[east])
            elif gap_x < 0:
                south, north = (name, other) if yh <= ob else (other, name)
                facing = ("north" in edges[south]) or ("south" in edges[north])
            else:
                facing = True
            if facing or gap > ABUT_UM:
                offenders.append(f"{name} to {other} {gap:.2f} um")
            else:
                abutted += 1
    figure = f"least gap {least[0]:.2f} um ({least[1]} to {least[2]})" if least else "no neighbours within 3x the spacing"
    figure += f", {abutted} pairs abut on pinless edges"
    if offenders:
        figure += f", too close: {show(offenders)}"
    report.item("macro_spacing", not offenders and bool(macros), figure,
                f"{spacing:.2f} um between macros, pinless edges may abut within {ABUT_UM} um")


# PINS
def port_side(name):
    base = name.split("[", 1)[0]
    if base.startswith("in_"):
        return "south_west"
    if base.startswith("out_") or base.startswith("nak_"):
        return "south_east"
    if base.startswith(("clk_", "rst_", "evt_", "scan_")) or base == "test_mode":
        return "north"
    if base.startswith("ring_in_"):
        return "west"
    if base.startswith("ring_out_"):
        return "east"
    return None


def pin_places(block):
    """Edge and centre of each signal port, from a shape that touches exactly one edge."""
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        place = ("unplaced", 0, 0)
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() == "NONE":
                continue
            for box in bpin.getBoxes():
                xl, yl, xh, yh = rect_of(box)
                sides = []
                if yl <= die.yMin():
                    sides.append("south")
                if yh >= die.yMax():
                    sides.append("north")
                if xl <= die.xMin():
                    sides.append("west")
                if xh >= die.xMax():
                    sides.append("east")
                if len(sides) == 1 or place[0] == "unplaced":
                    place = (sides[0] if len(sides) == 1 else "off the edges", (xl + xh) / 2.0, (yl + yh) / 2.0)
        places[bterm.getName()] = place
    return places


def check_pins(report, block):
    places = pin_places(block)
    if not places:
        report.fail("pins", "the layout has no signal ports")
        return
    middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2.0
    groups = {"south_west": [], "south_east": [], "north": [], "west": [], "east": []}
    stray = []
    for name, place in places.items():
        side = port_side(name)
        if side is None:
            stray.append(name)
        else:
            groups[side].append(name)

    rules = {
        "south_west": ("pins_in_south_west", "in_* on the south edge, west half",
                       lambda p: p[0] == "south" and p[1] < middle),
        "south_east": ("pins_out_nak_south_east", "out_* and nak_* on the south edge, east half",
                       lambda p: p[0] == "south" and p[1] > middle),
        "north": ("pins_north", "clk_*, rst_*, evt_*, test_mode, scan_* on the north edge",
                  lambda p: p[0] == "north"),
        "west": ("pins_ring_in_west", "ring_in_* on the west edge", lambda p: p[0] == "west"),
        "east": ("pins_ring_out_east", "ring_out_* on the east edge", lambda p: p[0] == "east"),
    }
    for side, (item, limit, rule) in rules.items():
        names = groups[side]
        wrong = [f"{n} ({places[n][0]})" for n in names if not rule(places[n])]
        report.item(item, bool(names) and not wrong,
                    f"{len(names) - len(wrong)} of {len(names)} ports" + (f", wrong: {show(wrong)}" if wrong else ""),
                    limit)
    report.item("pins_known", not stray, f"{len(stray)} ports without a side" + (f": {show(stray)}" if stray else ""),
                "every signal port has a side")

    south = {name: place for name, place in places.items() if place[0] == "south"}
    out_x = [south[n][1] for n in groups["south_east"] if n in south and n.startswith("out_")]
    nak_x = [south[n][1] for n in groups["south_east"] if n in south and n.startswith("nak_")]
    if out_x and nak_x:
        report.item("pins_out_before_nak", max(out_x) < min(nak_x),
                    f"last out_* at {microns(block, max(out_x)):.2f} um, first nak_* at {microns(block, min(nak_x)):.2f} um",
                    "out_* west of nak_*")
    else:
        report.fail("pins_out_before_nak", f"{len(out_x)} out_* and {len(nak_x)} nak_* ports on the south edge")

    buses = {}
    for name, place in south.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), place[1]))
    if not buses:
        report.fail("pins_bus_order", "no bus on the south edge")
    for bus in sorted(buses):
        bits = sorted(buses[bus])
        reversed_bits = [f"{bus}[{high[0]}]" for low, high in zip(bits, bits[1:]) if high[1] <= low[1]]
        report.item(f"pins_order_{bus}", not reversed_bits,
                    f"{len(bits)} bits, {len(reversed_bits)} out of order" + (f": {show(reversed_bits)}" if reversed_bits else ""),
                    "ascending bit order from west to east")


# PIN ORDER
def read_pin_order(path):
    """{edge: [(pin, layer, x_um, y_um)]} in the file's order."""
    if not os.path.isfile(path):
        raise CheckFailed(f"no pin order file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by scripts/pin_order.py"):
        raise CheckFailed(f"{path} line 1 does not name its generator")
    if len(lines) < 2 or lines[1] != "edge,index,pin,direction,layer,x_um,y_um":
        raise CheckFailed(f"{path} line 2 is not the column header")
    edges = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split(",")
        try:
            edge, index, pin, _, layer, x, y = fields
            row = (pin, layer, float(x), float(y))
            if int(index) != len(edges.setdefault(edge, [])):
                raise ValueError
        except ValueError:
            raise CheckFailed(f"{path} line {number} is not a row of the next index: {line}")
        edges[edge].append(row)
    if not edges:
        raise CheckFailed(f"{path} lists no pin")
    return edges


def layout_pins(block):
    """{pin: (edge, layer, x_um, y_um)} from the first shape of each placed signal port."""
    places = pin_places(block)
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        layer = None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if layer is None and box.getTechLayer() is not None:
                    layer = box.getTechLayer().getName()
        edge, x, y = places[bterm.getName()]
        found[bterm.getName()] = (edge, layer, microns(block, x), microns(block, y))
    return found


def check_pin_order(report, block, path):
    try:
        wanted = read_pin_order(path)
    except CheckFailed as error:
        report.fail("pin_order", str(error))
        return
    placed = layout_pins(block)
    listed = {pin: (edge, layer, x, y) for edge, rows in wanted.items() for pin, layer, x, y in rows}
    moved = []
    for pin, (edge, layer, x, y) in listed.items():
        if pin not in placed:
            moved.append(f"{pin} missing")
            continue
        place = placed[pin]
        if place[:2] != (edge, layer) or abs(place[2] - x) > PIN_TOLERANCE_UM or abs(place[3] - y) > PIN_TOLERANCE_UM:
            moved.append(f"{pin} {place[0]} {place[1]} ({place[2]:.3f}, {place[3]:.3f}) for {edge} {layer} ({x:.3f}, {y:.3f})")
    moved += [f"{pin} not listed" for pin in set(placed) - set(listed)]
    report.item("pin_order_places", not moved,
                f"{len(listed)} pins listed" + (f", {len(moved)} differ: {show(moved, 3)}" if moved else ""),
                f"every pin on the listed edge and layer, within {PIN_TOLERANCE_UM} um")

    for edge, rows in sorted(wanted.items()):
        along = 2 if edge in ("south", "north") else 3
        order = sorted((place[along], pin) for pin, place in placed.items() if place[0] == edge)
        actual = [pin for _, pin in order]
        expected = [row[0] for row in rows]
        first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
        if first is None and len(actual) != len(expected):
            first = min(len(actual), len(expected))
        report.item(f"pin_order_{edge}", first is None,
                    f"{len(actual)} pins" + ("" if first is None else
                    f", first difference at position {first}: "
                    f"{actual[first] if first < len(actual) else 'none'} for {expected[first] if first < len(expected) else 'none'}"),
                    "the listed order")


# ROUTING LAYERS
def wire_levels(net, tech):
    import odb

    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    top = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            top = max(top, decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            top = max(top, decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            top = max(top, decoder.getVia().getTopLayer().getRoutingLevel())
    return top


def check_layers(report, block, tech, settings):
    try:
        setting = literal_setting(settings, "MAX_ROUTING_LAYER") if settings is not None else None
    except CheckFailed as error:
        setting = None
        report.fail("flow_max_routing_layer", str(error))
    else:
        if setting is None:
            report.fail("flow_max_routing_layer", "no flow settings given (--config)")
        else:
            report.item("flow_max_routing_layer", setting == TOP_LAYER, setting, TOP_LAYER)

    limit_layer = tech.findLayer(TOP_LAYER)
    if limit_layer is None:
        report.fail("routing_top_layer", f"the technology has no layer {TOP_LAYER}")
        return
    limit = limit_layer.getRoutingLevel()
    routed = 0
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        level = 0
        if net.getWire() is not None:
            routed += 1
            level = wire_levels(net, tech)
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    level = max(level, layer.getRoutingLevel())
        if level > limit:
            high.append(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.append(f"port {bterm.getName()}")
    if not routed:
        report.skip("routing_top_layer", "not routed, no signal wires in the layout")
        if high:
            report.fail("port_top_layer", f"{len(high)} ports above {TOP_LAYER}: {show(high)}")
        return
    report.item("routing_top_layer", not high,
                f"{routed} routed nets, {len(high)} above {TOP_LAYER}" + (f": {show(high)}" if high else ""),
                f"no signal wire or port above {TOP_LAYER}")


# SPARES
def box_of(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def lane_tiles(block):
    """{lane: box} of each lane's route macros, the lane read from the name."""
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != ROUTE_MACRO:
            continue
        match = re.search(r"lane[^0-9]*([0-9]+)", inst.getName(), re.I)
        if not match:
            raise CheckFailed(f"no lane index in {inst.getName()}")
        boxes.setdefault(int(match.group(1)), []).append(rect_of(inst.getBBox()))
    return {lane: box_of(found) for lane, found in boxes.items()}


def spare_areas(block, lanes, units):
    """{group: (box, how)}: a lane's tile, the spine between the middle tiles
    up to the clock-controller fence, and a square of SPARE_REACH_UM around
    the median of a unit's own cells."""
    tiles = lane_tiles(block)
    if sorted(tiles) != list(range(lanes)):
        raise CheckFailed(f"lane tiles {sorted(tiles)} at LANES={lanes}")
    areas = {f"lane{lane}": (tiles[lane], f"tile of lane {lane}") for lane in range(lanes)}
    if lanes >= 2:
        west = (lanes + 1) // 2
        top = core_rect(block)[3]
        for region in block.getRegions():
            if region.getName() == "clock_controllers":
                top = min([top] + [box.yMin() for box in region.getBoundaries()])
        areas["spine"] = ((tiles[west - 1][2], tiles[west][1], tiles[west][0], top),
                          f"spine between lanes {west - 1} and {west}")
    reach = int(SPARE_REACH_UM * block.getDbUnitsPerMicron())
    points = {unit: [] for unit in units}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        unit = name.split(".", 1)[0][2:] if name.startswith("u_") and "." in name else None
        if unit in points:
            xl, yl, xh, yh = rect_of(inst.getBBox())
            points[unit].append(((xl + xh) // 2, (yl + yh) // 2))
    for unit in units:
        if not points[unit]:
            raise CheckFailed(f"no cells of u_{unit} to place its spares beside")
        x = sorted(p[0] for p in points[unit])[len(points[unit]) // 2]
        y = sorted(p[1] for p in points[unit])[len(points[unit]) // 2]
        areas[unit] = ((x - reach, y - reach, x + reach, y + reach),
                       f"within {SPARE_REACH_UM:.0f} um of the median of u_{unit}")
    return areas


def read_spare_mix(settings):
    mix = {}
    for entry in literal_setting(settings, "SPARE_CELLS").split():
        match = re.match(r"^([^:]+):([0-9]+)$", entry)
        if not match:
            raise CheckFailed(f"SPARE_CELLS entry {entry} is not MASTER:COUNT")
        mix[match.group(1)] = mix.get(match.group(1), 0) + int(match.group(2))
    return mix


def check_spares(report, block, lanes, settings, no_spares):
    try:
        if settings is None:
            raise CheckFailed("no flow settings given (--config)")
        mix = read_spare_mix(settings)
        units = literal_setting(settings, "SPARE_UNITS").split()
    except CheckFailed as error:
        if no_spares:
            report.skip("spares", f"{error} (--no-spares)")
        else:
            report.fail("spares", str(error))
        return
    areas = spare_areas(block, lanes, units)

    groups = {group: [] for group in areas}
    strays = []
    for inst in block.getInsts():
        match = re.match(r"^spare_([a-z]+[0-9]*)_", inst.getName())
        if not match:
            continue
        if match.group(1) in groups:
            groups[match.group(1)].append(inst)
        else:
            strays.append(inst.getName())
    report.item("spares_groups", not strays, f"{len(groups)} groups" + (f", unknown: {show(strays)}" if strays else ""),
                ", ".join(groups))

    # Spare flops carry no dont_touch, so repair may size them: a flop
    # counts for any drive of its cell.
    def kind(name):
        return re.sub(r"x[0-9p]+_", "x*_", name) if name.startswith(("SDF", "DFF")) else name

    mix = {kind(name): count for name, count in mix.items()}
    wanted = ", ".join(f"{count} {name}" for name, count in sorted(mix.items()))
    for group, members in groups.items():
        found = {}
        for inst in members:
            name = kind(inst.getMaster().getName())
            found[name] = found.get(name, 0) + 1
        counted = {name: found.get(name, 0) for name in mix}
        ties = sum(count for name, count in found.items() if name.startswith(("TIELO", "TIEHI")))
        others = sorted(name for name in found if name not in mix and not name.startswith(("TIELO", "TIEHI")))
        differ = [f"{counted[name]} {name}" for name in sorted(mix) if counted[name] != mix[name]]
        report.item(f"spares_count_{group}", not differ and not others and ties >= 2,
                    f"{sum(counted.values())} cells and {ties} ties" +
                    (f", differ: {show(differ)}" if differ else "") + (f", other cells: {show(others)}" if others else ""),
                    wanted + ", at least one TIELO and one TIEHI")

        box, how = areas[group]
        outside = [inst.getName() for inst in members
                   if not inst.isPlaced() or not (box[0] <= rect_of(inst.getBBox())[0] and box[1] <= rect_of(inst.getBBox())[1]
                                                  and rect_of(inst.getBBox())[2] <= box[2] and rect_of(inst.getBBox())[3] <= box[3])]
        if members:
            spread = box_of([rect_of(inst.getBBox()) for inst in members])
            figure = (f"{len(members) - len(outside)} of {len(members)} inside, group at "
                      f"({microns(block, spread[0]):.1f}, {microns(block, spread[1]):.1f}) to "
                      f"({microns(block, spread[2]):.1f}, {microns(block, spread[3]):.1f}) um")
        else:
            figure = "no cells"
        report.item(f"spares_place_{group}", members and not outside,
                    figure + (f", outside: {show(outside)}" if outside else ""),
                    f"{how}, ({microns(block, box[0]):.1f}, {microns(block, box[1]):.1f}) to "
                    f"({microns(block, box[2]):.1f}, {microns(block, box[3]):.1f}) um")


# SCAN
def check_scan(report, path, no_scan):
    if not path or not os.path.isfile(path):
        reason = "not stitched, no chain report" + (f" at {path}" if path else "")
        if no_scan:
            report.skip("scan_chains", reason + " (--no-scan)")
        else:
            report.fail("scan_chains", reason)
        return
    # The stitching report opens with a table of chains under a header line
    # that starts with 'chain length', one row 'NAME LENGTH DOMAINS ...' each,
    # ended by a blank line.
    chains = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or not re.match(r"^chain\s+length\b", lines[0].strip()):
        report.fail("scan_chains", f"{path} line 1 is not the chain table's header: {lines[0] if lines else ''}")
        return
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if not text:
            break
        match = re.match(r"^(\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+/\s+\S+$", text)
        if not match or match.group(1) in chains:
            report.fail("scan_chains", f"{path} line {number} is not a row 'NAME LENGTH DOMAINS LOCKUPS FIRST / LAST' of a new chain: {text}")
            return
        chains[match.group(1)] = int(match.group(2))
    if not chains:
        report.fail("scan_chains", f"{path} lists no chain")
        return
    lengths = sorted(chains.values())
    report.item("scan_chains", len(chains) == SCAN_CHAINS, f"{len(chains)} chains, {sum(lengths)} flops", f"{SCAN_CHAINS} chains")
    report.item("scan_balance", lengths[0] > 0 and lengths[-1] - lengths[0] <= SCAN_SPREAD,
                f"{lengths[0]} to {lengths[-1]} flops", f"within {SCAN_SPREAD} flop")


def main(report):
    parser = argparse.ArgumentParser(description="Holds a placed or routed layout and the flow settings to the floorplan targets.")
    layout = parser.add_mutually_exclusive_group()
    layout.add_argument("--odb")
    layout.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="technology LEF first")
    parser.add_argument("--config", help="flow settings (flow/config.mk)")
    parser.add_argument("--scan-report", help="the stitching report's chain table")
    parser.add_argument("--no-scan", action="store_true", help="show the scan items as skipped while scan is not stitched")
    parser.add_argument("--no-spares", action="store_true", help="show the spare items as skipped where the settings give no spares")
    parser.add_argument("--netlist", help="netlist whose macro instances must all be in the layout")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--macro-spacing", type=float, help="least gap between macros in um; default twice the flow's row halo")
    parser.add_argument("--pin-order", default=PIN_ORDER, help="the committed pin order (default doc/pin_order.csv)")
    args = parser.parse_args()

    settings = None
    if args.config:
        try:
            settings = read_make_settings(args.config)
        except CheckFailed as error:
            report.fail("flow_settings", str(error))
    spacing = args.macro_spacing
    if spacing is None and settings is not None:
        try:
            spacing = 2.0 * max(float(literal_setting(settings, "MACRO_ROWS_HALO_X")),
                                float(literal_setting(settings, "MACRO_ROWS_HALO_Y")))
        except (CheckFailed, ValueError):
            spacing = None
    if args.netlist and not os.path.isfile(args.netlist):
        report.fail("netlist", f"no netlist {args.netlist}")
        args.netlist = None

    try:
        database, block = load_block(args.odb, args.def_file, args.lef)
    except CheckFailed as error:
        report.fail("layout", str(error))
    else:
        steps = [
            lambda: check_outline(report, block),
            lambda: check_utilization(report, block),
            lambda: check_macros(report, block, args.lanes, args.netlist, spacing),
            lambda: check_pins(report, block),
            lambda: check_pin_order(report, block, args.pin_order),
            lambda: check_layers(report, block, database.getTech(), settings),
            lambda: check_spares(report, block, args.lanes, settings, args.no_spares),
        ]
        for step in steps:
            try:
                step()
            except CheckFailed as error:
                report.fail("layout", str(error))
    check_scan(report, args.scan_report, args.no_scan)
    report.finish()


if __name__ == "__main__":
    report = Report("floorplan")
    try:
        main(report)
    except Exception as error:
        report.fail("check_floorplan", f"{type(error).__name__}: {error}")
        report.finish()
