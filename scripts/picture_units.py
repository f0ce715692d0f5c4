#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# key, legend text, colour, top-level instances
UNITS = [
    ("ingress", "ingress", 0xE6194B, ["u_ingress"]),
    ("beat_fifo", "beat FIFO", 0xF58231, ["u_beat_fifo"]),
    ("dispatch", "dispatch", 0xFFE119, ["u_dispatch"]),
    ("lane0", "lane 0", 0x3CB44B, ["gen_lane[0]"]),
    ("lane1", "lane 1", 0x42D4F4, ["gen_lane[1]"]),
    ("lane2", "lane 2", 0x4363D8, ["gen_lane[2]"]),
    ("lane3", "lane 3", 0xB45AE6, ["gen_lane[3]"]),
    ("scanner", "scanner", 0xF032E6, ["u_scanner"]),
    ("replay", "replay", 0xBFEF45, ["u_replay"]),
    ("egress", "egress", 0xFFC8A0, ["u_egress"]),
    ("csr", "csr", 0x2FB5A0, ["u_csr"]),
    ("ring", "ring node", 0xAAFFC3, ["u_ring_node", "u_clock_mux_ring"]),
    ("control", "clock control, resets", 0xB0B0B0,
     ["u_clock_ctrl_core", "u_clock_ctrl_link", "u_reset_sync_core",
      "u_reset_sync_link", "u_reset_sync_ring"]),
    ("scan", "scan buffers", 0x5A5A5A, []),
    ("clock_tree", "clock tree buffers", 0xFFFFFF, []),
    ("unresolved", "no unit found", 0x902020, []),
]

# Macro roles, by the name of the wrapper around the macro
MACRO_ROLES = [
    ("route table", 0x39507A, re.compile(r"\.u_route\.")),
    ("health bits", 0x2E6B5E, re.compile(r"\.u_health\.")),
    ("beat FIFO bank", 0x7A4A22, re.compile(r"^u_beat_fifo\.")),
    ("replay queue", 0x5C6A1E, re.compile(r"^u_replay\.u_queue_")),
    ("flow state", 0x7A2630, re.compile(r"^u_replay\.u_flow_state\.")),
]

PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TEST_CELL = re.compile(r"^(scan_in_buffer|scan_out_buffer|scan_lockup)_")
CLONE = re.compile(r"^clone_\d+_(.*)$")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV)")
DRIVER_PINS = {"Y", "GCLK"}
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}

# Pins left out when the units are spread over unnamed cells. The scan chain
# runs across units, and clock and scan enable pins reach every register.
IGNORED_PINS = {"CLK", "SE", "SI", "VDD", "VSS"}
SCAN_PINS = {"SE", "SI"}
# Nets this large are resets, enables and other broadcasts, which say nothing
# about where a cell belongs.
MAX_FANOUT = 64

INSTANCE_UNITS = {}
for key, _, _, instances in UNITS:
    for instance in instances:
        INSTANCE_UNITS[instance] = key


def unit_by_name(name):
    if name.startswith("clkbuf_"):
        return "clock_tree"
    if TEST_CELL.match(name):
        return "control"
    clone = CLONE.match(name)
    if clone:
        flat = clone.group(1)
        lane = re.match(r"gen_lane_(\d+)_", flat)
        if lane:
            return INSTANCE_UNITS.get("gen_lane[%s]" % lane.group(1), "other")
        for instance in sorted(INSTANCE_UNITS, key=len, reverse=True):
            if flat.startswith(instance + "_"):
                return INSTANCE_UNITS[instance]
        return "other"
    if "." in name:
        return INSTANCE_UNITS.get(name.split(".", 1)[0], "other")
    return None


# LEF AND DEF
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def route_segments(statement):
    # One statement of a routed net: LAYER [TAPER] ( x y ) ( x y ) ... [VIA] [RECT ( ... )]
    statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
    statement = re.sub(r"VIRTUAL\s*\([^)]*\)", "", statement)
    segments = []
    previous = None
    for x_text, y_text in POINT.findall(statement):
        x = previous[0] if x_text == "*" else int(x_text)
        y = previous[1] if y_text == "*" else int(y_text)
        if previous is not None and (x, y) != previous:
            segments.append((previous, (x, y)))
        previous = (x, y)
    return segments


