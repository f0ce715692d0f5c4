import os
import re
import sys
import tempfile


class CheckFailed(Exception):
    pass


# RESULT LINES
class Report:
    """Items listed in the pending file (CHECK_PENDING) as CHECK.ITEM print as
    OPEN while they fail; a listed item that passes fails, so no row goes stale."""

    def __init__(self, check=None):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.check = check
        self.pending = set()
        path = os.environ.get("CHECK_PENDING")
        if check and path:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words and not words[0].startswith("#") and words[0].startswith(check + "."):
                        self.pending.add(words[0][len(check) + 1:])
        self.seen = set()

    def _verdict(self, name, ok, text):
        self.seen.add(name)
        if name in self.pending:
            if ok:
                self.failed += 1
                print(f"FAIL  {name}: {text}; listed as pending although it passes: remove the row")
            else:
                self.open += 1
                print(f"OPEN  {name}: {text}")
            return ok
        self.passed += bool(ok)
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        return ok

    def item(self, name, ok, figure, limit):
        return self._verdict(name, ok, f"{figure} (limit {limit})")

    def fail(self, name, reason):
        self._verdict(name, False, reason)

    def skip(self, name, reason):
        print(f"SKIP  {name}: {reason}")

    def info(self, name, figure):
        print(f"      {name}: {figure}")

    def finish(self):
        for name in sorted(self.pending - self.seen):
            self.failed += 1
            print(f"FAIL  {name}: listed as pending but not checked")
        opened = f", {self.open} open" if self.open else ""
        print(f"{self.passed} passed, {self.failed} failed{opened}")
        sys.stdout.flush()
        # openroad -python can lose a SystemExit code, so leave hard.
        os._exit(1 if self.failed or not self.passed else 0)


def load_block(odb_path=None, def_path=None, lef_paths=()):
    # A DEF or database that the reader rejects aborts the whole process, so
    # read it once in a child first and fail the check if the child dies.
    log = tempfile.TemporaryFile()
    child = os.fork()
    if child == 0:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            read_layout(odb_path, def_path, lef_paths)
        except Exception:
            os._exit(1)
        os._exit(0)
    _, status = os.waitpid(child, 0)
    if os.WIFSIGNALED(status):
        log.seek(0)
        messages = [line.strip() for line in log.read().decode(errors="replace").splitlines() if "ERROR" in line or "what()" in line]
        raise CheckFailed(f"the reader stopped with signal {os.WTERMSIG(status)} on {odb_path or def_path}: "
                          + " ".join(messages[:2]))
    database = read_layout(odb_path, def_path, lef_paths)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CheckFailed("the layout holds no block")
    return database, block


def read_layout(odb_path, def_path, lef_paths):
    import odb

    database = odb.dbDatabase.create()
    if odb_path:
        if not os.path.isfile(odb_path):
            raise CheckFailed(f"no database {odb_path}")
        odb.read_db(database, odb_path)
    elif def_path:
        if not lef_paths:
            raise CheckFailed("a DEF needs --lef files, the technology LEF first")
        for path in lef_paths:
            if not os.path.isfile(path):
                raise CheckFailed(f"no LEF {path}")
            odb.read_lef(database, path)
        if not os.path.isfile(def_path):
            raise CheckFailed(f"no DEF {def_path}")
        if database.getTech() is None:
            raise CheckFailed("the LEF files hold no technology")
        odb.read_def(database.getTech(), def_path)
    else:
        raise CheckFailed("give --odb or --def")
    return database


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def core_rect(block):
    """Core area as stored, or the extent of the rows where a DEF gives none."""
    core = block.getCoreArea()
    if core.dx() > 0 and core.dy() > 0:
        return core.xMin(), core.yMin(), core.xMax(), core.yMax()
    boxes = [row.getBBox() for row in block.getRows()]
    if not boxes:
        raise CheckFailed("no core area and no rows")
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def rect_of(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# CELL CLASSES
FILL_TYPES = {"CORE_SPACER"}
TAP_TYPES = {"CORE_WELLTAP"}
MACRO_TYPES = {"BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT"}


def cell_kind(master):
    kind = master.getType()
    if kind in MACRO_TYPES:
        return "macro"
    if kind in FILL_TYPES:
        return "fill"
    if kind in TAP_TYPES:
        return "tap"
    if kind.startswith("CORE") or kind.startswith("ENDCAP"):
        return "cell"
    return "other"


def areas(block):
    """Placed areas in um2 by kind. Fill and decap (CORE SPACER) stay out."""
    total = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0, "other": 0.0}
    count = dict.fromkeys(total, 0)
    scale = block.getDbUnitsPerMicron() ** 2
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_kind(master)
        total[kind] += master.getWidth() * master.getHeight() / scale
        count[kind] += 1
    llx, lly, urx, ury = core_rect(block)
    die = block.getDieArea()
    result = {
        "core_width": microns(block, urx - llx),
        "core_height": microns(block, ury - lly),
        "die_width": microns(block, die.dx()),
        "die_height": microns(block, die.dy()),
        "margin": microns(block, ((llx - die.xMin()) + (lly - die.yMin())
                                  + (die.xMax() - urx) + (die.yMax() - ury)) / 4.0),
        "count": count,
    }
    result.update({f"{kind}_area": value for kind, value in total.items()})
    result["core_area"] = result["core_width"] * result["core_height"]
    result["die_area"] = result["die_width"] * result["die_height"]
    if result["core_area"] <= 0.0:
        raise CheckFailed("core area is zero")
    used = result["cell_area"] + result["tap_area"] + result["macro_area"] + result["other_area"]
    result["utilization"] = 100.0 * used / result["core_area"]
    return result


# FLOW SETTINGS
def read_make_settings(path):
    """Plain assignments of a make include; a later '?=' keeps the first value."""
    if not os.path.isfile(path):
        raise CheckFailed(f"no flow settings {path}")
    settings = {}
    assignment = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*?)\s*$")
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.split("#", 1)[0]
        match = assignment.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in settings:
            continue
        if operator == "+=":
            value = (settings.get(name, "") + " " + value).strip()
        settings[name] = value
    return settings


def literal_setting(settings, name):
    if name not in settings:
        raise CheckFailed(f"{name} is not set in the flow settings")
    value = settings[name]
    if "$" in value:
        raise CheckFailed(f"{name} = {value} is not a literal")
    return value
