#!/usr/bin/env python3
import argparse
import copy
import glob
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckFailed, Report

EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                      "set_clock_groups", "set_case_analysis", "set_disable_timing",
                      "set_logic_zero", "set_logic_one", "set_logic_dc")
PATH_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
RELAXING_COMMANDS = ("set_false_path", "set_multicycle_path")

# Held fields of the register handshake, each with the synchronizer of the
# toggle that qualifies it
QUALIFIED = {
    "u_csr.cmd_": "u_csr.u_sync_ring",
    "u_ring_node.answer_": "u_ring_node.u_sync_core",
}
SYNCHRONIZER_MODULE = "sync_2ff"
SCAN_INPUT = "SI"
COVER_FILE = re.compile(r"\b((?:tb|rtl|formal)/[\w./-]+\.(?:sv|sby|eqy))\b")


# SIGN-OFF REPORTS
def read_json(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"no {path}")
    with open(path) as handle:
        return json.load(handle)


def figure(report_json, name):
    try:
        return int(report_json["checks"]["exceptions"]["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        raise CheckFailed(f"report.json has no exceptions figure {name}")


def only_file(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise CheckFailed(f"{len(found)} files match {pattern}, expected one")
    return found[0]


def read_audit(path):
    """Per-exception endpoint counts, clock pairs and crossing endpoints of
    one mode, from the constraint audit."""
    covers, between, starts = {}, {}, []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "covers":
                if len(fields) != 4 or not fields[3].isdigit():
                    raise CheckFailed(f"{path}:{number}: unreadable covers line")
                covers[(fields[1], fields[2])] = int(fields[3])
            elif kind == "between":
                if len(fields) != 9:
                    raise CheckFailed(f"{path}:{number}: unreadable between line")
                between.setdefault(fields[2], set()).add((fields[6], fields[7]))
            elif kind == "start":
                if len(fields) != 5:
                    raise CheckFailed(f"{path}:{number}: unreadable start line")
                starts.append({"launch": fields[1], "capture": fields[2], "end": fields[3], "start": fields[4]})
            elif kind == "end":
                ended = True
    if not ended:
        raise CheckFailed(f"{path} stops before its end line")
    return covers, between, starts


def read_facts(path):
    """Exception calls by site, and clock uncertainties as the timer read them."""
    calls, uncertainty = {}, {}
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("call\t"):
                fields = line.rstrip("\n").split("\t")
                if fields[1] in EXCEPTION_COMMANDS:
                    calls[fields[2]] = fields[1]
            elif line.startswith("sdc\tset_clock_uncertainty\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 5 and fields[2] in ("-setup", "-hold"):
                    uncertainty[(fields[4], fields[2][1:])] = float(fields[3])
            elif line.startswith("end"):
                ended = True
    if not ended:
        raise CheckFailed(f"{path} stops before its end line")
    return calls, uncertainty


def read_paths(path):
    """Path groups of a timing report: slack, start, end and clock uncertainty
    of every path."""
    if not os.path.isfile(path):
        raise CheckFailed(f"no {path}")
    groups = {}
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("Startpoint:"):
                current = {"start": text.split(None, 2)[1], "uncertainty": None}
            elif current is None:
                continue
            elif text.startswith("Endpoint:"):
                current["end"] = text.split(None, 2)[1]
            elif text.startswith("Path Group:"):
                current["group"] = text.split(":", 1)[1].strip()
            elif text.endswith("clock uncertainty"):
                current["uncertainty"] = abs(float(text.split()[0]))
            elif "slack (" in text:
                current["slack"] = float(text.split()[0])
                if "group" not in current or "end" not in current:
                    raise CheckFailed(f"{path}: a path without its group or endpoint")
                groups.setdefault(current["group"], []).append(current)
                current = None
    return groups


# CONFIGURATION
# Included files come first and add up as in the sign-off command: tables
# merge and arrays of tables are joined. The limits are what the included
# limits files hold.
def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value
    return into


def read_config(root, path, limits):
    with open(os.path.join(root, path), "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    whole = {}
    for other in [included] if isinstance(included, str) else included:
        part = read_config(root, other, limits)
        if other.endswith("limits.toml"):
            merge(limits, copy.deepcopy(part))
        merge(whole, part)
    return merge(whole, config)


# CONSTRAINTS
def site_file(root, site):
    """The project's file behind an audit site such as /x/constraints/a.tcl:10."""
    location = site.split("|")[0]
    path, _, line = location.rpartition(":")
    marker = path.rfind("constraints/")
    if marker < 0 or not line.isdigit():
        raise CheckFailed(f"site {site} is not in constraints/")
    return os.path.join(root, path[marker:]), path[marker + len("constraints/"):], int(line)


def read_lines(path, cache={}):
    if path not in cache:
        if not os.path.isfile(path):
            raise CheckFailed(f"no {path}")
        with open(path) as handle:
            cache[path] = handle.read().splitlines()
    return cache[path]


def command_at(lines, number):
    text = lines[number - 1].strip()
    while text.endswith("\\") and number < len(lines):
        number += 1
        text = text[:-1] + " " + lines[number - 1].strip()
    return text


def reason_at(lines, number):
    """The comment block above the command, over the code lines of its group
    and without its capitals label."""
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    comment = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        comment.insert(0, lines[index].lstrip()[1:].strip())
        index -= 1
    comment = [text for text in comment if not re.fullmatch(r"[A-Z0-9 ,]+", text)]
    return " ".join(comment)


def place(name):
    file_name, _, line = name.partition(":")
    return file_name, int(line)


OBJECT = re.compile(r"\[\s*get_(clocks|pins|cells|ports)((?:\s+-\w+)*)\s+(\{[^}]*\}|[^\]\s]+)\s*\]")


def objects(spec, lines):
    """(kind, patterns) of an object argument, with a variable set in the same
    file resolved."""
    if spec.startswith("$"):
        name = re.escape(spec[1:])
        for line in lines:
            match = re.match(rf"\s*set\s+{name}\s+(\[.*\])\s*$", line)
            if match:
                spec = match.group(1)
                break
        else:
            raise CheckFailed(f"variable {spec} is not set in its file")
    match = OBJECT.fullmatch(spec.strip())
    if not match:
        raise CheckFailed(f"cannot read the objects {spec}")
    return match.group(1), match.group(3).strip("{}").split()


def parse_exception(command, lines):
    words = {}
    for option in ("from", "to", "through"):
        match = re.search(rf"-{option}\s+(\[[^\]]*\]|\$\w+)", command)
        if match:
            words[option] = (match.group(1), objects(match.group(1), lines))
    flags = re.findall(r"(?<!\S)-(setup|hold|ignore_clock_latency|datapath_only)\b", command)
    value = re.match(r"\s*\w+\s+(?:-\w+\s+)*([0-9.]+)", command)
    return words, flags, value.group(1) if value else ""


def glob_match(name, pattern):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


def matches(side, objects_of, crossing):
    kind, patterns = objects_of
    if side == "from":
        if kind == "clocks":
            return crossing["launch"] in patterns
        start = crossing["start"]
        name = start.rsplit("/", 1)[0] if kind == "cells" else start
        return any(glob_match(name, pattern) for pattern in patterns)
    if kind == "clocks":
        return crossing["capture"] in patterns
    name = crossing["end"].rsplit("/", 1)[0] if kind == "cells" else crossing["end"]
    return any(glob_match(name, pattern) for pattern in patterns)


# RTL
def skip_group(text, index):
    depth = 0
    for position in range(index, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    return len(text)


class Rtl:
    """Module instances of the RTL, to tell whether a netlist register is the
    first stage of a two-flop synchronizer."""

    def __init__(self, root, top):
        modules = {}
        for path in sorted(glob.glob(os.path.join(root, "rtl", "*.sv"))):
            with open(path) as handle:
                text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", " ", text)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                modules[match.group(1)] = match.group(2)
        if top not in modules:
            raise CheckFailed(f"no module {top} in {root}/rtl")
        if SYNCHRONIZER_MODULE not in modules:
            raise CheckFailed(f"no module {SYNCHRONIZER_MODULE} in {root}/rtl")
        first = re.search(r"(\w+)\s*<=\s*d\s*;", modules[SYNCHRONIZER_MODULE])
        if not first:
            raise CheckFailed(f"{SYNCHRONIZER_MODULE} has no register that takes d")
        self.top = top
        self.first_stage = first.group(1)
        self.children = {name: {} for name in modules}
        pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b\s*")
        for parent, body in modules.items():
            for match in pattern.finditer(body):
                index = match.end()
                if body.startswith("#", index):
                    index = skip_group(body, body.index("(", index))
                instance = re.match(r"\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\(", body[index:])
                if instance:
                    self.children[parent][instance.group(1)] = match.group(1)

    def synchronizer(self, register):
        """The synchronizer instance whose first stage is this register
        (u_ingress.u_sync_flush.stage1[0]$_DFF_P_ gives u_ingress.u_sync_flush),
        or None. A scope that is no instance, such as a generate block, keeps
        the module of its parent."""
        parts = register.split(".")
        module = self.top
        for part in parts[:-1]:
            module = self.children.get(module, {}).get(re.sub(r"\[\d+\]$", "", part), module)
        name = re.sub(r"\[\d+\]$", "", re.sub(r"\$\w*$", "", parts[-1]))
        if len(parts) > 1 and module == SYNCHRONIZER_MODULE and name == self.first_stage:
            return ".".join(parts[:-1])
        return None


# CROSSINGS
def synchronizer_of(endpoint, rtl):
    name = rtl.synchronizer(endpoint.rpartition("/")[0])
    if name:
        return name
    for prefix, qualifier in QUALIFIED.items():
        if endpoint.startswith(prefix):
            return f"{qualifier} (qualifies the held field)"
    return None


def scan_path(crossing, lockups):
    """A path into a scan input, or out of a lockup latch."""
    start = crossing["start"].rpartition("/")[0]
    return crossing["end"].rpartition("/")[2] == SCAN_INPUT or any(glob_match(start, name) for name in lockups)


def reset_synchronizers(root):
    found = {}
    for path in sorted(glob.glob(os.path.join(root, "rtl", "*.sv"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\breset_sync\s+(\w+)\s*\((.*?)\);", text, re.S):
            port = re.search(r"\.rst_n_in\s*\(\s*(\w+)\s*\)", match.group(2))
            if port:
                found[port.group(1)] = match.group(1) + ".u_sync"
    return found


def port_scheme(config, port, mode):
    for crossing in config.get("crossing", []):
        if port in crossing.get("from", []) and mode in crossing.get("modes", [mode]):
            return crossing.get("scheme")
    return None


def classify(exception, mode, config, resets, starts, between_pairs, qualifiers_seen, rtl):
    """Synchronizer text, the problems found, and whether the exception is
    within one clock."""
    words = exception["words"]
    pairs = {pair for pair in between_pairs if pair[0] != pair[1]}
    if pairs:
        tied = [crossing for crossing in starts
                if all(matches(side, words[side][1], crossing) for side in ("from", "to") if side in words)]
        problems = []
        if len(tied) != exception["covers"][mode]:
            problems.append(f"{len(tied)} crossing endpoints match it, the audit counts {exception['covers'][mode]}")
        names = set()
        lockups = [name for entry in config.get("allow", []) if entry.get("what") == "latch"
                   for name in entry.get("names", [])]
        for crossing in tied:
            # A scan path is excepted only where it enters the next domain at
            # a synchronizer's first stage. A held field does not qualify,
            # since its toggle says nothing about the scan input.
            if scan_path(crossing, lockups):
                instance, _, pin = crossing["end"].rpartition("/")
                name = rtl.synchronizer(instance) if pin == SCAN_INPUT else None
                if name is None:
                    problems.append(f"scan path {crossing['start']} to {crossing['end']} does not enter "
                                    f"{crossing['capture']} at the scan input of a synchronizer's first stage")
                else:
                    names.add(f"{name} (scan input)")
                continue
            name = synchronizer_of(crossing["end"], rtl)
            if name is None:
                problems.append(f"{crossing['start']} to {crossing['end']} passes no synchronizer")
            else:
                names.add(name)
                qualifier = name.split(" ")[0]
                if "qualifies" in name and (qualifier, crossing["launch"], crossing["capture"]) not in qualifiers_seen:
                    problems.append(f"{crossing['end']} is qualified by {qualifier}, which takes no crossing "
                                    f"from {crossing['launch']} to {crossing['capture']}")
        text = ", ".join(sorted(names)) if names else "none"
        return text, problems, False
    source = words.get("from")
    if source and source[1][0] == "ports":
        schemes = {port_scheme(config, port, mode) for port in source[1][1]}
        if schemes == {"reset"}:
            names = [resets.get(port, f"no reset_sync for {port}") for port in source[1][1]]
            return ", ".join(names), [], False
        if schemes <= {"other", "static"}:
            return "none, the pin acts directly", [], True
    return "none", [], True


# TABLES
def list_table(title, header, rows, widths):
    out = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out) + "\n"


def picoseconds(value):
    return f"{value * 1000:+.1f}"


def main(report):
    parser = argparse.ArgumentParser(description="Capture closure and the table of timing exceptions from a sign-off run.")
    parser.add_argument("--signoff", required=True, help="folder of one sign-off run (report.json, timing/)")
    parser.add_argument("--root", default=".", help="project root, where constraints/ and rtl/ are read")
    parser.add_argument("--config", default="signoff/buteo_rte.toml")
    parser.add_argument("--top", default="buteo_rte", help="top module of the RTL")
    parser.add_argument("--closure-modes", nargs="+", default=["capture", "func"])
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_link"])
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--table", help="reStructuredText file for the tables")
    args = parser.parse_args()

    try:
        config_path = os.path.join(args.root, args.config)
        limits = {}
        config = read_config(args.root, args.config, limits)
        if not limits:
            raise CheckFailed(f"{config_path} includes no limits file")
        modes = [mode["name"] for mode in config.get("mode", [])]
        if not modes:
            raise CheckFailed(f"{config_path} names no mode")
        summary = read_json(os.path.join(args.signoff, "report.json"))
        excepted = figure(summary, "excepted_endpoints")
        counted = figure(summary, "exceptions")
        audits, facts = {}, {}
        for mode in modes:
            audits[mode] = read_audit(only_file(os.path.join(args.signoff, "timing", mode, "*", "audit.tsv")))
            audit_corner = os.path.dirname(only_file(os.path.join(args.signoff, "timing", mode, "*", "audit.tsv")))
            facts[mode] = read_facts(os.path.join(audit_corner, "sta.tsv"))
    except (CheckFailed, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        report.fail("inputs", str(error))
        return
    report.info("inputs", f"{args.signoff}, modes {', '.join(modes)}")

    # CAPTURE CLOSURE
    closure_rows = []
    for mode in args.closure_modes:
        if mode not in modes:
            report.fail(f"closure/{mode}", f"no mode {mode} in {config_path}")
            continue
        try:
            setup = read_paths(os.path.join(args.signoff, "timing", mode, args.slow, "setup.rpt"))
            hold = read_paths(os.path.join(args.signoff, "timing", mode, args.fast, "hold.rpt"))
        except CheckFailed as error:
            report.fail(f"closure/{mode}", str(error))
            continue
        read_uncertainty = facts[mode][1]
        for clock in args.clocks:
            entry = next((item for item in limits.get("timing", {}).get("clock", [])
                          if item.get("name") == clock and mode in item.get("modes", [mode])), None)
            if entry is None or "uncertainty_ns" not in entry:
                report.fail(f"uncertainty/{mode}/{clock}", "the limits give no uncertainty for this clock and mode")
                continue
            want = {"hold": entry["uncertainty_ns"][0], "setup": entry["uncertainty_ns"][1]}
            row = [mode, clock]
            for side, corner, groups in (("setup", args.slow, setup), ("hold", args.fast, hold)):
                paths = groups.get(clock)
                if not paths:
                    report.fail(f"{side}/{mode}/{corner}/{clock}", f"the {side} report has no path group {clock}")
                    row += ["-", "-", "-"]
                    continue
                applied = read_uncertainty.get((clock, side))
                on_paths = {path["uncertainty"] for path in paths}
                ok = applied is not None and abs(applied - want[side]) < 1e-6 and on_paths == {applied}
                report.item(f"uncertainty/{mode}/{corner}/{clock}/{side}", ok,
                            f"{side} uncertainty {applied} ns as read, {sorted(on_paths, key=str)} on the reported paths",
                            f"{want[side]} ns")
                worst = min(paths, key=lambda path: path["slack"])
                report.item(f"{side}/{mode}/{corner}/{clock}", worst["slack"] >= 0.0,
                            f"{picoseconds(worst['slack'])} ps, {worst['start']} to {worst['end']}", "0 ps")
                row += [picoseconds(worst["slack"]), f"``{worst['start']}`` to ``{worst['end']}``",
                        f"{(applied or 0) * 1000:.0f}"]
            closure_rows.append(row)

    # EXCEPTIONS
    resets = reset_synchronizers(args.root)
    try:
        rtl = Rtl(args.root, args.top)
    except CheckFailed as error:
        report.fail("rtl", str(error))
        return
    exceptions = {}
    sites = {}
    try:
        for mode in modes:
            covers, between, starts = audits[mode]
            for site, command in facts[mode][0].items():
                sites.setdefault(site, command)
            for (command, site), count in covers.items():
                path, name, number = site_file(args.root, site)
                lines = read_lines(path)
                text = command_at(lines, number)
                if not text.startswith(command):
                    raise CheckFailed(f"{name}:{number} reads '{text[:40]}', the audit has {command} there")
                exception = exceptions.setdefault(site, {"name": f"{name}:{number}", "command": command, "text": text,
                                                         "reason": reason_at(lines, number), "covers": {},
                                                         "lines": lines})
                exception["covers"][mode] = count
    except CheckFailed as error:
        report.fail("constraints", str(error))
        return
    for exception in exceptions.values():
        exception["words"], exception["flags"], exception["value"] = parse_exception(exception["text"], exception["lines"])

    problems_by_mode = {mode: [] for mode in modes}
    uncovered = {mode: [] for mode in modes}
    for mode in modes:
        covers, between, starts = audits[mode]
        qualifiers_seen = set()
        for crossing in starts:
            name = rtl.synchronizer(crossing["end"].rpartition("/")[0])
            if name and not crossing["end"].endswith("/" + SCAN_INPUT):
                qualifiers_seen.add((name, crossing["launch"], crossing["capture"]))
        for site, exception in exceptions.items():
            if mode not in exception["covers"]:
                continue
            text, problems, within = classify(exception, mode, config, resets, starts, between.get(site, set()),
                                              qualifiers_seen, rtl)
            exception.setdefault("synchronizer", {})[mode] = text
            exception.setdefault("within", {})[mode] = within
            problems_by_mode[mode] += [f"{exception['name']}: {problem}" for problem in problems]
            if within and exception["command"] in RELAXING_COMMANDS:
                cited = [match for match in COVER_FILE.findall(exception["reason"])
                         if os.path.isfile(os.path.join(args.root, match))]
                exception.setdefault("cover", {})[mode] = ", ".join(cited) if cited else "none"
                if not cited:
                    uncovered[mode].append(f"{exception['name']} ({exception['covers'][mode]} endpoints)")

    for mode in modes:
        report.item(f"crossings/{mode}", not problems_by_mode[mode],
                    "; ".join(problems_by_mode[mode][:6]) or "every excepted crossing ends at a synchronizer "
                    "or at a field that a synchronized toggle qualifies, and every scan path at the scan input "
                    "of a synchronizer's first stage",
                    "each through a synchronizer")
        report.item(f"within_clock/{mode}", not uncovered[mode],
                    ("no proof or testbench assertion cited for " + ", ".join(uncovered[mode])) if uncovered[mode]
                    else "no false or multicycle path within one clock lacks a cited proof or assertion",
                    "a proof or assertion for each")

    total = sum(sum(exception["covers"].values()) for exception in exceptions.values())
    by_mode = {mode: sum(exception["covers"].get(mode, 0) for exception in exceptions.values()) for mode in modes}
    report.item("excepted_endpoints", total == excepted,
                f"{total} in the table ({', '.join(f'{mode} {count}' for mode, count in by_mode.items())}), "
                f"report.json gives {excepted}", "equal")
    report.item("exceptions", len(sites) == counted,
                f"{len(sites)} exception sites read in {', '.join(modes)}, report.json gives {counted}", "equal")

    if args.table:
        header = ["Mode", "Clock", f"Setup WNS at {args.slow} (ps)", "Worst setup path", "Setup uncertainty (ps)",
                  f"Hold WNS at {args.fast} (ps)", "Worst hold path", "Hold uncertainty (ps)"]
        text = list_table("Closure by clock", header, closure_rows, [8, 8, 8, 30, 8, 8, 30, 8])

        rows = []
        for exception in sorted(exceptions.values(), key=lambda item: place(item["name"])):
            covered = []
            for side in ("from", "through", "to"):
                if side in exception["words"]:
                    kind, patterns = exception["words"][side][1]
                    covered.append(f"{side} {kind} ``{' '.join(patterns)}``")
            flags = " ".join(f"-{flag}" for flag in exception["flags"])
            counts = [str(exception["covers"].get(mode, "-")) for mode in modes]
            synchronizer = "; ".join(sorted({f"``{value}``" if value.startswith("u_") else value
                                             for value in exception["synchronizer"].values()}))
            covers_text = sorted(set(exception.get("cover", {}).values()))
            rows.append([f"``{exception['name']}``", f"``{exception['command']} {exception['value']} {flags}``".replace("  ", " ").replace(" ``", "``"),
                         ", ".join(covered)] + counts + [synchronizer, ", ".join(covers_text) or "n/a",
                         exception["reason"] or "none"])
        rows.append(["total", "", ""] + [str(by_mode[mode]) for mode in modes] + [f"{total} in all", "", ""])
        header = ["Constraint", "Exception", "Covers"] + [f"{mode}" for mode in modes] + \
                 ["Synchronizer", "Proof or assertion", "Written reason"]
        text += "\n" + list_table("Excepted endpoints by exception and mode", header, rows,
                                  [10, 14, 22] + [5] * len(modes) + [16, 8, 25])

        cases = []
        for site, command in sites.items():
            if command in PATH_COMMANDS:
                continue
            path, name, number = site_file(args.root, site)
            lines = read_lines(path)
            cases.append([f"``{name}:{number}``", f"``{command_at(lines, number)}``",
                          reason_at(lines, number) or "none"])
        cases.sort(key=lambda row: place(row[0].strip("`")))
        text += "\n" + list_table("Case analysis and disabled arcs (no excepted endpoints)",
                                  ["Constraint", "Command", "Written reason"], cases, [15, 40, 45])
        with open(args.table, "w") as handle:
            handle.write(text)
        report.info("table", args.table)


if __name__ == "__main__":
    report = Report()
    try:
        main(report)
    except Exception as error:
        report.fail("exceptions", f"{type(error).__name__}: {error}")
    report.finish()