def read_def(path):
    design = {"components": [], "nets": {}, "clock_routes": {}, "pins": {}}
    section = None
    net = None
    header = []
    routes = []

    def finish_net():
        text = " ".join(header)
        connections_text = text.split(" + ", 1)[0]
        name = unescape(connections_text.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(connections_text)]
        is_clock = "USE CLOCK" in text
        design["nets"][name] = (connections, is_clock)
        if is_clock:
            segments = []
            for statement in routes:
                segments.extend(route_segments(statement))
            design["clock_routes"][name] = segments

    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                if section == "NETS" and net is not None:
                    finish_net()
                    net = None
                section = None
                continue
            if section == "COMPONENTS":
                if not stripped.startswith("- "):
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", stripped)
                words = stripped.split()
                if placed:
                    design["components"].append((unescape(words[1]), words[2], int(placed.group(1)),
                                                 int(placed.group(2)), placed.group(3)))
            elif section == "PINS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    design["pins"][unescape(words[1])] = unescape(words[4]) if words[3] == "NET" else None
            elif section == "NETS":
                if stripped.startswith("- "):
                    if net is not None:
                        finish_net()
                    net = stripped
                    header = [stripped]
                    routes = []
                    in_header = " + " not in stripped and not stripped.endswith(";")
                elif net is not None:
                    if in_header and stripped.startswith("("):
                        header.append(stripped)
                        continue
                    in_header = False
                    if stripped.startswith("+"):
                        header.append(stripped)
                        if stripped.startswith("+ ROUTED"):
                            routes.append(stripped[len("+ ROUTED"):])
                    elif stripped.startswith("NEW "):
                        routes.append(stripped[len("NEW "):])
    for key in ("units", "die"):
        if key not in design:
            sys.exit("picture_units: %s has no %s line" % (path, key.upper()))
    if not design["components"] or not design["nets"]:
        sys.exit("picture_units: %s has no placed components or no nets" % path)
    return design


# UNITS OF UNNAMED CELLS
def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def spread_units(cells, nets):
    """Gives every unnamed logic cell the unit that most of its nearest named
    neighbours belong to, one ring of neighbours at a time, and every buffer
    the unit of most of the cells that it drives."""
    buffers = {name for name, cell in cells.items() if BUFFER_CELL.match(cell["macro"])}
    buffer_input = {}
    buffer_output = {}
    for name, (connections, is_clock) in nets.items():
        if is_clock:
            continue
        for inst, pin in connections:
            if inst in buffers:
                if pin == "A":
                    buffer_input[inst] = name
                elif pin == "Y":
                    buffer_output[inst] = name

    # A net and the nets that its buffers and inverters drive count as one
    # net, so that a broadcast split by repair into small nets keeps its fanout.
    parent = {name: name for name, (_, is_clock) in nets.items() if not is_clock}
    for inst in buffers:
        if inst in buffer_input and inst in buffer_output:
            parent[find(parent, buffer_output[inst])] = find(parent, buffer_input[inst])
    net_cells = collections.defaultdict(set)
    for name, (connections, is_clock) in nets.items():
        if is_clock:
            continue
        root = find(parent, name)
        for inst, pin in connections:
            if inst in cells and inst not in buffers and pin not in IGNORED_PINS:
                net_cells[root].add(inst)
    cell_nets = collections.defaultdict(list)
    for root, members in list(net_cells.items()):
        if len(members) < 2 or len(members) > MAX_FANOUT:
            del net_cells[root]
            continue
        for inst in members:
            cell_nets[inst].append(root)

    unit = {name: cell["unit"] for name, cell in cells.items() if cell["unit"]}
    frontier = set(unit)
    rounds = 0
    while frontier:
        candidates = set()
        for inst in frontier:
            for root in cell_nets[inst]:
                candidates.update(other for other in net_cells[root] if other not in unit)
        assigned = {}
        for inst in candidates:
            votes = collections.Counter()
            for root in cell_nets[inst]:
                members = net_cells[root]
                weight = 1.0 / (len(members) - 1)
                for other in members:
                    if other in unit and unit[other] not in ("clock_tree", "control"):
                        votes[unit[other]] += weight
            if votes:
                assigned[inst] = max(sorted(votes), key=votes.get)
        if not assigned:
            break
        unit.update(assigned)
        frontier = set(assigned)
        rounds += 1

    # Buffers, from their loads and else from their driver
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (connections, is_clock) in nets.items():
        if is_clock:
            continue
        for inst, pin in connections:
            if inst in cells and pin in OUTPUT_PINS:
                drivers[name] = inst
        for inst, pin in connections:
            if inst in cells and pin not in OUTPUT_PINS:
                loads[name].append((inst, pin))
    tally = {}

    def count(inst):
        stack = [(inst, False)]
        while stack:
            current, done = stack.pop()
            if current in tally:
                continue
            children = [load for load in loads.get(buffer_output.get(current), []) if load[0] != current]
            if not done:
                stack.append((current, True))
                stack.extend((child, False) for child, _ in children if child in buffers and child not in tally)
                continue
            votes = collections.Counter()
            for child, pin in children:
                if pin in SCAN_PINS:
                    votes["scan"] += 1
                elif child in buffers:
                    votes.update(tally.get(child, {}))
                elif unit.get(child) not in (None, "clock_tree", "control"):
                    votes[unit[child]] += 1
            tally[current] = votes

    for inst in buffers:
        if inst in unit:
            continue
        count(inst)
        if tally[inst]:
            unit[inst] = max(sorted(tally[inst]), key=tally[inst].get)
    for inst in sorted(buffers):
        chain = inst
        seen = set()
        while chain not in unit and chain not in seen:
            seen.add(chain)
            source = drivers.get(buffer_input.get(chain))
            if source is None:
                break
            chain = source
        if chain in unit and inst not in unit:
            unit[inst] = unit[chain]
    return unit, rounds


# CLOCK TREE
def trace_clock(root_net, nets):
    """Levels of the buffered tree below one clock pin, following the nets
    that the DEF marks USE CLOCK."""
    driven = {}
    for name, (connections, is_clock) in nets.items():
        if not is_clock:
            continue
        for inst, pin in connections:
            if pin in DRIVER_PINS:
                driven[inst] = name
    level = {root_net: 0}
    buffers = {}
    sinks = 0
    queue = collections.deque([root_net])
    while queue:
        name = queue.popleft()
        for inst, pin in nets[name][0]:
            if inst == "PIN" or pin in DRIVER_PINS:
                continue
            child = driven.get(inst)
            if child and child not in level:
                level[child] = level[name] + 1
                buffers[inst] = level[name] + 1
                queue.append(child)
            elif not child:
                sinks += 1
    return level, buffers, sinks


# DRAWING
class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.scale = units

    def layer(self, fill, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, width, hollow))
        return self.top.shapes(index)

    def text(self, shapes, text, x, y, size, max_width=None):
        generator = db.TextGenerator.default_generator()
        region = generator.text(text, self.layout.dbu, size)
        # A line wider than the room it has is drawn smaller, so that it is not cut
        width = region.bbox().width() * self.layout.dbu
        if max_width is not None and width > max_width:
            region = generator.text(text, self.layout.dbu, size * max_width / width)
        shapes.insert(region.moved(int(x * self.scale), int(y * self.scale)))

    def save(self, path, width, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        cellview = view.show_layout(self.layout, False)
        view.max_hier()
        for index, fill, frame, line_width, hollow in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = cellview
            node.fill_color = fill
            node.frame_color = frame
            node.width = line_width
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        # No oversampling, so that the image holds only the legend's colours
        # and a palette PNG keeps every one of them.
        height = int(round(width * box.height() / box.width()))
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
        print("picture_units: wrote %s (%d x %d)" % (path, width, height))


def gradient(fraction):
    stops = [(0xFF, 0x30, 0x30), (0xFF, 0xD0, 0x20), (0x60, 0xF0, 0x40), (0x30, 0xC0, 0xFF), (0xC0, 0x70, 0xFF)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    red, green, blue = (int(round(low + (high - low) * part)) for low, high in zip(stops[index], stops[index + 1]))
    return (red << 16) | (green << 8) | blue


def cell_box(component, sizes, units):
    name, macro, x, y, orient = component
    width, height = sizes[macro]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))


# Legend below the die, in columns of colour swatches and their text
class Frame:
    def __init__(self, die, units, rows):
        width = die.width() / units
        margin = width * 0.01
        self.units = units
        self.left = die.left / units
        self.top = die.bottom / units - margin * 2
        self.width = width
        self.text_size = width * 0.0125
        self.column_width = width / 4
        self.rows = rows
        bottom = self.top - self.text_size * (2.6 + 1.8 * rows)
        self.box = db.DBox(self.left - margin, bottom, die.right / units + margin, die.top / units + margin)


def legend(picture, frame, columns, title):
    size = frame.text_size
    text_layer = picture.layer(0xE0E0E0)
    picture.text(text_layer, title, frame.left, frame.top - size, size, frame.width)
    top = frame.top - size * 2.6
    for column, entries in enumerate(columns):
        left = frame.left + column * frame.column_width
        row_y = top
        for text, shapes in entries:
            shapes.insert(db.Box(int(left * picture.scale), int((row_y - size) * picture.scale),
                                 int((left + size * 1.6) * picture.scale), int(row_y * picture.scale)))
            picture.text(text_layer, text, left + size * 2.4, row_y - size, size)
            row_y -= size * 1.8


def split(entries, rows):
    return [entries[start:start + rows] for start in range(0, len(entries), rows)]


def draw_units(design, cells, macros, sizes, drawn, path, width, title):
    units = design["units"]
    die = db.Box(*design["die"])
    picture = Picture(units)
    picture.layer(0x181818, 0x808080).insert(die)

    unit_shapes = {key: picture.layer(colour) for key, _, colour, _ in UNITS}
    unit_shapes["other"] = picture.layer(0xFF0000)
    for cell in cells.values():
        unit_shapes[cell["unit"]].insert(cell["box"])

    role_shapes = {role: picture.layer(colour, 0xD0D0D0) for role, colour, _ in MACRO_ROLES}
    for component in macros:
        role = next((role for role, _, pattern in MACRO_ROLES if pattern.search(component[0])), None)
        if role is None:
            sys.exit("picture_units: macro %s has no role" % component[0])
        role_shapes[role].insert(cell_box(component, sizes, units))

    # Three columns of units and one of macro roles
    unit_entries = [(text, unit_shapes[key]) for key, text, _, _ in UNITS if drawn[key]]
    if drawn["other"]:
        unit_entries.append(("other", unit_shapes["other"]))
    frame = Frame(die, units, max(len(MACRO_ROLES), -(-len(unit_entries) // 3)))
    columns = split(unit_entries, frame.rows)
    columns.append([(role, role_shapes[role]) for role, _, _ in MACRO_ROLES])
    legend(picture, frame, columns, "standard cells by unit, macros by role" + title)
    picture.save(path, width, frame.box)


def draw_clock(design, cells, macros, sizes, clock, path, width, title):
    root = design["pins"].get(clock)
    if root is None or root not in design["nets"]:
        sys.exit("picture_units: no net on the pin %s" % clock)
    level, buffers, sinks = trace_clock(root, design["nets"])
    if not buffers:
        sys.exit("picture_units: no buffered tree below the pin %s, so this DEF is from before the clock tree stage"
                 % clock)
    depth = max(level.values())
    per_level = collections.Counter(level.values())
    print("picture_units: %s tree of %d levels, %d buffers and gates, %d nets, %d sinks"
          % (clock, depth, len(buffers), len(level), sinks))
    print("nets per level: " + " ".join("%d:%d" % (index, per_level[index]) for index in range(depth + 1)))
    unrouted = [name for name in level if not design["clock_routes"].get(name)]
    if unrouted:
        print("picture_units: %d clock nets have no routed wires, such as %s" % (len(unrouted), unrouted[0]))

    units = design["units"]
    die = db.Box(*design["die"])
    picture = Picture(units)
    picture.layer(0x181818, 0x808080).insert(die)
    cell_shapes = picture.layer(0x383838)
    for cell in cells.values():
        cell_shapes.insert(cell["box"])
    macro_shapes = picture.layer(0x1E2630, 0x606060)
    for component in macros:
        macro_shapes.insert(cell_box(component, sizes, units))

    # Deeper levels are drawn first, so that the few wide nets near the root
    # stay on top of the leaves.
    level_shapes = {}
    for index in range(depth, -1, -1):
        colour = gradient(index / max(depth, 1))
        level_shapes[index] = picture.layer(colour, colour, 3 if per_level[index] <= 8 else 1)
    half = int(0.15 * units)
    for name, net_level in level.items():
        for (x0, y0), (x1, y1) in design["clock_routes"].get(name, []):
            level_shapes[net_level].insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                  max(x0, x1) + half, max(y0, y1) + half))
    buffer_shapes = picture.layer(0xFFFFFF)
    grow = int(0.2 * units)
    for inst in buffers:
        buffer_shapes.insert(cells[inst]["box"].enlarged(grow, grow))

    entries = [("level %d, %d net%s" % (index, per_level[index], "" if per_level[index] == 1 else "s"),
                level_shapes[index]) for index in range(depth + 1)]
    entries += [("buffers and gates, %d" % len(buffers), buffer_shapes),
                ("other placed cells", cell_shapes), ("macros", macro_shapes)]
    frame = Frame(die, units, max(5, -(-len(entries) // 4)))
    legend(picture, frame, split(entries, frame.rows),
           "%s tree from its pin to %d sinks, wires by level%s" % (clock, sinks, title))
    picture.save(path, width, frame.box)


# CLOCK TRUNK
def clock_trunk(clock, nets, cells, levels):
    """Nets of the trunk below the clock controller's output, and the buffers
    that drive them. A designed trunk is found by its instance names, and
    without one the top levels of the tree builder's buffers stand for it."""
    suffix = clock[4:] if clock.startswith("clk_") else clock
    controller = "u_clock_ctrl_%s." % suffix
    designed = re.compile(r"^(trunk|tap)_%s_\d+$" % re.escape(suffix))
    driven = {}
    driver = {}
    for name, (connections, is_clock) in nets.items():
        if not is_clock:
            continue
        for inst, pin in connections:
            if pin in DRIVER_PINS:
                driven[inst] = name
                driver[name] = inst
    roots = sorted(name for name, inst in driver.items() if inst.startswith(controller)
                   and any(load != "PIN" and not load.startswith(controller) and pin not in DRIVER_PINS
                           for load, pin in nets[name][0]))
    if not roots:
        sys.exit("picture_units: no clock net leaves the controller %s" % controller.rstrip("."))

    # Designed trunk, from the controller through trunk and tap buffers
    marked = {}
    bold = set(roots)
    queue = collections.deque(roots)
    while queue:
        name = queue.popleft()
        for inst, pin in nets[name][0]:
            match = designed.match(inst)
            if match and pin not in DRIVER_PINS and inst in driven and driven[inst] not in bold:
                marked[inst] = match.group(1)
                bold.add(driven[inst])
                queue.append(driven[inst])
    if marked:
        taps = sum(1 for kind in marked.values() if kind == "tap")
        note = "%d trunk and %d tap buffers" % (len(marked) - taps, taps)
        return bold, marked, note

    # Top levels of the built tree, stopping at clock gates
    bold = set(roots)
    frontier = list(roots)
    for _ in range(levels - 1):
        following = []
        for name in frontier:
            for inst, pin in nets[name][0]:
                if inst == "PIN" or pin in DRIVER_PINS or inst not in driven or inst not in cells:
                    continue
                if not BUFFER_CELL.match(cells[inst]["macro"]) or driven[inst] in bold:
                    continue
                marked[inst] = "tree"
                bold.add(driven[inst])
                following.append(driven[inst])
        frontier = following
    note = "no trunk_%s_N or tap_%s_N buffers, so the tree's top %d levels are drawn" % (suffix, suffix, levels)
    return bold, marked, note


def draw_route(design, cells, macros, sizes, drawn, clock, levels, path, width, title):
    bold, marked, note = clock_trunk(clock, design["nets"], cells, levels)
    length = sum(abs(x1 - x0) + abs(y1 - y0) for name in bold
                 for (x0, y0), (x1, y1) in design["clock_routes"].get(name, []))
    print("picture_units: %s trunk of %d nets, %.0f um of wire, %d marked buffers (%s)"
          % (clock, len(bold), length / design["units"], len(marked), note))
    unrouted = sorted(name for name in bold if not design["clock_routes"].get(name))
    if unrouted:
        sys.exit("picture_units: trunk nets without routed wires: %s" % ", ".join(unrouted[:5]))

    units = design["units"]
    die = db.Box(*design["die"])
    picture = Picture(units)
    picture.layer(0x181818, 0x808080).insert(die)

    unit_shapes = {key: picture.layer(colour) for key, _, colour, _ in UNITS}
    unit_shapes["other"] = picture.layer(0xFF0000)
    for cell in cells.values():
        unit_shapes[cell["unit"]].insert(cell["box"])
    macro_shapes = picture.layer(0x000000, 0xE0E0E0, 2, hollow=True)
    for component in macros:
        macro_shapes.insert(cell_box(component, sizes, units))

    # The wires are drawn twice, black and wider below white, so that the
    # trunk stays visible over cells of any colour.
    edge_shapes = picture.layer(0x000000)
    wire_shapes = picture.layer(0xFFFFFF)
    for shapes, half in ((edge_shapes, int(1.1 * units)), (wire_shapes, int(0.5 * units))):
        for name in bold:
            for (x0, y0), (x1, y1) in design["clock_routes"].get(name, []):
                shapes.insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                     max(x0, x1) + half, max(y0, y1) + half))
    box_shapes = {"trunk": picture.layer(0x000000, 0xFFFFFF, 3, hollow=True),
                  "tap": picture.layer(0x000000, 0xFF3030, 3, hollow=True),
                  "tree": picture.layer(0x000000, 0xFFFFFF, 3, hollow=True)}
    grow = int(2.0 * units)
    for inst, kind in marked.items():
        box_shapes[kind].insert(cells[inst]["box"].enlarged(grow, grow))

    unit_entries = [(text, unit_shapes[key]) for key, text, _, _ in UNITS if drawn[key]]
    if drawn["other"]:
        unit_entries.append(("other", unit_shapes["other"]))
    trunk_entries = [("%s trunk wires" % clock, wire_shapes)]
    for kind, text in (("trunk", "trunk buffers"), ("tap", "tap buffers"), ("tree", "top-level tree buffers")):
        count = sum(1 for value in marked.values() if value == kind)
        if count:
            trunk_entries.append(("%s, %d" % (text, count), box_shapes[kind]))
    trunk_entries.append(("macros", macro_shapes))
    frame = Frame(die, units, max(len(trunk_entries), -(-len(unit_entries) // 3)))
    columns = split(unit_entries, frame.rows)
    columns.append(trunk_entries)
    legend(picture, frame, columns, "cells by unit, %s trunk in white (%s)%s" % (clock, note, title))
    picture.save(path, width, frame.box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units-image", required=True)
    parser.add_argument("--clock-image")
    parser.add_argument("--route-image")
    parser.add_argument("--trunk-levels", type=int, default=5)
    parser.add_argument("--route-width", type=int, default=1600)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    units = design["units"]
    missing = sorted({component[1] for component in design["components"] if component[1] not in sizes})
    if missing:
        sys.exit("picture_units: no LEF size for %s" % ", ".join(missing))

    # Cells and macros
    cells = {}
    macros = []
    for component in design["components"]:
        name, macro = component[0], component[1]
        if classes.get(macro) == "BLOCK":
            macros.append(component)
            cells[name] = {"box": None, "macro": macro, "unit": unit_by_name(name)}
        elif not PHYSICAL_CELL.match(macro):
            cells[name] = {"box": cell_box(component, sizes, units), "macro": macro, "unit": unit_by_name(name)}

    # Units
    named = collections.Counter(cell["unit"] for cell in cells.values() if cell["box"] is not None and cell["unit"])
    unit, rounds = spread_units(cells, design["nets"])
    for component in macros:
        del cells[component[0]]
    for name, cell in cells.items():
        cell["unit"] = unit.get(name, "unresolved")
    drawn = collections.Counter(cell["unit"] for cell in cells.values())
    print("picture_units: %d standard cells, %d named in a unit, %d given one by their nets in %d rounds, "
          "%d not reached" % (len(cells), sum(named.values()),
                              len(cells) - sum(named.values()) - drawn["unresolved"], rounds, drawn["unresolved"]))

    # Median place of the named cells of each unit and of the rest, in um
    places = collections.defaultdict(lambda: ([], []))
    for name, cell in cells.items():
        center = cell["box"].center()
        places[(cell["unit"], unit_by_name(name) is not None)][0].append(center.x / units)
        places[(cell["unit"], unit_by_name(name) is not None)][1].append(center.y / units)

    def median_place(key):
        xs, ys = places.get(key, ([], []))
        return "%4.0f %4.0f" % (statistics.median(xs), statistics.median(ys)) if xs else "   -    -"

    print("%-12s %8s %8s   %-9s   %-9s" % ("unit", "named", "cells", "named at", "others at"))
    for key in [key for key, _, _, _ in UNITS] + ["other"]:
        if key != "other" or drawn[key]:
            print("%-12s %8d %8d   %s   %s" % (key, named[key], drawn[key],
                                              median_place((key, True)), median_place((key, False))))

    title = (", " + args.title) if args.title else ""
    draw_units(design, cells, macros, sizes, drawn, args.units_image, args.width, title)
    if args.clock_image:
        draw_clock(design, cells, macros, sizes, args.clock, args.clock_image, args.width, title)
    if args.route_image:
        draw_route(design, cells, macros, sizes, drawn, args.clock, args.trunk_levels, args.route_image,
                   args.route_width, title)


if __name__ == "__main__":
    main()
